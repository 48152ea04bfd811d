// Result select from the four slices to the packer, and the hold copies that freeze it.
module xfb_select
  import xfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    slice_draining,   // from the sequencer's state registers

  input  logic                          packer_hold,
  output logic [3:0]                    hold_slice,       // one copy beside each slice
  output logic                          hold_sequencer,

  input  logic [3:0]                    slice_valid,
  input  logic [3:0]                    slice_last,
  input  logic [3:0]                    slice_empty,
  input  logic [3:0][RES_BITS-1:0]      slice_data,
  input  logic [3:0]                    slice_stale,      // slice's COMP_SEL copy predates the capture's
  input  logic                          reselect,         // start that changes COMP_SEL, with the packer's cmd_start

  output logic                          res_valid,
  output logic                          res_last,
  output logic                          res_empty,
  output logic [RES_BITS-1:0]           res_data,
  output logic                          last_passed,
  output logic                          results_in_flight
);

  // HOLD
  // The packer's hold is registered twice. The second stage is copied beside
  // each slice, each pair register, the last select register and the
  // sequencer, and the copies carry the same value in every cycle.
  logic       hold_stage;
  logic [1:0] hold_pair;
  logic       hold_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_stage <= 1'b0;
      hold_slice <= 4'b0000;
      hold_pair <= 2'b00;
      hold_select <= 1'b0;
      hold_sequencer <= 1'b0;
    end else begin
      hold_stage <= packer_hold;
      hold_slice <= {4{hold_stage}};
      hold_pair[0] <= hold_stage;
      hold_pair[1] <= hold_stage;
      hold_select <= hold_stage;
      hold_sequencer <= hold_stage;
    end
  end

  // PAIR REGISTERS
  // Slices drive 0 while not valid, and the AND with valid keeps an old or
  // unknown bus out of the OR. A result selected with a COMP_SEL other than
  // the capture's is passed on as empty, so that it is neither written nor
  // counted, and a start that changes COMP_SEL marks the results in flight.
  logic [1:0]                pair_valid;
  logic [1:0]                pair_last;
  logic [1:0]                pair_empty;
  logic [1:0][RES_BITS-1:0]  pair_data;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    localparam int A = p;
    localparam int B = p + 2;

    logic                arrive;
    logic                load;
    logic [RES_BITS-1:0] merged;

    // The pair's data registers load from the slices' result ports, too late
    // for an inferred gate. This gate opens from registered state instead: a
    // slice of the pair presents results only while it is draining.
    logic clock_on;
    logic data_clk;

    assign clock_on = slice_draining[A] || slice_draining[B] || pair_valid[p];

    xfb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (clock_on),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    assign arrive = slice_valid[A] || slice_valid[B];
    assign load = !hold_pair[p] && (arrive || pair_valid[p]);
    assign merged = ({RES_BITS{slice_valid[A]}} & slice_data[A]) | ({RES_BITS{slice_valid[B]}} & slice_data[B]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
        pair_last[p] <= 1'b0;
        pair_empty[p] <= 1'b0;
      end else if (load) begin
        pair_valid[p] <= arrive;
        pair_last[p] <= (slice_valid[A] && slice_last[A]) || (slice_valid[B] && slice_last[B]);
        pair_empty[p] <= (slice_valid[A] && (slice_empty[A] || slice_stale[A]))
                         || (slice_valid[B] && (slice_empty[B] || slice_stale[B])) || reselect;
      end else if (reselect) begin
        pair_empty[p] <= 1'b1;
      end
    end

    always_ff @(posedge data_clk) begin
      if (load) begin
        pair_data[p] <= merged;
      end
    end

  end

  // PACKER INPUT REGISTER
  logic                arrive_last;
  logic                load_last;
  logic [RES_BITS-1:0] merged_last;

  assign arrive_last = pair_valid[0] || pair_valid[1];
  assign load_last = !hold_select && (arrive_last || res_valid);
  assign merged_last = ({RES_BITS{pair_valid[0]}} & pair_data[0]) | ({RES_BITS{pair_valid[1]}} & pair_data[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_empty <= 1'b0;
    end else if (load_last) begin
      res_valid <= arrive_last;
      res_last <= (pair_valid[0] && pair_last[0]) || (pair_valid[1] && pair_last[1]);
      res_empty <= (pair_valid[0] && pair_empty[0]) || (pair_valid[1] && pair_empty[1]) || reselect;
    end else if (reselect) begin
      res_empty <= 1'b1;
    end
  end

  // One gate for the whole register, opened by its load enable, which comes
  // from registers. Inferred gates of 32 bits each spread over the packer's
  // pins and left their subtrees 170 um tall.
  logic res_clk;

  xfb_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (load_last),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    if (load_last) begin
      res_data <= merged_last;
    end
  end

  assign last_passed = res_valid && res_last;
  assign results_in_flight = pair_valid[0] || pair_valid[1] || res_valid;

`ifndef SYNTHESIS
  // Checks start once the reset has acted: the state is unknown before.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  load_behind_open_gate_0: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    g_pair[0].load |-> g_pair[0].clock_on
  ) else $error("pair 0 loads while its data clock is off");

  load_behind_open_gate_1: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    g_pair[1].load |-> g_pair[1].clock_on
  ) else $error("pair 1 loads while its data clock is off");

  one_slice_presents: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(slice_valid)
  ) else $error("two slices present results in one cycle: %b", slice_valid);

  one_pair_presents: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pair_valid[0] && pair_valid[1])
  ) else $error("both pair registers hold a result");
`endif

endmodule
