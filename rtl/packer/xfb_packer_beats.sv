// Partial beat of each buffer, and the writes that full or flushed beats make.
module xfb_packer_beats
  import xfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall,

  input  logic                        xbar_valid,
  input  logic                        xbar_flush_only,
  input  logic [NUM_BUFFERS-1:0]      xbar_target,
  input  logic [3:0]                  xbar_low,
  input  logic [33:0]                 xbar_beat,
  input  logic                        xbar_complete,
  input  logic                        xbar_flush,
  input  logic [15:0]                 lane_valid,
  input  logic [511:0]                lane_data,

  output logic                        first_write,   // beat xbar_beat, or the flushed partial beat; strobes may be 0
  output logic [33:0]                 first_beat,
  output logic [15:0]                 first_strobe,
  output logic [511:0]                first_data,
  output logic                        second_write,  // flushed start of the following beat
  output logic [33:0]                 second_beat,
  output logic [15:0]                 second_strobe,
  output logic [511:0]                second_data,

  output logic                        clean          // no partial beat holds unwritten dwords
);

  localparam int NB = NUM_BUFFERS;

  logic [NB-1:0][511:0] part_data;
  logic [NB-1:0][15:0]  part_strobe;
  logic [NB-1:0][33:0]  part_beat;

  logic [511:0] held_data;
  logic [15:0]  held_strobe;
  logic [33:0]  held_beat;
  logic [15:0]  wraps;
  logic [15:0]  here;
  logic [15:0]  after;
  logic         advance;
  logic [15:0]  keep_strobe;
  logic [33:0]  keep_beat;

  // MERGE
  // Lanes below the window start belong to the following beat.
  always_comb begin
    held_data = '0;
    held_strobe = '0;
    held_beat = '0;
    for (int b = 0; b < NB; b++) begin
      held_data = held_data | ({512{xbar_target[b]}} & part_data[b]);
      held_strobe = held_strobe | ({16{xbar_target[b]}} & part_strobe[b]);
      held_beat = held_beat | ({34{xbar_target[b]}} & part_beat[b]);
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      wraps[l] = (4'(l) < xbar_low);
    end
  end

  assign here = lane_valid & ~wraps;
  assign after = lane_valid & wraps;
  assign advance = xbar_valid && !stall;

  // Lanes without a held dword take the lane data too, so no lane of a write is unknown.
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      first_data[32*l +: 32] = (here[l] || !held_strobe[l]) ? lane_data[32*l +: 32] : held_data[32*l +: 32];
    end
  end

  // WRITES
  // The queue slot of a write does not wait for its strobes; a write without
  // strobes is dropped when it reaches the AXI registers.
  assign first_strobe = held_strobe | here;
  assign first_beat = xbar_flush_only ? held_beat : xbar_beat;
  assign first_write = advance && (xbar_complete || xbar_flush);
  assign second_beat = xbar_beat + 34'd1;
  assign second_strobe = after;
  assign second_data = lane_data;
  assign second_write = advance && xbar_complete && xbar_flush && (after != 16'd0);

  // PARTIAL BEATS
  assign keep_strobe = xbar_flush ? 16'd0 : (xbar_complete ? after : first_strobe);
  assign keep_beat = xbar_complete ? second_beat : first_beat;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      if (advance && xbar_target[b]) begin
        part_beat[b] <= keep_beat;
        for (int l = 0; l < 16; l++) begin
          if (lane_valid[l]) begin
            part_data[b][32*l +: 32] <= lane_data[32*l +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_strobe <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        if (advance && xbar_target[b]) begin
          part_strobe[b] <= keep_strobe;
        end
      end
    end
  end

  assign clean = (part_strobe == '0);

endmodule
