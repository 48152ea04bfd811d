// Crossbar from the result's dwords to the sixteen dword lanes of one pass.
module xfb_packer_crossbar
  import xfb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 stall,

  input  logic                                 pass_valid,
  input  logic                                 pass_flush_only,
  input  logic [1:0]                           pass_buffer,
  input  logic [NUM_COMPONENTS-1:0][2:0]       pass_hit,
  input  logic [NUM_COMPONENTS-1:0][2:0][3:0]  pass_slot,
  input  logic [3:0]                           pass_low,
  input  logic [33:0]                          pass_beat,
  input  logic                                 pass_complete,
  input  logic                                 pass_flush,
  input  logic [1:0]                           pass_writes,
  input  logic [RES_BITS-1:0]                  result,

  output logic                                 xbar_valid,
  output logic                                 xbar_flush_only,
  output logic [NUM_BUFFERS-1:0]               xbar_target,     // buffer of the pass, one-hot
  output logic [3:0]                           xbar_low,
  output logic [33:0]                          xbar_beat,
  output logic                                 xbar_complete,
  output logic                                 xbar_flush,
  output logic [1:0]                           xbar_writes,
  output logic [15:0]                          lane_valid,
  output logic [511:0]                         lane_data
);

  localparam int CD = CAPTURE_DWORDS;

  // LANES
  // A component has one copy per vertex. The pass register tells which copies lie
  // in the pass's sixteen-dword window and on which lane each one lands, so every
  // lane picks its source from those by itself.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [RES_DWORDS-1:0] source;
    logic [31:0]           data;

    always_comb begin
      for (int v = 0; v < 3; v++) begin
        for (int c = 0; c < CD; c++) begin
          source[v*CD + c] = pass_hit[c][v] && (pass_slot[c][v] == 4'(lane));
        end
      end
      for (int p = 0; p < 2; p++) begin
        source[3*CD + p] = 1'b0;
        for (int v = 0; v < 3; v++) begin
          source[3*CD + p] = source[3*CD + p] || (pass_hit[CD + p][v] && (pass_slot[CD + p][v] == 4'(lane)));
        end
      end
      data = '0;
      for (int k = 0; k < RES_DWORDS; k++) begin
        data = data | ({32{source[k]}} & result[32*k +: 32]);
      end
    end

    always_ff @(posedge clk) begin
      if (!stall && pass_valid) begin
        lane_data[32*lane +: 32] <= data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else if (!stall) begin
        lane_valid[lane] <= |source;
      end
    end
  end

  // PASS FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
      xbar_flush_only <= 1'b0;
      xbar_target <= '0;
      xbar_low <= '0;
      xbar_complete <= 1'b0;
      xbar_flush <= 1'b0;
      xbar_writes <= '0;
    end else if (!stall) begin
      xbar_valid <= pass_valid;
      xbar_flush_only <= pass_flush_only;
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        xbar_target[b] <= pass_valid && (pass_buffer == 2'(b));
      end
      xbar_low <= pass_low;
      xbar_complete <= pass_valid && pass_complete;
      xbar_flush <= pass_valid && pass_flush;
      xbar_writes <= pass_valid ? pass_writes : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && pass_valid) begin
      xbar_beat <= pass_beat;
    end
  end

endmodule
