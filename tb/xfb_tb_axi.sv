`timescale 1ns/1ps

module xfb_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import xfb_model_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;    // AW ready on even cycles, W ready on odd ones
  localparam int READY_BURSTS = 3;       // long stalls between short open windows
  localparam int READY_NEVER = 4;
  localparam int READY_AW_STALL = 5;     // W always ready, AW in bursts
  localparam int READY_W_STALL = 6;      // AW always ready, W in bursts
  localparam int READY_TOGETHER = 7;     // both ready every other cycle

  localparam int MAX_UNANSWERED = 1023;  // writes the packer may have issued without a response

  xfb_env env;
  xfb_random rng;                       // own stream, so that stimulus does not depend on process order

  // knobs
  int ready_mode;
  int ready_percent;
  int burst_closed;
  int burst_open;
  int b_delay_min;
  int b_delay_max;
  int error_percent;
  bit b_hold;
  int b_budget;                          // responses still given before bvalid stays 0; negative for no limit

  // state
  longint cycle;
  bit reset_seen;
  logic aw_ready_q;
  logic w_ready_q;
  logic b_valid_q;
  logic [1:0] b_resp_q;
  int burst_left;
  bit burst_state;
  bit [39:0] aw_pending [$];
  bit [511:0] w_pending_data [$];
  bit [63:0] w_pending_strb [$];
  longint w_pending_cycle [$];
  longint b_due [$];
  bit [1:0] b_code [$];

  // protocol tracking
  bit aw_last_valid;
  bit aw_last_ready;
  bit [39:0] aw_last_addr;
  bit w_last_valid;
  bit w_last_ready;
  bit [511:0] w_last_data;
  bit [63:0] w_last_strb;
  int aw_presented;
  int w_presented;
  bit ready_history [64];

  // counts
  int aw_count;
  int w_count;
  int b_count;
  int error_count;
  int skewed_presentations;
  bit error_seen;
  longint last_activity;
  int unanswered_max;

  assign awready = aw_ready_q && rst_n;
  assign wready = w_ready_q && rst_n;
  assign bvalid = b_valid_q && rst_n;
  assign bresp = b_resp_q;
  assign bid = 4'b0;

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    burst_closed = 200;
    burst_open = 20;
    b_delay_min = 0;
    b_delay_max = 0;
    error_percent = 0;
    b_hold = 0;
    b_budget = -1;
    cycle = 0;
    reset_seen = 1;
    aw_ready_q = 0;
    w_ready_q = 0;
    b_valid_q = 0;
    b_resp_q = 0;
    burst_left = 0;
    burst_state = 0;
    aw_last_valid = 0;
    aw_last_ready = 0;
    aw_last_addr = 0;
    w_last_valid = 0;
    w_last_ready = 0;
    w_last_data = 0;
    w_last_strb = 0;
    aw_presented = 0;
    w_presented = 0;
    foreach (ready_history[i])
      ready_history[i] = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    error_count = 0;
    skewed_presentations = 0;
    error_seen = 0;
    last_activity = 0;
    unanswered_max = 0;
  end

  // The L2 shares rst_n: everything in flight is abandoned at once
  always @(negedge rst_n) begin
    reset_seen = 1;
    aw_pending.delete();
    w_pending_data.delete();
    w_pending_strb.delete();
    w_pending_cycle.delete();
    b_due.delete();
    b_code.delete();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    aw_presented = 0;
    w_presented = 0;
  end

  function automatic bit quiet(int cycles);
    return !awvalid && !wvalid && !bvalid && b_due.size() == 0 && aw_pending.size() == 0 &&
           w_pending_data.size() == 0 && cycle - last_activity >= longint'(cycles);
  endfunction

  function automatic bit balanced();
    return aw_count == w_count && w_count == b_count;
  endfunction

  // PROTOCOL CHECKS

  function automatic void check_channels();
    if (awvalid) begin
      if (awid != 0 || awlen != 0 || awsize != 3'd6 || awburst != 2'd1 || awlock != 0 || awcache != 4'd2 ||
          awprot != 0 || awqos != 0 || awaddr[5:0] != 0)
        env.fail($sformatf("AW attributes: id %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d addr 0x%010h",
                           awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awaddr));
    end
    if (wvalid) begin
      if (!wlast)
        env.fail("W beat without wlast");
      if (wstrb == 0)
        env.fail("W beat with no strobe set");
    end

    // held until accepted, unchanged
    if (aw_last_valid && !aw_last_ready && (!awvalid || awaddr != aw_last_addr))
      env.fail("AW changed or dropped before it was accepted");
    if (w_last_valid && !w_last_ready && (!wvalid || wdata != w_last_data || wstrb != w_last_strb))
      env.fail("W changed or dropped before it was accepted");

    // AW and W of one write start together from idle channels; other skews are counted only
    begin
      bit aw_free = !(aw_last_valid && !aw_last_ready);
      bit w_free = !(w_last_valid && !w_last_ready);
      bit aw_new = awvalid && aw_free;
      bit w_new = wvalid && w_free;
      if (aw_free && w_free && aw_presented == w_presented && aw_new != w_new) begin
        if (!aw_last_valid && !w_last_valid)
          env.fail($sformatf("write %0d: AW valid %0d and W valid %0d presented apart from idle channels",
                             aw_presented, awvalid, wvalid));
        else
          skewed_presentations++;
      end
      if (aw_new)
        aw_presented++;
      if (w_new)
        w_presented++;
    end

    aw_last_valid = awvalid;
    aw_last_ready = awready;
    aw_last_addr = awaddr;
    w_last_valid = wvalid;
    w_last_ready = wready;
    w_last_data = wdata;
    w_last_strb = wstrb;
  endfunction

  // End-to-first-beat windows need both readies high for 17 samples
  function automatic void check_windows();
    ready_history[6'(cycle)] = awready && wready;
    while (env.watch.size() > 0 && env.watch[0].end_cycle + 16 <= cycle) begin
      xfb_wg wg = env.watch.pop_front();
      bit ok = 1;
      if (cycle - wg.end_cycle < 60)
        for (longint c = wg.end_cycle; c <= wg.end_cycle + 16; c++)
          if (!ready_history[6'(c)])
            ok = 0;
      wg.window_checked = 1;
      wg.window_ready = ok && rst_n;
    end
  endfunction

  function automatic void next_ready();
    bit aw = 1;
    bit w = 1;
    case (ready_mode)
      READY_RANDOM: begin
        aw = rng.chance(ready_percent);
        w = rng.chance(ready_percent);
      end
      READY_ALTERNATE: begin
        aw = cycle % 2 == 0;
        w = cycle % 2 == 1;
      end
      READY_TOGETHER: begin
        aw = cycle % 2 == 0;
        w = cycle % 2 == 0;
      end
      READY_BURSTS, READY_AW_STALL, READY_W_STALL: begin
        if (burst_left <= 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? rng.range(1, burst_open) : rng.range(burst_closed / 2, burst_closed);
        end
        burst_left--;
        aw = ready_mode == READY_W_STALL ? 1'b1 : burst_state;
        w = ready_mode == READY_AW_STALL ? 1'b1 : burst_state;
      end
      READY_NEVER: begin
        aw = 0;
        w = 0;
      end
      default: ;
    endcase
    aw_ready_q <= aw;
    w_ready_q <= w;
  endfunction

  // AW and W paired in order, one response each
  function automatic void complete_write();
    bit [39:0] addr = aw_pending.pop_front();
    bit [511:0] data = w_pending_data.pop_front();
    bit [63:0] strb = w_pending_strb.pop_front();
    longint beat_cycle = w_pending_cycle.pop_front();
    env.observe(addr, data, strb, beat_cycle);
    b_due.push_back(cycle + longint'(rng.range(b_delay_min, b_delay_max)));
    if (error_percent > 0 && rng.chance(error_percent))
      b_code.push_back(rng.chance(50) ? 2'b10 : 2'b11);
    else
      b_code.push_back(2'b00);
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = !rst_n || reset_seen;
    reset_seen = 0;

    if (!in_reset) begin
      check_channels();

      // a refused beat holds the packer, and with it the drain, for a cycle
      if (((awvalid && !awready) || (wvalid && !wready)) && env.drain_estimate > cycle)
        env.drain_estimate++;

      if (awvalid && awready) begin
        aw_pending.push_back(awaddr);
        aw_count++;
        last_activity = cycle;
      end
      if (wvalid && wready) begin
        w_pending_data.push_back(wdata);
        w_pending_strb.push_back(wstrb);
        w_pending_cycle.push_back(cycle);
        w_count++;
        last_activity = cycle;
      end
      while (aw_pending.size() > 0 && w_pending_data.size() > 0)
        complete_write();
      if (aw_count - b_count > unanswered_max) begin
        unanswered_max = aw_count - b_count;
        if (unanswered_max == MAX_UNANSWERED + 1)
          env.fail($sformatf("%0d AW handshakes without a response, at most %0d are allowed",
                             unanswered_max, MAX_UNANSWERED));
      end

      begin
        bit b_next;
        b_next = b_valid_q;
        if (bvalid && bready) begin
          b_count++;
          if (b_resp_q != 0) begin
            error_count++;
            error_seen = 1;
          end
          void'(b_due.pop_front());
          void'(b_code.pop_front());
          b_next = 0;
          last_activity = cycle;
        end
        if (!b_next && !b_hold && b_budget != 0 && b_due.size() > 0 && b_due[0] <= cycle) begin
          b_next = 1;
          b_resp_q <= b_code[0];
          if (b_budget > 0)
            b_budget--;
        end
        b_valid_q <= b_next;
      end
    end else begin
      aw_last_valid = 0;
      w_last_valid = 0;
      b_valid_q <= 0;
    end

    check_windows();
    next_ready();
  end

endmodule
