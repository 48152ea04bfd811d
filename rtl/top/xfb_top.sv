// Top level of the transform-feedback capture unit: four slices, the packer and the logic between them.
module xfb_top
  import xfb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // SHADER WRITES
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [11:0]  sw_addr,
  input  logic [255:0] sw_data,

  // WORKGROUP DESCRIPTORS
  input  logic         wgd_valid,
  output logic         wgd_ready,
  input  logic [63:0]  wgd_data,

  // AXI4 WRITE TO THE L2
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [24:0]  scan_in,         // 20 to 24 are read once the chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [24:0]  scan_out
);

  localparam int NB = NUM_BUFFERS;
  localparam int NC = NUM_COMPONENTS;
  localparam int SELECT_BITS = 3 * CAPTURE_DWORDS;
  localparam int STATUS_BITS = NB + 3;

  // RESETS
  // rst_fabric_n resets the top's own fabric logic, rst_apb_n its APB logic.
  // fabric_reset_apb_n tells the APB side that the fabric is in reset.
  logic rst_fabric_n;
  logic rst_apb_n;
  logic fabric_reset_apb_n;

  xfb_reset_sync u_reset_fabric (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fabric_n)
  );

  xfb_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  xfb_reset_sync u_reset_fabric_apb (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_apb_n)
  );

  // PARTITION RESETS AND CLOCK ENABLES
  logic [3:0] slice_rst_n;
  logic       packer_rst_n;
  logic [3:0] slice_clk_en;
  logic       packer_clk_en;
  logic [3:0] slice_run_next;
  logic       packer_run_next;
  logic       command_active;
  logic       draining_next;
  logic       results_in_flight;
  logic       packer_busy;

  assign packer_run_next = draining_next || results_in_flight || packer_busy;

  xfb_partition_control u_partition_control (
    .clk             (clk),
    .rst_n           (rst_fabric_n),
    .test_mode       (test_mode),
    .slice_run_next  (slice_run_next),
    .packer_run_next (packer_run_next),
    .command_active  (command_active),
    .slice_rst_n     (slice_rst_n),
    .packer_rst_n    (packer_rst_n),
    .slice_clk_en    (slice_clk_en),
    .packer_clk_en   (packer_clk_en)
  );

  // WEST INGRESS
  logic [3:0]   slice_free;
  logic [3:0]   slice_filling;
  logic         write_send;
  logic [1:0]   write_slice;
  logic [1:0]   write_kind;
  logic [7:0]   write_index;
  logic [255:0] write_data;
  logic         begin_valid;
  logic         end_valid;
  logic [1:0]   descriptor_slice;
  logic [8:0]   end_count;

  xfb_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_fabric_n),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw_addr          (sw_addr),
    .sw_data          (sw_data),
    .wgd_valid        (wgd_valid),
    .wgd_ready        (wgd_ready),
    .wgd_data         (wgd_data),
    .slice_free       (slice_free),
    .slice_filling    (slice_filling),
    .write_send       (write_send),
    .write_slice      (write_slice),
    .write_kind       (write_kind),
    .write_index      (write_index),
    .write_data       (write_data),
    .begin_valid      (begin_valid),
    .end_valid        (end_valid),
    .descriptor_slice (descriptor_slice),
    .end_count        (end_count)
  );

  // SEQUENCER
  logic [3:0] hold_slice;
  logic       hold_sequencer;
  logic [3:0] slice_res_tail;
  logic       last_passed;
  logic [3:0] arm_set;
  logic [3:0] go_set;
  logic [3:0] comp_sel_open;
  logic [3:0] slice_draining;

  xfb_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_fabric_n),
    .hold             (hold_sequencer),
    .begin_valid      (begin_valid),
    .end_valid        (end_valid),
    .descriptor_slice (descriptor_slice),
    .res_tail         (slice_res_tail),
    .last_passed      (last_passed),
    .slice_free       (slice_free),
    .slice_filling    (slice_filling),
    .arm              (arm_set),
    .go               (go_set),
    .comp_sel_open    (comp_sel_open),
    .slice_run_next   (slice_run_next),
    .slice_draining   (slice_draining),
    .draining_next    (draining_next)
  );

  // SLICE INPUT REGISTERS
  logic [SELECT_BITS-1:0]            comp_sel_fabric;
  logic [3:0]                        slice_wr_valid;
  logic [3:0][1:0]                   slice_wr_kind;
  logic [3:0][7:0]                   slice_wr_index;
  logic [3:0][255:0]                 slice_wr_data;
  logic [3:0][8:0]                   slice_arm_count;
  logic [3:0]                        slice_arm;
  logic [3:0]                        slice_go;
  logic [3:0][SELECT_BITS-1:0]       slice_comp_sel;
  logic [3:0]                        slice_comp_sel_stale;
  logic                              cmd_reselect;
  logic [3:0]                        slice_res_valid;
  logic [3:0]                        slice_res_last;
  logic [3:0]                        slice_res_empty;
  logic [3:0][RES_BITS-1:0]          slice_res_data;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_port
    xfb_slice_port u_port (
      .clk             (clk),
      .rst_n           (rst_fabric_n),
      .hold            (hold_slice[s]),
      .write_valid     (write_send && write_slice == 2'(s)),
      .write_kind      (write_kind),
      .write_index     (write_index),
      .write_data      (write_data),
      .count_load      (end_valid && descriptor_slice == 2'(s)),
      .count           (end_count),
      .arm_set         (arm_set[s]),
      .go_set          (go_set[s]),
      .comp_sel_load   (comp_sel_open[s]),
      .comp_sel_fabric (comp_sel_fabric),
      .reselect        (cmd_reselect),
      .wr_valid        (slice_wr_valid[s]),
      .wr_kind         (slice_wr_kind[s]),
      .wr_index        (slice_wr_index[s]),
      .wr_data         (slice_wr_data[s]),
      .arm_count       (slice_arm_count[s]),
      .arm             (slice_arm[s]),
      .go              (slice_go[s]),
      .comp_sel        (slice_comp_sel[s]),
      .comp_sel_stale  (slice_comp_sel_stale[s])
    );
  end

  // SLICES
  xfb_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .clk_en    (slice_clk_en[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .wr_valid  (slice_wr_valid[0]),
    .wr_kind   (slice_wr_kind[0]),
    .wr_index  (slice_wr_index[0]),
    .wr_data   (slice_wr_data[0]),
    .comp_sel  (slice_comp_sel[0]),
    .arm       (slice_arm[0]),
    .arm_count (slice_arm_count[0]),
    .go        (slice_go[0]),
    .hold      (hold_slice[0]),
    .res_valid (slice_res_valid[0]),
    .res_last  (slice_res_last[0]),
    .res_empty (slice_res_empty[0]),
    .res_data  (slice_res_data[0]),
    .res_tail  (slice_res_tail[0])
  );

  xfb_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .clk_en    (slice_clk_en[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .wr_valid  (slice_wr_valid[1]),
    .wr_kind   (slice_wr_kind[1]),
    .wr_index  (slice_wr_index[1]),
    .wr_data   (slice_wr_data[1]),
    .comp_sel  (slice_comp_sel[1]),
    .arm       (slice_arm[1]),
    .arm_count (slice_arm_count[1]),
    .go        (slice_go[1]),
    .hold      (hold_slice[1]),
    .res_valid (slice_res_valid[1]),
    .res_last  (slice_res_last[1]),
    .res_empty (slice_res_empty[1]),
    .res_data  (slice_res_data[1]),
    .res_tail  (slice_res_tail[1])
  );

  xfb_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .clk_en    (slice_clk_en[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .wr_valid  (slice_wr_valid[2]),
    .wr_kind   (slice_wr_kind[2]),
    .wr_index  (slice_wr_index[2]),
    .wr_data   (slice_wr_data[2]),
    .comp_sel  (slice_comp_sel[2]),
    .arm       (slice_arm[2]),
    .arm_count (slice_arm_count[2]),
    .go        (slice_go[2]),
    .hold      (hold_slice[2]),
    .res_valid (slice_res_valid[2]),
    .res_last  (slice_res_last[2]),
    .res_empty (slice_res_empty[2]),
    .res_data  (slice_res_data[2]),
    .res_tail  (slice_res_tail[2])
  );

  xfb_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .clk_en    (slice_clk_en[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .wr_valid  (slice_wr_valid[3]),
    .wr_kind   (slice_wr_kind[3]),
    .wr_index  (slice_wr_index[3]),
    .wr_data   (slice_wr_data[3]),
    .comp_sel  (slice_comp_sel[3]),
    .arm       (slice_arm[3]),
    .arm_count (slice_arm_count[3]),
    .go        (slice_go[3]),
    .hold      (hold_slice[3]),
    .res_valid (slice_res_valid[3]),
    .res_last  (slice_res_last[3]),
    .res_empty (slice_res_empty[3]),
    .res_data  (slice_res_data[3]),
    .res_tail  (slice_res_tail[3])
  );

  // SELECT PIPELINE
  logic                packer_hold;
  logic                res_valid;
  logic                res_last;
  logic                res_empty;
  logic [RES_BITS-1:0] res_data;

  xfb_select u_select (
    .clk               (clk),
    .rst_n             (rst_fabric_n),
    .scan_en           (scan_en),
    .slice_draining    (slice_draining),
    .packer_hold       (packer_hold),
    .hold_slice        (hold_slice),
    .hold_sequencer    (hold_sequencer),
    .slice_valid       (slice_res_valid),
    .slice_last        (slice_res_last),
    .slice_empty       (slice_res_empty),
    .slice_data        (slice_res_data),
    .slice_stale       (slice_comp_sel_stale),
    .reselect          (cmd_reselect),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_empty         (res_empty),
    .res_data          (res_data),
    .last_passed       (last_passed),
    .results_in_flight (results_in_flight)
  );

  // CROSSINGS
  logic                   enable_apb;
  logic                   command_toggle_apb;
  logic                   restart_apb;
  logic                   snapshot_apb;
  logic                   ovf_ack_apb;
  logic                   enable_fabric;
  logic                   command_fabric;
  logic                   apb_running_fabric;
  logic                   ovf_ack_fabric;
  logic                   command_ack_fabric;
  logic                   ovf_request_fabric;
  logic [STATUS_BITS-1:0] status_fabric;
  logic                   command_ack_apb;
  logic                   ovf_request_apb;
  logic [STATUS_BITS-1:0] status_apb;

  xfb_cdc #(
    .STATUS_BITS (STATUS_BITS)
  ) u_cdc (
    .clk              (clk),
    .rst_n            (rst_fabric_n),
    .pclk             (pclk),
    .enable_pclk      (enable_apb),
    .command_pclk     (command_toggle_apb),
    .apb_running_pclk (rst_apb_n),
    .ovf_ack_pclk     (ovf_ack_apb),
    .enable_clk       (enable_fabric),
    .command_clk      (command_fabric),
    .apb_running_clk  (apb_running_fabric),
    .ovf_ack_clk      (ovf_ack_fabric),
    .ack_clk          (command_ack_fabric),
    .ovf_request_clk  (ovf_request_fabric),
    .status_clk       (status_fabric),
    .ack_pclk         (command_ack_apb),
    .ovf_request_pclk (ovf_request_apb),
    .status_pclk      (status_apb)
  );

  // FABRIC COMMANDS AND CONFIGURATION
  logic [SELECT_BITS-1:0] comp_sel_apb;
  logic [NB*34-1:0]       base_apb;
  logic [NB*30-1:0]       size_apb;
  logic [NB*6-1:0]        stride_apb;
  logic [NB-1:0]          active_apb;
  logic [NC-1:0]          comp_en_apb;
  logic [NC*2-1:0]        comp_buf_apb;
  logic [NC*5-1:0]        comp_off_apb;

  logic [NB*34-1:0]       cfg_base;
  logic [NB*30-1:0]       cfg_size;
  logic [NB*6-1:0]        cfg_stride;
  logic [NB-1:0]          cfg_active;
  logic [NC-1:0]          cfg_comp_en;
  logic [NC*2-1:0]        cfg_comp_buf;
  logic [NC*5-1:0]        cfg_comp_off;
  logic                   cmd_start;
  logic                   cmd_restart;
  logic                   cmd_stop;
  logic                   snapshot_take;
  logic                   counters_clear;

  logic                   capturing;
  logic                   drained;
  logic                   axi_error;
  logic [NB-1:0]          stopped;
  logic                   ovf_pulse;
  logic                   tri_generated;
  logic                   tri_written;

  xfb_commands u_commands (
    .clk             (clk),
    .rst_n           (rst_fabric_n),
    .scan_en         (scan_en),
    .enable_sync     (enable_fabric),
    .command_sync    (command_fabric),
    .apb_running     (apb_running_fabric),
    .restart_pclk    (restart_apb),
    .snapshot_pclk   (snapshot_apb),
    .comp_sel_pclk   (comp_sel_apb),
    .base_pclk       (base_apb),
    .size_pclk       (size_apb),
    .stride_pclk     (stride_apb),
    .active_pclk     (active_apb),
    .comp_en_pclk    (comp_en_apb),
    .comp_buf_pclk   (comp_buf_apb),
    .comp_off_pclk   (comp_off_apb),
    .comp_sel_fabric (comp_sel_fabric),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_stride      (cfg_stride),
    .cfg_active      (cfg_active),
    .cfg_comp_en     (cfg_comp_en),
    .cfg_comp_buf    (cfg_comp_buf),
    .cfg_comp_off    (cfg_comp_off),
    .cmd_start       (cmd_start),
    .cmd_restart     (cmd_restart),
    .cmd_stop        (cmd_stop),
    .cmd_reselect    (cmd_reselect),
    .command_active  (command_active),
    .snapshot_take   (snapshot_take),
    .counters_clear  (counters_clear),
    .command_ack     (command_ack_fabric),
    .ovf_pulse       (ovf_pulse),
    .ovf_ack_sync    (ovf_ack_fabric),
    .ovf_request     (ovf_request_fabric),
    .capturing       (capturing),
    .drained         (drained),
    .axi_error       (axi_error),
    .stopped         (stopped),
    .status_fabric   (status_fabric)
  );

  // QUERY COUNTERS
  logic [63:0] generated_held;
  logic [63:0] written_held;

  xfb_query_counters u_query_counters (
    .clk            (clk),
    .rst_n          (rst_fabric_n),
    .tri_generated  (tri_generated),
    .tri_written    (tri_written),
    .clear          (counters_clear),
    .take           (snapshot_take),
    .generated_held (generated_held),
    .written_held   (written_held)
  );

  // APB REGISTERS
  xfb_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (rst_apb_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .fabric_reset     (!fabric_reset_apb_n),
    .ack_sync         (command_ack_apb),
    .generated_held   (generated_held),
    .written_held     (written_held),
    .status_sync      (status_apb),
    .ovf_request_sync (ovf_request_apb),
    .ovf_ack          (ovf_ack_apb),
    .enable_cross     (enable_apb),
    .command_cross    (command_toggle_apb),
    .restart_request  (restart_apb),
    .snapshot_request (snapshot_apb),
    .comp_sel         (comp_sel_apb),
    .base             (base_apb),
    .size             (size_apb),
    .stride           (stride_apb),
    .active           (active_apb),
    .comp_en          (comp_en_apb),
    .comp_buf         (comp_buf_apb),
    .comp_off         (comp_off_apb)
  );

  // PACKER
  xfb_packer u_packer (
    .clk           (clk),
    .rst_n         (packer_rst_n),
    .clk_en        (packer_clk_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_empty     (res_empty),
    .res_data      (res_data),
    .hold          (packer_hold),
    .cfg_base      (cfg_base),
    .cfg_size      (cfg_size),
    .cfg_stride    (cfg_stride),
    .cfg_active    (cfg_active),
    .cfg_comp_en   (cfg_comp_en),
    .cfg_comp_buf  (cfg_comp_buf),
    .cfg_comp_off  (cfg_comp_off),
    .cmd_start     (cmd_start),
    .cmd_restart   (cmd_restart),
    .cmd_stop      (cmd_stop),
    .cmd_reselect  (cmd_reselect),
    .capturing     (capturing),
    .drained       (drained),
    .busy          (packer_busy),
    .axi_error     (axi_error),
    .stopped       (stopped),
    .ovf_pulse     (ovf_pulse),
    .tri_generated (tri_generated),
    .tri_written   (tri_written),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // TOP SCAN CHAINS
  // Chains 20 to 24 are stitched after placement.
  assign scan_out[24:20] = 5'b00000;

endmodule
