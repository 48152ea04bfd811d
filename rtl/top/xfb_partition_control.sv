// Reset and root clock enable registers of the slice and packer partitions.
module xfb_partition_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [3:0] slice_run_next,
  input  logic       packer_run_next,
  input  logic       command_active,

  output logic [3:0] slice_rst_n,
  output logic       packer_rst_n,
  output logic [3:0] slice_clk_en,
  output logic       packer_clk_en
);

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n}};
    packer_rst_n <= rst_n;
  end

  // CLOCK ENABLES
  // An enable is forced to 1 while its partition is in reset, in test mode
  // and while a command is on its way, because a partition with synchronous
  // reset needs its clock to be reset or to take a command. A partition keeps
  // its clock for a few cycles after it goes idle, so that its own pipeline
  // and output pulses settle.
  logic [3:0][1:0] slice_linger;
  logic [2:0]      packer_linger;
  logic            forced;

  assign forced = test_mode || command_active;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_linger[s] <= 2'd3;
        slice_clk_en[s] <= 1'b1;
      end else begin
        if (slice_run_next[s]) begin
          slice_linger[s] <= 2'd3;
        end else if (slice_linger[s] != 2'd0) begin
          slice_linger[s] <= slice_linger[s] - 2'd1;
        end
        slice_clk_en[s] <= forced || !slice_rst_n[s] || slice_run_next[s] || slice_linger[s] != 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packer_linger <= 3'd7;
      packer_clk_en <= 1'b1;
    end else begin
      if (packer_run_next) begin
        packer_linger <= 3'd7;
      end else if (packer_linger != 3'd0) begin
        packer_linger <= packer_linger - 3'd1;
      end
      packer_clk_en <= forced || !packer_rst_n || packer_run_next || packer_linger != 3'd0;
    end
  end

endmodule
