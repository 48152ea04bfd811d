// Input registers of one slice partition, placed beside its slice pair.
module xfb_slice_port
  import xfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,

  input  logic                        write_valid,
  input  logic [1:0]                  write_kind,
  input  logic [7:0]                  write_index,
  input  logic [255:0]                write_data,

  input  logic                        count_load,
  input  logic [8:0]                  count,
  input  logic                        arm_set,
  input  logic                        go_set,

  input  logic                        comp_sel_load,
  input  logic [3*CAPTURE_DWORDS-1:0] comp_sel_fabric,
  input  logic                        reselect,

  output logic                        wr_valid,
  output logic [1:0]                  wr_kind,
  output logic [7:0]                  wr_index,
  output logic [255:0]                wr_data,
  output logic [8:0]                  arm_count,
  output logic                        arm,
  output logic                        go,
  output logic [3*CAPTURE_DWORDS-1:0] comp_sel,
  output logic                        comp_sel_stale     // copy differs from the capture's COMP_SEL
);

  // WRITE
  // Writes pass in hold cycles too, because the slice takes them while filling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      wr_kind <= write_kind;
      wr_index <= write_index;
      wr_data <= write_data;
    end
  end

  // ARM AND GO
  // A pulse that meets a hold cycle stays until the first cycle without hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      go <= 1'b0;
    end else if (!hold) begin
      arm <= arm_set;
      go <= go_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count <= 9'd0;
    end else if (count_load) begin
      arm_count <= count;
    end
  end

  // CAPTURED DWORD SELECTS
  // Loaded only while the slice is neither armed nor draining, so they stay
  // fixed from arm to the last result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CAPTURE_DWORDS; k++) begin
        comp_sel[3*k +: 3] <= 3'(k);
      end
    end else if (comp_sel_load) begin
      comp_sel <= comp_sel_fabric;
    end
  end

  // A slice that keeps its copy through a start that changes COMP_SEL
  // presents results that must not be written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_sel_stale <= 1'b0;
    end else if (comp_sel_load) begin
      comp_sel_stale <= 1'b0;
    end else if (reselect) begin
      comp_sel_stale <= 1'b1;
    end
  end

endmodule
