`timescale 1ns/1ps

module xfb_tb_frontend (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sw_valid,
  input  logic         sw_ready,
  output logic [11:0]  sw_addr,
  output logic [255:0] sw_data,
  output logic         wgd_valid,
  input  logic         wgd_ready,
  output logic [63:0]  wgd_data
);

  import xfb_model_pkg::*;

  localparam int ITEM_BEGIN = 0;
  localparam int ITEM_END = 1;
  localparam int ITEM_RAW = 2;
  localparam int ITEM_BARRIER = 3;        // holds later descriptors until a range of workgroups is written

  typedef struct packed {
    int kind;
    int fe;
    int slice;
    bit [63:0] data;
  } descriptor_item_t;

  typedef struct packed {
    int fe;
    bit [11:0] addr;
    bit [255:0] data;
  } write_item_t;

  xfb_env env;
  xfb_random rng;                       // own stream, so that stimulus does not depend on process order

  descriptor_item_t descriptor_queue [$];
  write_item_t write_queue [$];

  // per front-end workgroup
  longint begin_accepted [int];
  longint end_accepted [int];
  longint last_write_accepted [int];
  int writes_total [int];
  int writes_accepted [int];
  int next_fe;

  // knobs
  int descriptor_gap_percent;
  int write_gap_percent;

  longint cycle;
  bit reset_seen;
  bit descriptor_offered;
  bit write_offered;
  descriptor_item_t descriptor_current;
  write_item_t write_current;
  int accepted_in_reset;
  int writes_seen;
  int descriptors_seen;

  initial begin
    sw_valid = 0;
    sw_addr = 0;
    sw_data = 0;
    wgd_valid = 0;
    wgd_data = 0;
    next_fe = 0;
    descriptor_gap_percent = 0;
    write_gap_percent = 0;
    cycle = 0;
    reset_seen = 1;
    descriptor_offered = 0;
    write_offered = 0;
    descriptor_current = '0;
    write_current = '0;
    accepted_in_reset = 0;
    writes_seen = 0;
    descriptors_seen = 0;
  end

  always @(negedge rst_n)
    reset_seen = 1;

  // QUEUEING

  function automatic int push_workgroup(xfb_wg_spec spec);
    int fe = push_begin(spec);
    push_end(fe, spec);
    return fe;
  endfunction

  // The begin and the writes; the end follows from push_end
  function automatic int push_begin(xfb_wg_spec spec);
    int fe = next_fe;
    descriptor_item_t begin_item;
    next_fe++;
    begin_accepted[fe] = -1;
    end_accepted[fe] = -1;
    last_write_accepted[fe] = -1;
    writes_total[fe] = spec.write_addr.size();
    writes_accepted[fe] = 0;
    begin_item.kind = ITEM_BEGIN;
    begin_item.fe = fe;
    begin_item.slice = spec.slice;
    begin_item.data = spec.begin_data;
    descriptor_queue.push_back(begin_item);
    foreach (spec.write_addr[i]) begin
      write_item_t w;
      w.fe = fe;
      w.addr = spec.write_addr[i];
      w.data = spec.write_data[i];
      write_queue.push_back(w);
    end
    return fe;
  endfunction

  function automatic void push_barrier(int first, int last);
    descriptor_item_t item;
    item.kind = ITEM_BARRIER;
    item.fe = last;
    item.slice = first;
    item.data = 0;
    descriptor_queue.push_back(item);
  endfunction

  function automatic void push_end(int fe, xfb_wg_spec spec);
    descriptor_item_t end_item;
    end_item.kind = ITEM_END;
    end_item.fe = fe;
    end_item.slice = spec.slice;
    end_item.data = spec.end_data;
    descriptor_queue.push_back(end_item);
  endfunction

  // Descriptors and writes outside any workgroup, for discard tests
  function automatic void push_raw_descriptor(bit [63:0] data);
    descriptor_item_t item;
    item.kind = ITEM_RAW;
    item.fe = -1;
    item.slice = int'(data[2:1]);
    item.data = data;
    descriptor_queue.push_back(item);
  endfunction

  function automatic void push_raw_write(bit [11:0] addr, bit [255:0] data);
    write_item_t w;
    w.fe = -1;
    w.addr = addr;
    w.data = data;
    write_queue.push_back(w);
  endfunction

  function automatic bit idle();
    return descriptor_queue.size() == 0 && write_queue.size() == 0 && !descriptor_offered && !write_offered;
  endfunction

  // RULES

  function automatic bit descriptor_allowed(descriptor_item_t item);
    if (item.kind == ITEM_BARRIER) begin
      for (int fe = item.slice; fe <= item.fe; fe++)
        if (writes_accepted[fe] != writes_total[fe])
          return 0;
      return 1;
    end
    if (item.kind == ITEM_END)
      return writes_accepted[item.fe] == writes_total[item.fe];
    if (item.kind == ITEM_BEGIN && end_accepted.exists(item.fe - 4))
      return end_accepted[item.fe - 4] >= 0;
    return 1;
  endfunction

  function automatic bit write_allowed(write_item_t item);
    if (item.fe < 0)
      return 1;
    return begin_accepted[item.fe] >= 0;
  endfunction

  // The front-end rules of the interface, checked on what this driver offers
  function automatic void check_offer_rules();
    if (wgd_valid) begin
      if (descriptor_current.kind == ITEM_BEGIN && end_accepted.exists(descriptor_current.fe - 4))
        assert (end_accepted[descriptor_current.fe - 4] >= 0 && end_accepted[descriptor_current.fe - 4] < cycle)
        else env.fail($sformatf("front end offered begin %0d before end %0d was accepted",
                                descriptor_current.fe, descriptor_current.fe - 4));
      if (descriptor_current.kind == ITEM_END)
        assert (writes_accepted[descriptor_current.fe] == writes_total[descriptor_current.fe] &&
                last_write_accepted[descriptor_current.fe] < cycle)
        else env.fail($sformatf("front end offered end %0d before its last write was accepted", descriptor_current.fe));
    end
    if (sw_valid && write_current.fe >= 0)
      assert (begin_accepted[write_current.fe] >= 0 && begin_accepted[write_current.fe] < cycle)
      else env.fail($sformatf("front end offered a write of workgroup %0d before its begin was accepted", write_current.fe));
  endfunction

  // CYCLE

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = !rst_n || reset_seen;
    reset_seen = 0;

    check_offer_rules();

    // accepted transfers
    if (write_offered && sw_valid && sw_ready) begin
      write_offered = 0;
      writes_seen++;
      if (write_current.fe >= 0) begin
        writes_accepted[write_current.fe]++;
        last_write_accepted[write_current.fe] = cycle;
      end
      if (in_reset) begin
        accepted_in_reset++;
        env.accept_write_in_reset(write_current.addr);
      end else
        env.accept_write(write_current.addr, write_current.data, cycle);
    end

    if (descriptor_offered && wgd_valid && wgd_ready) begin
      descriptor_item_t d;
      xfb_wg wg;
      d = descriptor_current;
      descriptor_offered = 0;
      descriptors_seen++;
      if (d.kind == ITEM_BEGIN)
        begin_accepted[d.fe] = cycle;
      else if (d.kind == ITEM_END)
        end_accepted[d.fe] = cycle;
      if (in_reset)
        accepted_in_reset++;
      else if (!d.data[0])
        void'(env.accept_begin(int'(d.data[2:1]), d.fe, cycle));
      else begin
        wg = env.accept_end(int'(d.data[2:1]), int'(d.data[16:8]), cycle);
        if (wg != null)
          env.watch.push_back(wg);
      end
    end

    // next descriptor
    while (descriptor_queue.size() > 0 && descriptor_queue[0].kind == ITEM_BARRIER &&
           descriptor_allowed(descriptor_queue[0]))
      void'(descriptor_queue.pop_front());
    if (!descriptor_offered && descriptor_queue.size() > 0 && descriptor_queue[0].kind != ITEM_BARRIER &&
        descriptor_allowed(descriptor_queue[0]) &&
        !(write_offered && int'(write_current.addr[11:10]) == descriptor_queue[0].slice) &&
        !(descriptor_gap_percent > 0 && rng.chance(descriptor_gap_percent))) begin
      descriptor_current = descriptor_queue.pop_front();
      descriptor_offered = 1;
    end

    // next write, never for the slice of a descriptor offered in the same cycle
    if (!write_offered && write_queue.size() > 0 && write_allowed(write_queue[0]) &&
        !(descriptor_offered && descriptor_current.slice == int'(write_queue[0].addr[11:10])) &&
        !(write_gap_percent > 0 && rng.chance(write_gap_percent))) begin
      write_current = write_queue.pop_front();
      write_offered = 1;
    end

    wgd_valid <= descriptor_offered;
    wgd_data <= descriptor_offered ? descriptor_current.data : 64'b0;
    sw_valid <= write_offered;
    sw_addr <= write_offered ? write_current.addr : 12'b0;
    sw_data <= write_offered ? write_current.data : 256'b0;
  end

endmodule
