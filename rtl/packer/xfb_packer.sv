// Packer partition: places captured triangles into the buffers and writes them to the L2.
module xfb_packer
  import xfb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clk_en,

  input  logic                               scan_en,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out,

  input  logic                               res_valid,
  input  logic                               res_last,
  input  logic                               res_empty,
  input  logic [RES_BITS-1:0]                res_data,
  output logic                               hold,

  input  logic [NUM_BUFFERS*34-1:0]          cfg_base,
  input  logic [NUM_BUFFERS*30-1:0]          cfg_size,
  input  logic [NUM_BUFFERS*6-1:0]           cfg_stride,
  input  logic [NUM_BUFFERS-1:0]             cfg_active,
  input  logic [NUM_COMPONENTS-1:0]          cfg_comp_en,
  input  logic [NUM_COMPONENTS*2-1:0]        cfg_comp_buf,
  input  logic [NUM_COMPONENTS*5-1:0]        cfg_comp_off,

  input  logic                               cmd_start,
  input  logic                               cmd_restart,
  input  logic                               cmd_stop,
  input  logic                               cmd_reselect,

  output logic                               capturing,
  output logic                               drained,
  output logic                               busy,
  output logic                               axi_error,
  output logic [NUM_BUFFERS-1:0]             stopped,
  output logic                               ovf_pulse,
  output logic                               tri_generated,
  output logic                               tri_written,

  output logic [3:0]                         axi_awid,
  output logic [39:0]                        axi_awaddr,
  output logic [7:0]                         axi_awlen,
  output logic [2:0]                         axi_awsize,
  output logic [1:0]                         axi_awburst,
  output logic                               axi_awlock,
  output logic [3:0]                         axi_awcache,
  output logic [2:0]                         axi_awprot,
  output logic [3:0]                         axi_awqos,
  output logic                               axi_awvalid,
  input  logic                               axi_awready,
  output logic [511:0]                       axi_wdata,
  output logic [63:0]                        axi_wstrb,
  output logic                               axi_wlast,
  output logic                               axi_wvalid,
  input  logic                               axi_wready,
  input  logic [3:0]                         axi_bid,
  input  logic [1:0]                         axi_bresp,
  input  logic                               axi_bvalid,
  output logic                               axi_bready
);

  localparam int NB = NUM_BUFFERS;
  localparam int NC = NUM_COMPONENTS;

  // ROOT CLOCK GATE
  logic gated_clk;

  xfb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SCAN, STITCHED AFTER PLACEMENT
  logic unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, axi_bid};   // every write uses ID 0

  // INPUT QUEUE
  logic                issue;
  logic                head_release;
  logic [1:0]          release_count;
  logic [RES_BITS-1:0] result;
  logic                head_valid;
  logic                head_valid_next;
  logic                head_last;
  logic                head_empty;
  logic                head_empty_next;
  logic [5:0]          head_select;
  logic                queue_active;

  logic                stall;
  logic                stall_next;
  logic                pass_valid;
  logic                pass_flush_only;
  logic [1:0]          pass_buffer;
  logic [NC-1:0][2:0]      pass_hit;
  logic [NC-1:0][2:0][3:0] pass_slot;
  logic [3:0]          pass_low;
  logic [33:0]         pass_beat;
  logic                pass_complete;
  logic                pass_flush;
  logic [1:0]          pass_writes;
  logic [5:0]          pass_entry;
  logic                pass_release;

  assign release_count = {1'b0, head_release} + {1'b0, pass_valid && pass_release && !stall};

  xfb_packer_queue u_queue (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_empty     (res_empty),
    .res_data      (res_data),
    .reselect      (cmd_reselect),
    .issue         (issue),
    .release_count (release_count),
    .read_select   (pass_entry),
    .read_data     (result),
    .head_valid    (head_valid),
    .head_valid_next (head_valid_next),
    .head_last     (head_last),
    .head_empty    (head_empty),
    .head_empty_next (head_empty_next),
    .head_select   (head_select),
    .hold          (hold),
    .active        (queue_active)
  );

  // RECORD LAYOUT
  logic                        config_load;
  logic [NB-1:0]               receive;
  logic [NB-1:0][6:0]          record_length;
  logic [NB-1:0][3:0]          last_span;
  logic [NB-1:0][2:0]          extra_passes;
  logic [NC-1:0]               comp_valid;
  logic [NC-1:0][1:0]          comp_buffer;
  logic [NC-1:0][2:0][6:0]     comp_position;

  xfb_packer_config u_config (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .load          (config_load),
    .cfg_stride    (cfg_stride),
    .cfg_active    (cfg_active),
    .cfg_comp_en   (cfg_comp_en),
    .cfg_comp_buf  (cfg_comp_buf),
    .cfg_comp_off  (cfg_comp_off),
    .receive       (receive),
    .record_length (record_length),
    .last_span     (last_span),
    .extra_passes  (extra_passes),
    .comp_valid    (comp_valid),
    .comp_buffer   (comp_buffer),
    .comp_position (comp_position)
  );

  // APPEND LOOP AND PASSES
  logic clear_error;
  logic append_idle;

  xfb_packer_append u_append (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_start       (cmd_start),
    .cmd_restart     (cmd_restart),
    .cmd_stop        (cmd_stop),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .config_load     (config_load),
    .clear_error     (clear_error),
    .receive         (receive),
    .record_length   (record_length),
    .last_span       (last_span),
    .extra_passes    (extra_passes),
    .comp_valid      (comp_valid),
    .comp_buffer     (comp_buffer),
    .comp_position   (comp_position),
    .head_valid      (head_valid),
    .head_valid_next (head_valid_next),
    .head_last       (head_last),
    .head_empty      (head_empty),
    .head_empty_next (head_empty_next),
    .head_select     (head_select),
    .issue           (issue),
    .head_release    (head_release),
    .stall           (stall),
    .stall_next      (stall_next),
    .pass_valid      (pass_valid),
    .pass_flush_only (pass_flush_only),
    .pass_buffer     (pass_buffer),
    .pass_hit        (pass_hit),
    .pass_slot       (pass_slot),
    .pass_low        (pass_low),
    .pass_beat       (pass_beat),
    .pass_complete   (pass_complete),
    .pass_flush      (pass_flush),
    .pass_writes     (pass_writes),
    .pass_entry      (pass_entry),
    .pass_release    (pass_release),
    .capturing       (capturing),
    .stopped         (stopped),
    .ovf_pulse       (ovf_pulse),
    .tri_generated   (tri_generated),
    .tri_written     (tri_written),
    .idle            (append_idle)
  );

  // CROSSBAR
  logic         xbar_valid;
  logic         xbar_flush_only;
  logic [NB-1:0] xbar_target;
  logic [3:0]   xbar_low;
  logic [33:0]  xbar_beat;
  logic         xbar_complete;
  logic         xbar_flush;
  logic [1:0]   xbar_writes;
  logic [15:0]  lane_valid;
  logic [511:0] lane_data;

  xfb_packer_crossbar u_crossbar (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .pass_valid      (pass_valid),
    .pass_flush_only (pass_flush_only),
    .pass_buffer     (pass_buffer),
    .pass_hit        (pass_hit),
    .pass_slot       (pass_slot),
    .pass_low        (pass_low),
    .pass_beat       (pass_beat),
    .pass_complete   (pass_complete),
    .pass_flush      (pass_flush),
    .pass_writes     (pass_writes),
    .result          (result),
    .xbar_valid      (xbar_valid),
    .xbar_flush_only (xbar_flush_only),
    .xbar_target     (xbar_target),
    .xbar_low        (xbar_low),
    .xbar_beat       (xbar_beat),
    .xbar_complete   (xbar_complete),
    .xbar_flush      (xbar_flush),
    .xbar_writes     (xbar_writes),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data)
  );

  // BEAT ASSEMBLY
  logic         first_write;
  logic [33:0]  first_beat;
  logic [15:0]  first_strobe;
  logic [511:0] first_data;
  logic         second_write;
  logic [33:0]  second_beat;
  logic [15:0]  second_strobe;
  logic [511:0] second_data;
  logic         beats_clean;

  xfb_packer_beats u_beats (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .xbar_valid      (xbar_valid),
    .xbar_flush_only (xbar_flush_only),
    .xbar_target     (xbar_target),
    .xbar_low        (xbar_low),
    .xbar_beat       (xbar_beat),
    .xbar_complete   (xbar_complete),
    .xbar_flush      (xbar_flush),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .first_write     (first_write),
    .first_beat      (first_beat),
    .first_strobe    (first_strobe),
    .first_data      (first_data),
    .second_write    (second_write),
    .second_beat     (second_beat),
    .second_strobe   (second_strobe),
    .second_data     (second_data),
    .clean           (beats_clean)
  );

  // AXI EGRESS
  logic [33:0] aw_beat;
  logic [15:0] w_strobe;
  logic        egress_idle;

  xfb_packer_egress u_egress (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .first_write   (first_write),
    .first_beat    (first_beat),
    .first_strobe  (first_strobe),
    .first_data    (first_data),
    .second_write  (second_write),
    .second_beat   (second_beat),
    .second_strobe (second_strobe),
    .second_data   (second_data),
    .pass_valid    (pass_valid),
    .pass_writes   (pass_writes),
    .xbar_writes   (xbar_writes),
    .stall         (stall),
    .stall_next    (stall_next),
    .clear_error   (clear_error),
    .axi_error     (axi_error),
    .idle          (egress_idle),
    .aw_beat       (aw_beat),
    .aw_valid      (axi_awvalid),
    .axi_awready   (axi_awready),
    .w_strobe      (w_strobe),
    .w_data        (axi_wdata),
    .w_valid       (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bresp     (axi_bresp),
    .axi_bready    (axi_bready)
  );

  // Single-beat INCR writes with ID 0.
  assign axi_awid = 4'd0;
  assign axi_awaddr = {aw_beat, 6'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'd2;
  assign axi_awprot = 3'd0;
  assign axi_awqos = 4'd0;
  assign axi_wlast = 1'b1;

  // Writes carry whole dwords, so each strobe register drives four byte strobes.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      axi_wstrb[4*d +: 4] = {4{w_strobe[d]}};
    end
  end

  // STATUS
  logic drained_next;

  assign drained_next = append_idle && !xbar_valid && beats_clean && egress_idle;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
      busy <= 1'b0;
    end else begin
      drained <= drained_next;
      busy <= !drained_next || queue_active || cmd_start || cmd_restart || cmd_stop;
    end
  end

endmodule
