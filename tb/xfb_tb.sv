`timescale 1ns/1ps

module xfb_tb;

  import xfb_pkg::*;
  import xfb_model_pkg::*;

  // CLOCKS AND RESETS

  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns with an offset that never lines up with a clk edge
  initial begin
    pclk = 0;
    #3.141;
    forever begin
      pclk = 1;
      #5;
      pclk = 0;
      #5;
    end
  end

  // PORTS

  logic         sw_valid;
  logic         sw_ready;
  logic [11:0]  sw_addr;
  logic [255:0] sw_data;
  logic         wgd_valid;
  logic         wgd_ready;
  logic [63:0]  wgd_data;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  xfb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .sw_valid    (sw_valid),
    .sw_ready    (sw_ready),
    .sw_addr     (sw_addr),
    .sw_data     (sw_data),
    .wgd_valid   (wgd_valid),
    .wgd_ready   (wgd_ready),
    .wgd_data    (wgd_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  xfb_tb_frontend u_fe (
    .clk       (clk),
    .rst_n     (rst_n),
    .sw_valid  (sw_valid),
    .sw_ready  (sw_ready),
    .sw_addr   (sw_addr),
    .sw_data   (sw_data),
    .wgd_valid (wgd_valid),
    .wgd_ready (wgd_ready),
    .wgd_data  (wgd_data)
  );

  xfb_tb_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  xfb_tb_apb u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // BENCH STATE

  localparam longint COMMAND_MARGIN = 300;   // clk cycles from a CMD or CTRL write to its effect
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_CMD = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_PARAMS = 12'h00c;
  localparam bit [11:0] REG_COMP_SEL = 12'h010;
  localparam bit [11:0] REG_GEN_LO = 12'h090;
  localparam bit [11:0] REG_GEN_HI = 12'h094;
  localparam bit [11:0] REG_WRITTEN_LO = 12'h098;
  localparam bit [11:0] REG_WRITTEN_HI = 12'h09c;

  string test_name;
  int seed;
  bit verbose;
  xfb_env env;
  xfb_generator gen;
  longint cycle;

  // APB register image
  xfb_config apb_cfg;
  bit apb_enable;
  bit aborted;
  longint unsigned snap_generated;
  longint unsigned snap_written;

  // reset tracking
  longint rst_fall_cycle;
  longint rst_rise_cycle;
  longint preset_fall_cycle;
  int edges_since_fall;
  int edges_since_rise;
  bit sw_ready_seen;
  bit wgd_ready_seen;
  real min_rst_ns;
  real min_preset_ns;
  bit  powered_up;     // a test of this run has released the resets
  longint command_bound;
  bit ready_watch;                           // readies must stay 1

  initial begin
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycle = 0;
    rst_fall_cycle = 0;
    rst_rise_cycle = -1000;
    preset_fall_cycle = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    sw_ready_seen = 0;
    wgd_ready_seen = 0;
    command_bound = 0;
    ready_watch = 0;
    apb_enable = 0;
    aborted = 0;
    snap_generated = 0;
    snap_written = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    env = new(64'(seed));
    gen = new(env, env.rng);
    apb_cfg = new();
    u_fe.env = env;
    u_fe.rng = new(64'(seed) ^ 64'h0000_0000_0000_f00d);
    u_axi.env = env;
    u_axi.rng = new(64'(seed) ^ 64'h0000_0000_0000_beef);
    u_apb.env = env;
    env.verbose = verbose;
  end

  // PORT RULES IN AND AROUND RESET

  always @(negedge rst_n)
    edges_since_fall = 0;

  always @(posedge rst_n) begin
    edges_since_rise = 0;
    sw_ready_seen = 0;
    wgd_ready_seen = 0;
  end

  always @(posedge clk) begin
    cycle++;
    env.now = cycle;
    if (!rst_n) begin
      edges_since_fall++;
      // scan shift loads the flops from their chains, so the reset acts
      // again from the edge after shift ends
      if (scan_en)
        edges_since_fall = 0;
      // outputs are judged from the fifth edge, once the fourth has acted
      if (edges_since_fall >= 5)
        check_quiet_ports("during rst_n");
    end else begin
      edges_since_rise++;
      if (edges_since_rise <= 2)
        check_quiet_ports("just after rst_n");
      if (sw_ready)
        sw_ready_seen = 1;
      if (wgd_ready)
        wgd_ready_seen = 1;
      if (edges_since_rise == 9 && !(sw_ready_seen && wgd_ready_seen))
        env.fail($sformatf("readies did not rise within 8 cycles after rst_n (sw_ready %0d, wgd_ready %0d)",
                           sw_ready_seen, wgd_ready_seen));
      if (edges_since_rise >= 9 && axi_bready !== 1'b1)
        env.fail("axi_bready is not 1 outside reset");
      if (ready_watch && edges_since_rise >= 9 && (sw_ready !== 1'b1 || wgd_ready !== 1'b1))
        env.fail($sformatf("sw_ready %b wgd_ready %b with no write or descriptor held at the ingress",
                           sw_ready, wgd_ready));
    end
    if (env.errors >= env.max_errors)
      finish_run();
  end

  function automatic void check_quiet_ports(string when);
    if (sw_ready !== 1'b0 || wgd_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
      env.fail($sformatf("%s: sw_ready %b wgd_ready %b axi_awvalid %b axi_wvalid %b axi_bready %b must all be 0",
                         when, sw_ready, wgd_ready, axi_awvalid, axi_wvalid, axi_bready));
  endfunction

  // WATCHDOG
  // Limits are about three times each test's length, so that a hang ends the run quickly

  initial begin
    real limit_ns;
    #0;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      case (test_name)
        "idle": limit_ns = 20.0e3;
        "workload": limit_ns = 60.0e3;
        "crossings", "apb", "random": limit_ns = 400.0e3;
        default: limit_ns = 200.0e3;
      endcase
    #(limit_ns);
    env.fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("STATS test=%s seed=%0d cycles=%0d results=%0d writes=%0d checkpoints=%0d candidates_max=%0d unknown_dwords=%0d discarded_writes=%0d discarded_ends=%0d apb=%0d skewed_aw_w=%0d",
             test_name, seed, cycle, env.checked_results, env.checked_writes, env.checkpoints, env.max_candidates,
             env.unknown_dwords, env.discarded_writes, env.discarded_ends, u_apb.accesses, u_axi.skewed_presentations);
    if (env.latency_samples > 0)
      $display("FIGURE end_to_beat_cycles %0d", env.latency_max);
    if (env.beat_bound_violations > 0)
      env.fail($sformatf("model: %0d workgroups exceeded the beat count bound", env.beat_bound_violations));
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", env.errors);
    $finish;
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // HELPERS: CLOCKS

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclocks(int n);
    repeat (n) @(posedge pclk);
  endtask

  // Fabric inputs change 0.2 ns after a clk edge, never on a pclk edge
  task automatic after_clk_edge();
    @(posedge clk);
    #0.2;
  endtask

  // HELPERS: RESETS

  // A CTRL change may wait when the fabric was in reset at some point of the write
  function automatic bit fabric_reset_near(longint from);
    return !rst_n || rst_fall_cycle >= from - 2 || rst_rise_cycle + 60 >= from;
  endfunction

  task automatic assert_fabric_reset();
    rst_n = 0;
    rst_fall_cycle = cycle;
    env.fabric_reset(cycle);
    aborted = 1;
    u_axi.error_seen = 0;
  endtask

  task automatic release_fabric_reset();
    rst_n = 1;
    rst_rise_cycle = cycle;
  endtask

  task automatic do_pulse_fabric_reset(real length_ns);
    after_clk_edge();
    assert_fabric_reset();
    #(length_ns);
    release_fabric_reset();
  endtask

  task automatic assert_apb_reset();
    presetn = 0;
    preset_fall_cycle = cycle;
    env.make_pending_optional(cycle);
    apb_cfg.set_default();
    apb_enable = 0;
    aborted = 0;
    snap_generated = 0;
    snap_written = 0;
  endtask

  task automatic do_pulse_apb_reset(real length_ns);
    @(posedge pclk);
    #(1.0 + real'(env.rng.range(0, 7000)) / 1000.0);
    assert_apb_reset();
    #(length_ns);
    presetn = 1;
  endtask

  // Both resets from time 0 at the given lengths
  task automatic do_power_up(real rst_ns, real preset_ns);
    powered_up = 1;
    rst_fall_cycle = 0;
    aborted = 0;
    fork
      begin
        #(preset_ns);
        presetn = 1;
      end
      begin
        #(rst_ns);
        @(posedge clk);
        #0.2;
        release_fabric_reset();
      end
    join
    pclocks(6);
    do_clear_aborted();
  endtask

  // HELPERS: APB

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    bit error;
    int waits;
    u_apb.transfer(0, addr, 0, value, error, waits);
    if (error)
      env.fail($sformatf("APB read of 0x%03h gave PSLVERR", addr));
    if (waits != 0)
      env.fail($sformatf("APB read of 0x%03h took %0d wait states", addr, waits));
  endtask

  function automatic bit [31:0] expected_read(bit [11:0] addr);
    bit [11:0] a = {addr[11:2], 2'b00};
    case (a)
      REG_CTRL: return {31'b0, apb_enable};
      REG_CMD: return 0;
      REG_PARAMS: return 32'(CAPTURE_DWORDS);
      REG_GEN_LO: return snap_generated[31:0];
      REG_GEN_HI: return snap_generated[63:32];
      REG_WRITTEN_LO: return snap_written[31:0];
      REG_WRITTEN_HI: return snap_written[63:32];
      default: return apb_cfg.read_reg(a);
    endcase
  endfunction

  task automatic reg_check(bit [11:0] addr);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected_read(addr))
      env.fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h", addr, value, expected_read(addr)));
  endtask

  // Configuration registers; PSLVERR and no change while ENABLE is 1
  task automatic config_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int waits;
    u_apb.transfer(1, addr, data, rdata, error, waits);
    if (waits != 0)
      env.fail($sformatf("APB write of 0x%03h took %0d wait states", addr, waits));
    if (error !== apb_enable)
      env.fail($sformatf("APB write of 0x%03h with ENABLE %0d: PSLVERR %0d", addr, apb_enable, error));
    if (!apb_enable)
      apb_cfg.write_reg(addr, data);
  endtask

  task automatic do_program_config(xfb_config cfg);
    if (cfg.comp_sel != apb_cfg.comp_sel)
      config_write(REG_COMP_SEL, 32'(cfg.comp_sel));
    for (int b = 0; b < NB; b++) begin
      bit [11:0] a = 12'h020 + 12'(16 * b);
      if (cfg.base[b][31:6] != apb_cfg.base[b][31:6])
        config_write(a, cfg.read_reg(a));
      if (cfg.base[b][39:32] != apb_cfg.base[b][39:32])
        config_write(a + 4, cfg.read_reg(a + 4));
      if (cfg.size[b] != apb_cfg.size[b])
        config_write(a + 8, cfg.read_reg(a + 8));
      if (cfg.active[b] != apb_cfg.active[b] || cfg.stride[b] != apb_cfg.stride[b])
        config_write(a + 12, cfg.read_reg(a + 12));
    end
    for (int c = 0; c < NC; c++)
      if (cfg.comp_en[c] != apb_cfg.comp_en[c] || cfg.comp_buf[c] != apb_cfg.comp_buf[c] ||
          cfg.comp_off[c] != apb_cfg.comp_off[c])
        config_write(12'h060 + 12'(4 * c), cfg.read_reg(12'h060 + 12'(4 * c)));
  endtask

  // CTRL.ENABLE; a change waits only while the fabric is in reset
  task automatic do_set_enable(bit value, bit wait_status = 1);
    bit [31:0] rdata;
    bit error;
    int waits;
    longint t0 = cycle;
    longint t1;
    bit changed = value != apb_enable;
    bit [31:0] data = env.rng.next32();
    data[0] = value;
    u_apb.transfer(1, REG_CTRL, data, rdata, error, waits);
    t1 = cycle;
    if (error)
      env.fail("CTRL write gave PSLVERR");
    if (waits != 0 && !(changed && fabric_reset_near(t0)))
      env.fail($sformatf("CTRL write (change %0d) took %0d wait states outside a fabric reset", changed, waits));
    if (changed && !rst_n && rst_fall_cycle + 60 < t0)
      env.fail("CTRL change completed without waiting while the fabric was in reset");
    if (changed) begin
      apb_enable = value;
      if (rst_n) begin
        env.add_command(value ? CMD_START : CMD_STOP, value ? apb_cfg : null, t0, t1 + COMMAND_MARGIN,
                        rst_rise_cycle + 60 >= t0);
        if (t1 + COMMAND_MARGIN > command_bound)
          command_bound = t1 + COMMAND_MARGIN;
        if (value)
          u_axi.error_seen = 0;
      end
      if (wait_status && rst_n)
        do_wait_capturing(value);
    end
  endtask

  task automatic do_wait_capturing(bit value);
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] != value && polls < 20);
    if (status[0] != value)
      env.fail($sformatf("STATUS.CAPTURING stayed %0d after CTRL.ENABLE was written %0d", status[0], value));
  endtask

  task automatic command_write(bit [31:0] data, output int waits);
    bit [31:0] rdata;
    bit error;
    u_apb.transfer(1, REG_CMD, data, rdata, error, waits);
    if (error)
      env.fail("CMD write gave PSLVERR");
    if (data[1:0] == 0 && waits != 0)
      env.fail($sformatf("CMD write without a command took %0d wait states", waits));
  endtask

  task automatic do_restart(bit optional = 0);
    longint t0 = cycle;
    int waits;
    bit [31:0] data = env.rng.next32();
    data[1:0] = 2'b01;
    command_write(data, waits);
    if (rst_n && rst_rise_cycle + 60 < t0) begin
      env.add_command(CMD_RESTART, null, t0, cycle + COMMAND_MARGIN, optional);
      if (cycle + COMMAND_MARGIN > command_bound)
        command_bound = cycle + COMMAND_MARGIN;
    end
  endtask

  // Snapshot and read back; returns 0 when a reset cut it short
  task automatic do_snapshot(output bit done);
    longint t0 = cycle;
    longint t_busy;
    longint fall_before = rst_fall_cycle;
    longint preset_before = preset_fall_cycle;
    bit [31:0] status;
    bit [31:0] lo;
    bit [31:0] hi;
    int waits;
    int polls = 0;
    command_write(32'h2, waits);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[5] && polls < 100);
    t_busy = cycle;
    if (status[5])
      env.fail("STATUS.BUSY stuck after a snapshot");
    reg_read(REG_GEN_LO, lo);
    reg_read(REG_GEN_HI, hi);
    snap_generated = {hi, lo};
    reg_read(REG_WRITTEN_LO, lo);
    reg_read(REG_WRITTEN_HI, hi);
    snap_written = {hi, lo};
    done = rst_fall_cycle == fall_before && preset_fall_cycle == preset_before && rst_n && presetn &&
           rst_rise_cycle + 60 < t0;
    if (done)
      env.add_snapshot(snap_generated, snap_written, t0, t_busy);
  endtask

  task automatic do_clear_aborted();
    bit [31:0] rdata;
    bit error;
    int waits;
    u_apb.transfer(1, REG_STATUS, 32'h10, rdata, error, waits);
    if (error || waits != 0)
      env.fail("STATUS write took wait states or gave PSLVERR");
    aborted = 0;
  endtask

  // HELPERS: QUIET POINTS

  task automatic do_wait_quiet(int limit = 100000);
    int waited = 0;
    while (!u_fe.idle() || cycle < env.drain_estimate || cycle < command_bound || !u_axi.quiet(64)) begin
      @(posedge clk);
      waited++;
      // a slow L2 only stretches the wait; the limit is for a port that stops moving
      if (u_axi.last_activity + 1 >= u_axi.cycle)
        waited = 0;
      if (waited > limit) begin
        env.fail($sformatf("no quiet point after %0d cycles: front end idle %0d, AXI quiet %0d, drain estimate %0d",
                           limit, u_fe.idle(), u_axi.quiet(64), env.drain_estimate));
        finish_run();
      end
    end
  endtask

  task automatic do_checkpoint(bit status = 1);
    note("checkpoint");
    do_wait_quiet();
    if (!u_axi.balanced())
      env.fail($sformatf("AXI counts differ: AW %0d, W %0d, B %0d", u_axi.aw_count, u_axi.w_count, u_axi.b_count));
    void'(env.checkpoint());
    if (status)
      do_check_status();
  endtask

  task automatic do_check_status();
    bit [31:0] status;
    bit agreed_stopped;
    bit agreed_capturing;
    bit [3:0] stopped = env.expected_stopped(agreed_stopped);
    bit capturing = env.expected_capturing(agreed_capturing);
    reg_read(REG_STATUS, status);
    if ((status & ~32'h0000_0f3f) != 0)
      env.fail($sformatf("STATUS 0x%08h has reserved bits set", status));
    if (agreed_capturing && status[0] != capturing)
      env.fail($sformatf("STATUS.CAPTURING %0d, expected %0d", status[0], capturing));
    if (!status[1])
      env.fail("STATUS.DRAINED 0 at a quiet point");
    if (status[2] != u_axi.error_seen)
      env.fail($sformatf("STATUS.AXI_ERROR %0d, expected %0d", status[2], u_axi.error_seen));
    if (status[3])
      env.fail("STATUS.FABRIC_RESET 1 outside reset");
    if (status[4] != aborted)
      env.fail($sformatf("STATUS.ABORTED %0d, expected %0d", status[4], aborted));
    if (status[5])
      env.fail("STATUS.BUSY 1 with no snapshot in flight");
    if (agreed_stopped && status[11:8] != stopped)
      env.fail($sformatf("STATUS.STOPPED %04b, expected %04b", status[11:8], stopped));
  endtask

  // HELPERS: WORKGROUPS

  function automatic int next_slice();
    return u_fe.next_fe % NS;
  endfunction

  function automatic int send_workgroup(int count);
    xfb_wg_spec spec = gen.make(next_slice(), count);
    return u_fe.push_workgroup(spec);
  endfunction

  // Buffer b lives in its own 8 GB zone of the address space, so a write names its buffer.
  // Buffer 0 may also use the lowest zone.
  function automatic bit [39:0] buffer_base(int b);
    bit [39:0] base;
    base[39:32] = 8'((b + 1) * 32 + env.rng.range(0, 29));
    base[31:0] = env.rng.next32();
    base[5:0] = 0;
    return base;
  endfunction

  function automatic xfb_config random_config(int buffers, int min_stride, int max_stride, int size_bytes);
    xfb_config cfg = new();
    int active_list [$];
    for (int b = 0; b < NB; b++) begin
      cfg.base[b] = buffer_base(b);
      cfg.size[b] = 32'(size_bytes);
      cfg.stride[b] = 6'(env.rng.range(min_stride, max_stride));
      cfg.active[b] = b < buffers;
      if (cfg.active[b])
        active_list.push_back(b);
    end
    for (int k = 0; k < CD; k++)
      cfg.comp_sel[3*k +: 3] = 3'(env.rng.range(0, 7));
    for (int c = 0; c < NC; c++) begin
      int b = active_list.size() > 0 ? active_list[env.rng.range(0, active_list.size() - 1)] : 0;
      cfg.comp_en[c] = env.rng.chance(85);
      cfg.comp_buf[c] = 2'(b);
      // now and then an offset at or past the stride, which is never written
      if (env.rng.chance(15))
        cfg.comp_off[c] = 5'(env.rng.range(0, 31));
      else
        cfg.comp_off[c] = 5'(env.rng.range(0, int'(cfg.stride[b]) - 1));
    end
    make_unambiguous(cfg);
    return cfg;
  endfunction

  // Every buffer with an enabled component has one that lands inside its stride
  function automatic void make_unambiguous(xfb_config cfg);
    for (int b = 0; b < NB; b++) begin
      int landed = 0;
      int first = -1;
      for (int c = 0; c < NC; c++)
        if (cfg.comp_en[c] && cfg.comp_buf[c] == 2'(b)) begin
          if (first < 0)
            first = c;
          if (cfg.stride_valid(b) && int'(cfg.comp_off[c]) < int'(cfg.stride[b]))
            landed++;
        end
      if (first >= 0 && landed == 0)
        cfg.comp_off[first] = 0;
    end
  endfunction

  // One buffer, stride 5: three dwords of each vertex and both primitive dwords
  function automatic xfb_config workload_config();
    xfb_config cfg = new();
    cfg.base[0] = buffer_base(0);
    cfg.size[0] = 32'h0400_0000;
    cfg.stride[0] = 5;
    cfg.active[0] = 1;
    for (int c = 0; c < 3; c++) begin
      cfg.comp_en[c] = 1;
      cfg.comp_off[c] = 5'(c);
    end
    cfg.comp_en[CD] = 1;
    cfg.comp_off[CD] = 3;
    cfg.comp_en[CD + 1] = 1;
    cfg.comp_off[CD + 1] = 4;
    return cfg;
  endfunction

  task automatic do_start_capture(xfb_config cfg);
    if (apb_enable)
      do_set_enable(0);
    do_program_config(cfg);
    do_set_enable(1);
  endtask

  // Rebuild capture after a fabric reset left ENABLE at 1 with capture off
  task automatic do_recapture();
    if (apb_enable)
      do_set_enable(0);
    do_set_enable(1);
  endtask

  // HELPER SERVER
  // The helpers above run in one process and the tests reach them through the short tasks
  // below, so that their code is compiled once rather than at every call site.

  localparam int OP_POWER_UP = 0;
  localparam int OP_FABRIC_RESET = 1;
  localparam int OP_APB_RESET = 2;
  localparam int OP_SET_ENABLE = 3;
  localparam int OP_WAIT_CAPTURING = 4;
  localparam int OP_RESTART = 5;
  localparam int OP_SNAPSHOT = 6;
  localparam int OP_CLEAR_ABORTED = 7;
  localparam int OP_WAIT_QUIET = 8;
  localparam int OP_CHECKPOINT = 9;
  localparam int OP_CHECK_STATUS = 10;
  localparam int OP_PROGRAM_CONFIG = 11;
  localparam int OP_START_CAPTURE = 12;
  localparam int OP_RECAPTURE = 13;

  int op_code;
  int op_arg;
  int op_arg2;
  real op_time;
  real op_time2;
  xfb_config op_config;
  bit op_result;
  int op_requested;
  int op_completed;
  bit op_busy;

  initial begin
    op_code = 0;
    op_arg = 0;
    op_arg2 = 0;
    op_time = 0.0;
    op_time2 = 0.0;
    op_config = null;
    op_result = 0;
    op_requested = 0;
    op_completed = 0;
    op_busy = 0;
    forever begin
      wait (op_requested != op_completed);
      case (op_code)
        OP_POWER_UP: do_power_up(op_time, op_time2);
        OP_FABRIC_RESET: do_pulse_fabric_reset(op_time);
        OP_APB_RESET: do_pulse_apb_reset(op_time);
        OP_SET_ENABLE: do_set_enable(op_arg[0], op_arg2[0]);
        OP_WAIT_CAPTURING: do_wait_capturing(op_arg[0]);
        OP_RESTART: do_restart(op_arg[0]);
        OP_SNAPSHOT: do_snapshot(op_result);
        OP_CLEAR_ABORTED: do_clear_aborted();
        OP_WAIT_QUIET: do_wait_quiet(op_arg);
        OP_CHECKPOINT: do_checkpoint(op_arg[0]);
        OP_CHECK_STATUS: do_check_status();
        OP_PROGRAM_CONFIG: do_program_config(op_config);
        OP_START_CAPTURE: do_start_capture(op_config);
        default: do_recapture();
      endcase
      op_completed++;
    end
  end

  task automatic call(int code, int arg = 0, int arg2 = 0, real time1 = 0.0, real time2 = 0.0,
                      xfb_config cfg = null);
    int ticket;
    wait (!op_busy);
    op_busy = 1;
    op_code = code;
    op_arg = arg;
    op_arg2 = arg2;
    op_time = time1;
    op_time2 = time2;
    op_config = cfg;
    op_requested++;
    ticket = op_requested;
    wait (op_completed == ticket);
    op_busy = 0;
  endtask

  task automatic power_up(real rst_ns, real preset_ns);
    call(OP_POWER_UP, 0, 0, rst_ns, preset_ns);
  endtask

  // A test that follows another in one run starts from both resets
  task automatic fresh_start();
    if (!powered_up) begin
      power_up(60.0, 50.0);
    end else begin
      set_ready(u_axi.READY_ALWAYS);
      wait_quiet();
      pulse_apb_reset(min_preset_ns);
      pulse_fabric_reset(min_rst_ns);
      pclocks(6);
      clear_aborted();
    end
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    call(OP_FABRIC_RESET, 0, 0, length_ns);
  endtask

  task automatic pulse_apb_reset(real length_ns);
    call(OP_APB_RESET, 0, 0, length_ns);
  endtask

  task automatic set_enable(bit value, bit wait_status = 1);
    call(OP_SET_ENABLE, int'(value), int'(wait_status));
  endtask

  task automatic restart(bit optional = 0);
    call(OP_RESTART, int'(optional));
  endtask

  task automatic snapshot(output bit done);
    call(OP_SNAPSHOT);
    done = op_result;
  endtask

  task automatic clear_aborted();
    call(OP_CLEAR_ABORTED);
  endtask

  task automatic wait_quiet(int limit = 100000);
    call(OP_WAIT_QUIET, limit);
  endtask

  task automatic checkpoint(bit status = 1);
    call(OP_CHECKPOINT, int'(status));
  endtask

  task automatic check_status();
    call(OP_CHECK_STATUS);
  endtask

  task automatic program_config(xfb_config cfg);
    call(OP_PROGRAM_CONFIG, 0, 0, 0.0, 0.0, cfg);
  endtask

  task automatic start_capture(xfb_config cfg);
    call(OP_START_CAPTURE, 0, 0, 0.0, 0.0, cfg);
  endtask

  task automatic recapture();
    call(OP_RECAPTURE);
  endtask

  // TEST HELPERS

  // Remove the writes of one row so that the workgroup reads it stale
  function automatic void drop_row(xfb_wg_spec spec, int kind, int index);
    bit [11:0] addr [$];
    bit [255:0] data [$];
    foreach (spec.write_addr[i])
      if (!(spec.write_addr[i][9:8] == 2'(kind) && spec.write_addr[i][7:0] == 8'(index))) begin
        addr.push_back(spec.write_addr[i]);
        data.push_back(spec.write_data[i]);
      end
    spec.write_addr = addr;
    spec.write_data = data;
  endfunction

  function automatic void set_triplet(xfb_wg_spec spec, int index, bit [23:0] triplet);
    drop_row(spec, 2, index);
    spec.add_write(2, index, {232'(env.rng.next256()), triplet});
  endfunction

  task automatic wait_front_end(int limit = 200000);
    int waited = 0;
    while (!u_fe.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail("front end made no progress");
        finish_run();
      end
    end
  endtask

  task automatic wait_writes_of(int fe, int at_least);
    int waited = 0;
    while (u_fe.writes_accepted[fe] < at_least) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        env.fail($sformatf("writes of workgroup %0d not accepted", fe));
        finish_run();
      end
    end
  endtask

  task automatic wait_end_of(int fe);
    int waited = 0;
    while (!u_fe.end_accepted.exists(fe) || u_fe.end_accepted[fe] < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        env.fail($sformatf("end of workgroup %0d not accepted", fe));
        finish_run();
      end
    end
  endtask

  task automatic set_ready(int mode, int percent = 100);
    u_axi.ready_mode = mode;
    u_axi.ready_percent = percent;
  endtask

  // WORKLOAD: four full slices per round, then their four ends

  task automatic test_workload();
    xfb_config cfg = workload_config();
    int rounds = 5;
    int fe [NS];
    xfb_wg_spec specs [NS];
    longint worst = 0;
    bit done;
    power_up(60.0, 50.0);
    start_capture(cfg);
    gen.vertices = 12;
    gen.conflicts = CONFLICT_NONE;
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < NS; s++) begin
        specs[s] = gen.make(next_slice(), 256);
        fe[s] = u_fe.push_begin(specs[s]);
      end
      u_fe.push_barrier(fe[0], fe[NS-1]);
      for (int s = 0; s < NS; s++)
        u_fe.push_end(fe[s], specs[s]);
    end
    checkpoint();

    for (int r = 0; r < rounds; r++) begin
      longint first = -1;
      longint last = -1;
      int triangles = 0;
      longint per_ktri;
      foreach (env.wgs[i])
        if (env.wgs[i].fe_number / NS == r) begin
          if (first < 0 || env.wgs[i].first_write < first)
            first = env.wgs[i].first_write;
          if (env.wgs[i].last_write > last)
            last = env.wgs[i].last_write;
          triangles += env.wgs[i].count;
        end
      if (first < 0 || triangles == 0) begin
        env.fail($sformatf("workload round %0d wrote nothing", r));
        continue;
      end
      per_ktri = ((last - first + 1) * 1000 + longint'(triangles) - 1) / longint'(triangles);
      // one cycle per triangle, no idle cycle at a hand-over, and the closing partial beat
      if (last - first + 1 > longint'(triangles) + 1)
        env.fail($sformatf("workload round %0d took %0d cycles for %0d triangles", r, last - first + 1, triangles));
      $display("workload round %0d: %0d triangles, W beats from cycle %0d to %0d, %0d cycles per 1000 triangles",
               r, triangles, first, last, per_ktri);
      if (per_ktri > worst)
        worst = per_ktri;
    end
    $display("FIGURE cycles_per_ktri %0d", worst);

    snapshot(done);
    checkpoint();
    if (snap_generated != longint'(rounds * NS * 256) || snap_written != longint'(rounds * NS * 256))
      env.fail($sformatf("workload counters: generated %0d written %0d", snap_generated, snap_written));
  endtask

  // IDLE: clocks running, capture on, no workgroups

  task automatic test_idle();
    power_up(60.0, 50.0);
    start_capture(workload_config());
    clocks(3000);
    checkpoint();
  endtask

  // LATENCY: end descriptor to first W beat, small strides and one to four buffers

  task automatic test_latency();
    int strides [3] = '{1, 2, 4};
    int counts [10] = '{0, 1, 1, 2, 0, 1, 3, 7, 16, 1};
    power_up(60.0, 50.0);
    gen.vertices = 16;
    // Each workgroup starts from a quiet point, so its begin finds its slice free and the
    // ingress never holds a write or a descriptor. Neither ready may fall.
    ready_watch = 1;
    foreach (strides[i])
      for (int buffers = 1; buffers <= NB; buffers++) begin
        xfb_config cfg = new();
        for (int b = 0; b < buffers; b++) begin
          cfg.base[b] = buffer_base(b);
          cfg.size[b] = 32'h0010_0000;
          cfg.stride[b] = 6'(strides[i]);
          cfg.active[b] = 1;
        end
        for (int k = 0; k < CD; k++)
          cfg.comp_sel[3*k +: 3] = 3'(env.rng.range(0, 7));
        for (int c = 0; c < NC; c++) begin
          cfg.comp_en[c] = 1;
          cfg.comp_buf[c] = 2'(c % buffers);
          cfg.comp_off[c] = 5'(env.rng.range(0, strides[i] - 1));
        end
        start_capture(cfg);
        gen.conflicts = buffers == NB ? CONFLICT_RANDOM : CONFLICT_NONE;
        foreach (counts[j]) begin
          xfb_wg_spec spec = gen.make(next_slice(), counts[j]);
          int fe = u_fe.push_begin(spec);
          wait_front_end();
          clocks(20 + env.rng.range(0, 40));
          u_fe.push_end(fe, spec);
          wait_quiet();
        end
        // first triangle with no, one and two bank conflicts, its index row written last;
        // the end follows either after a pause or straight after that write
        for (int conflicts = 0; conflicts < 6; conflicts++) begin
          xfb_wg_spec spec = gen.make(next_slice(), 1 + (conflicts % 3) * 3);
          set_triplet(spec, 0, gen.conflict_triangle(conflicts % 3, gen.vertices));
          if (conflicts < 3) begin
            int fe = u_fe.push_begin(spec);
            wait_front_end();
            clocks(20 + env.rng.range(0, 40));
            u_fe.push_end(fe, spec);
          end else
            void'(u_fe.push_workgroup(spec));
          wait_quiet();
        end
        checkpoint();
      end
    ready_watch = 0;
    if (env.latency_samples == 0)
      env.fail("no workgroup met the conditions of the end-to-first-beat bound");
  endtask

  // CONFLICTS: bank conflicts at every workgroup boundary, stale index rows, held begins

  task automatic test_conflicts();
    xfb_config cfg = random_config(2, 3, 7, 32'h0040_0000);
    xfb_wg_spec specs [NS];
    int fe [NS];
    int sizes [8] = '{1, 2, 3, 5, 8, 40, 255, 256};
    power_up(60.0, 50.0);
    start_capture(cfg);
    gen.vertices = 40;
    gen.conflicts = CONFLICT_EDGES;
    gen.edge_triangles = 4;

    // boundaries under hold
    set_ready(u_axi.READY_RANDOM, 80);
    for (int i = 0; i < 16; i++)
      void'(send_workgroup(sizes[env.rng.range(0, 7)]));
    checkpoint();
    set_ready(u_axi.READY_ALWAYS);

    // row 255 written with a worst-case triplet on every slice
    for (int s = 0; s < NS; s++) begin
      specs[s] = gen.make(next_slice(), 256);
      set_triplet(specs[s], 255, gen.worst_triangle(gen.vertices));
      set_triplet(specs[s], 0, gen.worst_triangle(gen.vertices));
      void'(u_fe.push_workgroup(specs[s]));
    end
    checkpoint();

    // the same rows read stale, and rows rewritten from clean to conflicting
    gen.conflicts = CONFLICT_NONE;
    for (int s = 0; s < NS; s++) begin
      specs[s] = gen.make(next_slice(), s == 1 ? 255 : 256);
      drop_row(specs[s], 2, 255);
      drop_row(specs[s], 1, 255);
      for (int t = 250; t < 255; t++)
        specs[s].add_write(2, t, {232'(0), gen.worst_triangle(gen.vertices)});
      void'(u_fe.push_workgroup(specs[s]));
    end
    checkpoint();

    // four long conflict-bound drains; begin n+4 while slice n drains, ends while all four are busy
    gen.conflicts = CONFLICT_ALL;
    for (int s = 0; s < NS; s++) begin
      specs[s] = gen.make(next_slice(), 256);
      fe[s] = u_fe.push_begin(specs[s]);
    end
    u_fe.push_barrier(fe[0], fe[NS-1]);
    for (int s = 0; s < NS; s++)
      u_fe.push_end(fe[s], specs[s]);
    gen.conflicts = CONFLICT_EDGES;
    for (int i = 0; i < 6; i++)
      void'(send_workgroup(sizes[env.rng.range(0, 7)]));
    checkpoint();

    // zero-triangle workgroups between conflicting ones
    for (int i = 0; i < 8; i++)
      void'(send_workgroup(i % 2 == 0 ? 0 : sizes[env.rng.range(0, 5)]));
    checkpoint();
  endtask

  // MULTIBUF: one to four buffers, strides 1 to 32, overlapping components

  task automatic test_multibuf();
    power_up(60.0, 50.0);
    set_ready(u_axi.READY_RANDOM, 90);
    gen.conflicts = CONFLICT_RANDOM;
    for (int k = 0; k < 10; k++) begin
      xfb_config cfg = random_config(1 + k % NB, k < 5 ? 1 : 6, k < 5 ? 8 : 32, 32'h0010_0000);
      if (k == 7) begin
        // active with an invalid stride, and an inactive buffer with components mapped
        cfg.active[3] = 1;
        cfg.stride[3] = 6'(k % 2 == 0 ? 0 : 40);
        cfg.comp_en[NC - 1] = 1;
        cfg.comp_buf[NC - 1] = 3;
      end
      if (k == 8) begin
        // stride 32 with one component: most beats have no strobe and must not be issued
        for (int c = 0; c < NC; c++)
          cfg.comp_en[c] = c == 2;
        cfg.comp_buf[2] = 0;
        cfg.comp_off[2] = 5'(env.rng.range(0, 31));
        cfg.stride[0] = 32;
      end
      start_capture(cfg);
      gen.vertices = env.rng.range(4, 64);
      for (int i = 0; i < 5; i++)
        void'(send_workgroup(env.rng.range(0, 60)));
      checkpoint();
    end
    set_ready(u_axi.READY_ALWAYS);
  endtask

  // AXI: ready patterns, back-pressure, response delays and errors

  task automatic test_axi();
    xfb_config cfg = random_config(3, 5, 5, 32'h0010_0000);
    int modes [7];
    int percent [7] = '{50, 100, 100, 100, 100, 100, 20};
    bit [31:0] status;
    modes = '{u_axi.READY_RANDOM, u_axi.READY_ALTERNATE, u_axi.READY_TOGETHER, u_axi.READY_BURSTS,
              u_axi.READY_AW_STALL, u_axi.READY_W_STALL, u_axi.READY_RANDOM};
    cfg.stride[1] = 16;
    cfg.stride[2] = 32;
    make_unambiguous(cfg);
    power_up(60.0, 50.0);
    start_capture(cfg);
    gen.conflicts = CONFLICT_RANDOM;
    gen.vertices = 24;

    foreach (modes[m]) begin
      set_ready(modes[m], percent[m]);
      u_axi.b_delay_min = 0;
      u_axi.b_delay_max = env.rng.range(0, 40);
      for (int i = 0; i < 4; i++)
        void'(send_workgroup(env.rng.range(5, 40)));
      checkpoint();
    end
    set_ready(u_axi.READY_ALWAYS);

    // responses held back: DRAINED stays 0
    note("responses held");
    u_axi.b_hold = 1;
    void'(send_workgroup(10));
    wait_front_end();
    while (cycle < env.drain_estimate || u_axi.cycle - u_axi.last_activity < 100)
      @(posedge clk);
    if (u_axi.b_due.size() == 0)
      env.fail("no response was outstanding for the DRAINED check");
    pclocks(5);
    reg_read(REG_STATUS, status);
    if (status[1])
      env.fail("STATUS.DRAINED 1 while write responses are outstanding");
    u_axi.b_hold = 0;
    checkpoint();

    // error responses set AXI_ERROR, start clears it
    note("error responses");
    u_axi.error_percent = 30;
    for (int i = 0; i < 3; i++)
      void'(send_workgroup(env.rng.range(5, 30)));
    checkpoint();
    if (!u_axi.error_seen)
      env.fail("no error response was given");
    u_axi.error_percent = 0;
    set_enable(0);
    set_enable(1);
    void'(send_workgroup(4));
    checkpoint();

    // long back-pressure on both channels
    note("long back-pressure");
    set_ready(u_axi.READY_NEVER);
    void'(send_workgroup(256));
    void'(send_workgroup(256));
    wait_front_end();
    clocks(3000);
    set_ready(u_axi.READY_ALWAYS);
    checkpoint();

    // long bursts closed, short windows open
    note("long bursts");
    u_axi.burst_closed = 400;
    u_axi.burst_open = 20;
    set_ready(u_axi.READY_BURSTS);
    for (int i = 0; i < 3; i++)
      void'(send_workgroup(env.rng.range(10, 40)));
    checkpoint();
    set_ready(u_axi.READY_ALWAYS);
  endtask

  // OVERFLOW: per-buffer stops, near-simultaneous stops, restart, commands mid-drain

  task automatic test_overflow();
    xfb_config cfg = new();
    int strides [NB] = '{3, 5, 8, 2};
    bit done;
    power_up(60.0, 50.0);
    gen.conflicts = CONFLICT_RANDOM;
    gen.vertices = 20;

    // each buffer on its own size
    for (int b = 0; b < NB; b++) begin
      cfg.base[b] = buffer_base(b);
      cfg.stride[b] = 6'(strides[b]);
      cfg.active[b] = 1;
    end
    cfg.size[0] = 32'(12 * 3 * 10);
    cfg.size[1] = 32'(12 * 5 * 37 + 8);
    cfg.size[2] = 32'h0010_0000;
    cfg.size[3] = 0;
    for (int c = 0; c < NC; c++) begin
      cfg.comp_en[c] = 1;
      cfg.comp_buf[c] = 2'(c % NB);
      cfg.comp_off[c] = 5'(env.rng.range(0, strides[c % NB] - 1));
    end
    start_capture(cfg);
    void'(send_workgroup(30));
    void'(send_workgroup(30));
    void'(send_workgroup(40));
    checkpoint();
    snapshot(done);
    checkpoint();

    // three buffers stop on one triangle and the fourth on the next, within 10 ns
    set_enable(0);
    cfg.size[0] = 32'(12 * 3 * 20);
    cfg.size[1] = 32'(12 * 5 * 20 + 4);
    cfg.size[2] = 32'(12 * 8 * 20 + 92);
    cfg.size[3] = 32'(12 * 2 * 21);
    program_config(cfg);
    set_enable(1);
    void'(send_workgroup(40));
    checkpoint();
    snapshot(done);
    checkpoint();

    // restart clears STOPPED and starts from the base again
    restart();
    void'(send_workgroup(12));
    checkpoint();

    // restart in mid-workgroup, with the drain slowed by the L2
    set_enable(0);
    cfg.size[0] = 32'h0008_0000;
    cfg.size[1] = 32'h0008_0000;
    cfg.size[2] = 32'h0000_4000;
    cfg.size[3] = 32'h0008_0000;
    program_config(cfg);
    set_enable(1);
    for (int i = 0; i < 4; i++) begin
      int fe;
      set_ready(i % 2 == 0 ? u_axi.READY_TOGETHER : u_axi.READY_RANDOM, 40);
      fe = send_workgroup(256);
      wait_end_of(fe);
      clocks(env.rng.range(20, 600));
      restart();
      void'(send_workgroup(env.rng.range(1, 50)));
      checkpoint();
    end

    // restart and stop in mid-workgroup with only buffers 0 and 2 active, then 1 and 2
    set_ready(u_axi.READY_ALWAYS);
    for (int pair = 0; pair < 2; pair++) begin
      xfb_config two = new();
      int fe;
      for (int b = 0; b < NB; b++) begin
        two.base[b] = buffer_base(b);
        two.size[b] = 32'h0008_0000;
        two.stride[b] = 6'(b == 2 ? 5 : 3);
        two.active[b] = b == pair || b == 2;
      end
      for (int c = 0; c < NC; c++) begin
        int b = c % 2 == 0 ? pair : 2;
        two.comp_en[c] = 1;
        two.comp_buf[c] = 2'(b);
        two.comp_off[c] = 5'(env.rng.range(0, int'(two.stride[b]) - 1));
      end
      start_capture(two);
      fe = send_workgroup(256);
      wait_end_of(fe);
      clocks(env.rng.range(20, 200));
      restart();
      checkpoint();
      fe = send_workgroup(256);
      wait_end_of(fe);
      clocks(env.rng.range(20, 200));
      set_enable(0, 0);
      checkpoint();
    end
    program_config(cfg);
    set_enable(1);

    // two restarts written back to back act once or twice
    fork
      begin
        int fe = send_workgroup(200);
        wait_end_of(fe);
      end
    join
    clocks(100);
    restart();
    restart(1);
    checkpoint();

    // stop and start in mid-drain with an unchanged configuration
    begin
      int fe = send_workgroup(256);
      wait_end_of(fe);
      clocks(env.rng.range(50, 300));
      set_enable(0, 0);
      clocks(env.rng.range(50, 300));
      set_enable(1, 0);
      checkpoint();
    end

    // restart while capture is off does nothing
    set_enable(0);
    restart();
    void'(send_workgroup(20));
    checkpoint();
    set_enable(1);
    void'(send_workgroup(20));
    checkpoint();

    // snapshots while the counters count
    begin
      int fe;
      void'(send_workgroup(256));
      fe = send_workgroup(256);
      wait_end_of(fe - 1);
      for (int i = 0; i < 5; i++)
        snapshot(done);
      checkpoint();
      snapshot(done);
      checkpoint();
    end
    set_ready(u_axi.READY_ALWAYS);
  endtask

  // RESETS: each reset alone in mid-traffic, at minimum length, first access after each

  // A row that a workgroup can read stale: known to the model, and for an index row
  // pointing only at vertices that are rewritten or known
  function automatic bit stale_known(int slice, bit [11:0] addr, int vertices);
    xfb_slice_image im = env.image[slice];
    int row = int'(addr[7:0]);
    case (int'(addr[9:8]))
      0: return im.vertex_known[row];
      1: return im.prim_known[row];
      2: return im.index_known[row] && gen.stale_safe(im, row, vertices);
      default: return 0;
    endcase
  endfunction

  task automatic test_resets();
    xfb_config cfg = random_config(2, 2, 9, 32'h0010_0000);
    bit [11:0] discarded [$];
    int fe [8];
    bit [31:0] rdata;
    bit error;
    int waits;

    // both resets at minimum length from whatever state the flops woke in; APB access at once
    fork
      begin
        #(min_preset_ns);
        presetn = 1;
        u_apb.transfer(1, 12'h028, 32'h1234_5678, rdata, error, waits, 1);
        if (error || waits != 0)
          env.fail($sformatf("APB write in the first pclk cycle after presetn: PSLVERR %0d, %0d wait states", error, waits));
        apb_cfg.write_reg(12'h028, 32'h1234_5678);
        reg_check(12'h028);
        reg_check(REG_COMP_SEL);
        reg_check(REG_PARAMS);
      end
      begin
        #(min_rst_ns);
        release_fabric_reset();
      end
    join
    pclocks(6);
    clear_aborted();
    reg_check(REG_CTRL);
    start_capture(cfg);
    gen.vertices = 16;

    // workgroups 0 to 3 drain, 4 and 5 are half written when rst_n arrives alone
    for (int i = 0; i < 4; i++)
      fe[i] = send_workgroup(env.rng.range(20, 60));
    checkpoint();
    clocks(int'(RESET_UNCERTAIN_CYCLES) + 100);
    begin
      xfb_wg_spec spec4 = gen.make(next_slice(), 100);
      xfb_wg_spec spec5;
      fe[4] = u_fe.push_begin(spec4);
      spec5 = gen.make(next_slice(), 100);
      fe[5] = u_fe.push_begin(spec5);
      wait_writes_of(fe[5], 40);
      pulse_fabric_reset(min_rst_ns);

      // the front end carries on: the rest of 4 and 5 and their ends are discarded
      u_fe.push_end(fe[4], spec4);
      u_fe.push_end(fe[5], spec5);
      for (int i = 0; i < 8; i++) begin
        bit [11:0] addr;
        addr[11:10] = 2'(i % 2);
        addr[9:8] = 2'(env.rng.range(0, 2));
        addr[7:0] = 8'(env.rng.range(0, 15));
        discarded.push_back(addr);
        note($sformatf("write to slice %0d kind %0d row %0d with no begin since rst_n", addr[11:10], addr[9:8], addr[7:0]));
        u_fe.push_raw_write(addr, env.rng.next256());
      end
      wait_front_end();
    end
    pclocks(5);
    reg_read(REG_STATUS, rdata);
    if (!rdata[4])
      env.fail("STATUS.ABORTED not set after rst_n");
    if (rdata[0])
      env.fail("STATUS.CAPTURING 1 after rst_n");
    reg_check(12'h028);
    recapture();

    // begin 6 lands on slice 2; slices 0 and 1 then read the rows hit by the discarded writes stale
    for (int i = 6; i < 10; i++) begin
      int count = env.rng.range(16, 80);
      xfb_wg_spec spec = gen.make(next_slice(), count);
      foreach (discarded[j])
        if (int'(discarded[j][11:10]) == spec.slice && stale_known(spec.slice, discarded[j], gen.vertices))
          drop_row(spec, int'(discarded[j][9:8]), int'(discarded[j][7:0]));
      void'(u_fe.push_workgroup(spec));
    end
    checkpoint();

    // presetn alone in mid-traffic: capture goes on with the fabric's configuration
    begin
      int last;
      void'(send_workgroup(200));
      last = send_workgroup(200);
      wait_end_of(last - 1);
      clocks(env.rng.range(10, 200));
      pulse_apb_reset(min_preset_ns);
      // first access in the first pclk cycle after presetn
      u_apb.transfer(0, REG_CTRL, 0, rdata, error, waits, 1);
      if (rdata != 0 || error || waits != 0)
        env.fail($sformatf("first APB read after presetn: CTRL 0x%08h, PSLVERR %0d, %0d wait states", rdata, error, waits));
      checkpoint();
      reg_check(12'h020);
      reg_check(REG_COMP_SEL);
      program_config(cfg);
      set_enable(1);
      void'(send_workgroup(30));
      checkpoint();
    end

    // minimum-length resets in mid-traffic: alone and together, at random phases
    for (int i = 0; i < 9; i++) begin
      int kind = i % 3;
      void'(send_workgroup(env.rng.range(40, 150)));
      void'(send_workgroup(env.rng.range(40, 150)));
      clocks(env.rng.range(50, 500));
      case (kind)
        0: pulse_fabric_reset(min_rst_ns);
        1: pulse_apb_reset(min_preset_ns);
        default: begin
          @(posedge pclk);
          #(1.0 + real'(env.rng.range(0, 7000)) / 1000.0);
          assert_fabric_reset();
          assert_apb_reset();
          fork
            begin
              #(min_rst_ns);
              release_fabric_reset();
            end
            begin
              #(min_preset_ns + real'(env.rng.range(0, 2000)) / 1000.0);
              presetn = 1;
            end
          join
        end
      endcase

      // a descriptor and a write already waiting when rst_n ends are taken as soon as ready rises
      if (kind != 1)
        void'(send_workgroup(env.rng.range(1, 20)));
      if (kind != 0) begin
        // first access in the first pclk cycle after presetn
        u_apb.transfer(0, REG_COMP_SEL, 0, rdata, error, waits, 1);
        if (rdata != apb_cfg.read_reg(REG_COMP_SEL) || error || waits != 0)
          env.fail($sformatf("first APB read after presetn: COMP_SEL 0x%08h, PSLVERR %0d, %0d wait states",
                             rdata, error, waits));
      end
      checkpoint(0);
      pclocks(4);
      if (kind != 1)
        clear_aborted();
      if (kind == 0)
        recapture();
      else begin
        program_config(cfg);
        if (apb_enable)
          set_enable(0);
        set_enable(1);
      end
      void'(send_workgroup(env.rng.range(1, 30)));
      checkpoint();
    end
  endtask

  // CROSSINGS: resets swept over snapshot, enable and restart handshakes

  task automatic test_crossings();
    xfb_config cfg = random_config(1, 4, 4, 32'h0010_0000);
    bit [31:0] status;
    bit [31:0] rdata;
    bit error;
    int waits;
    bit done;
    power_up(60.0, 50.0);
    start_capture(cfg);
    gen.vertices = 8;

    // rst_n across a snapshot: BUSY ends at 0 and the registers hold old or new values
    for (int d = 0; d < 48; d++) begin
      int k = 1 + d % 7;
      longint unsigned old_generated = snap_generated;
      longint unsigned old_written = snap_written;
      if (!apb_enable || d > 0)
        recapture();
      void'(send_workgroup(k));
      checkpoint(0);
      command_write(32'h2, waits);
      repeat (d) @(posedge clk);
      #0.2;
      assert_fabric_reset();
      #(min_rst_ns);
      release_fabric_reset();
      begin
        int polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[5] && polls < 60);
        if (status[5])
          env.fail($sformatf("STATUS.BUSY stuck after rst_n %0d cycles into a snapshot", d));
      end
      reg_read(REG_GEN_LO, rdata);
      snap_generated[31:0] = rdata;
      reg_read(REG_WRITTEN_LO, rdata);
      snap_written[31:0] = rdata;
      snap_generated[63:32] = 0;
      snap_written[63:32] = 0;
      if (!((snap_generated == old_generated && snap_written == old_written) ||
            (snap_generated == longint'(k) && snap_written == longint'(k))))
        env.fail($sformatf("snapshot cut by rst_n after %0d cycles read %0d/%0d, expected %0d/%0d or %0d/%0d",
                           d, snap_generated, snap_written, old_generated, old_written, k, k));
      pclocks(4);
      reg_read(REG_STATUS, status);
      if (!status[4])
        env.fail("STATUS.ABORTED not set by rst_n");
      clear_aborted();
    end

    // rst_n across a start: capture stays off afterwards
    for (int d = 0; d < 48; d += 3) begin
      if (apb_enable)
        set_enable(0);
      set_enable(1, 0);
      repeat (d) @(posedge clk);
      #0.2;
      assert_fabric_reset();
      #(min_rst_ns);
      release_fabric_reset();
      void'(send_workgroup(3));
      checkpoint();
      clear_aborted();
    end

    // rst_n across a restart
    for (int d = 0; d < 48; d += 3) begin
      recapture();
      void'(send_workgroup(5));
      checkpoint(0);
      restart();
      repeat (d) @(posedge clk);
      #0.2;
      assert_fabric_reset();
      #(min_rst_ns);
      release_fabric_reset();
      void'(send_workgroup(3));
      checkpoint();
      clear_aborted();
    end

    // presetn across a snapshot: no phantom command reaches the fabric
    for (int d = 0; d < 48; d += 2) begin
      int k = 1 + d % 5;
      program_config(cfg);
      if (apb_enable)
        set_enable(0);
      set_enable(1);
      void'(send_workgroup(k));
      checkpoint(0);
      command_write(32'h2, waits);
      repeat (d) @(posedge clk);
      #0.2;
      assert_apb_reset();
      #(min_preset_ns);
      presetn = 1;
      pclocks(2);
      begin
        int polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[5] && polls < 60);
        if (status[5])
          env.fail($sformatf("STATUS.BUSY stuck after presetn %0d cycles into a snapshot", d));
      end
      reg_check(REG_GEN_LO);
      reg_check(REG_WRITTEN_LO);
      void'(send_workgroup(2));
      checkpoint();
      snapshot(done);
      checkpoint();
    end

    // CTRL and CMD writes during a long rst_n wait and complete after it
    for (int i = 0; i < 3; i++) begin
      longint rise;
      after_clk_edge();
      assert_fabric_reset();
      pclocks(6);
      reg_read(REG_STATUS, status);
      if (!status[3] || !status[4])
        env.fail($sformatf("STATUS during rst_n: FABRIC_RESET %0d ABORTED %0d", status[3], status[4]));
      fork
        begin
          #300;
          release_fabric_reset();
        end
        begin
          longint t0 = cycle;
          case (i)
            0: begin
              set_enable(!apb_enable, 0);
            end
            1: command_write(32'h2, waits);
            default: command_write(32'h1, waits);
          endcase
          if (i != 0 && waits == 0)
            env.fail("CMD write completed without waiting while the fabric was in reset");
          if (!rst_n)
            env.fail($sformatf("write %0d completed while the fabric was still in reset", i));
        end
      join
      if (i == 1) begin
        int polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[5] && polls < 60);
        // the counters were cleared by the reset before the delayed snapshot took them
        snap_generated = 0;
        snap_written = 0;
        reg_check(REG_GEN_LO);
        reg_check(REG_WRITTEN_LO);
      end
      pclocks(4);
      clear_aborted();
      recapture();
      void'(send_workgroup(4));
      checkpoint();
    end
  endtask

  // APB: register map, reserved bits, PSLVERR, W1C, snapshot while counting

  task automatic any_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int waits;
    bit [11:0] a = {addr[11:2], 2'b00};
    u_apb.transfer(1, addr, data, rdata, error, waits);
    if (waits != 0)
      env.fail($sformatf("APB write of 0x%03h took %0d wait states", addr, waits));
    if (apb_cfg.is_config_reg(a)) begin
      if (error !== apb_enable)
        env.fail($sformatf("APB write of 0x%03h with ENABLE %0d: PSLVERR %0d", addr, apb_enable, error));
      if (!apb_enable)
        apb_cfg.write_reg(a, data);
    end else if (error)
      env.fail($sformatf("APB write of 0x%03h gave PSLVERR", addr));
    if (a == REG_STATUS && data[4])
      aborted = 0;
  endtask

  // Every address up to 0x0FC and a sample of the unlisted space above it
  task automatic check_map();
    bit [31:0] value;
    for (int i = 0; i < 64 + 48; i++) begin
      int a = i < 64 ? 4 * i : 4 * env.rng.range(64, 1023);
      if (a == int'(REG_STATUS)) begin
        reg_read(REG_STATUS, value);
        if ((value & ~32'h0000_0f3f) != 0)
          env.fail($sformatf("STATUS 0x%08h has reserved bits set", value));
      end else
        reg_check(12'(a) | 12'(env.rng.range(0, 3)));
    end
  endtask

  task automatic test_apb();
    xfb_config cfg;
    bit [31:0] status;
    bit [31:0] rdata;
    bit error;
    int waits;
    bit done;
    power_up(60.0, 50.0);

    // reset values, then every address written with random data and read back
    check_map();
    for (int i = 3; i < 64 + 48; i++) begin
      int a = i < 64 ? 4 * i : 4 * env.rng.range(64, 1023);
      bit [11:0] low = 12'(env.rng.range(0, 3));
      any_write(12'(a) | low, env.rng.next32());
    end
    check_map();

    // configuration is locked while ENABLE is 1
    cfg = random_config(4, 1, 32, 32'h0010_0000);
    program_config(cfg);
    set_enable(1);
    for (int i = 0; i < 40; i++) begin
      bit [11:0] addr = 12'(env.rng.range(4, 36) * 4);
      any_write(addr, env.rng.next32());
    end
    check_map();

    // CTRL without a change and CMD without a command take no wait state and do nothing
    set_enable(1);
    command_write(32'hffff_fffc, waits);
    reg_check(REG_CMD);
    reg_check(REG_CTRL);

    // ABORTED is set by rst_n and cleared only by writing 1
    pulse_fabric_reset(min_rst_ns);
    pclocks(5);
    reg_read(REG_STATUS, status);
    if (!status[4])
      env.fail("STATUS.ABORTED not set by rst_n");
    u_apb.transfer(1, REG_STATUS, 32'hffff_ffef, rdata, error, waits);
    reg_read(REG_STATUS, status);
    if (!status[4])
      env.fail("STATUS.ABORTED cleared by a write of 0");
    clear_aborted();
    reg_read(REG_STATUS, status);
    if (status[4])
      env.fail("STATUS.ABORTED not cleared by a write of 1");
    if (status[0])
      env.fail("STATUS.CAPTURING 1 after rst_n");
    reg_check(REG_CTRL);

    // snapshots while the counters count
    recapture();
    set_ready(u_axi.READY_TOGETHER);
    gen.conflicts = CONFLICT_RANDOM;
    for (int i = 0; i < 3; i++)
      void'(send_workgroup(256));
    clocks(300);
    for (int i = 0; i < 8; i++)
      snapshot(done);
    checkpoint();
    snapshot(done);
    checkpoint();
    set_ready(u_axi.READY_ALWAYS);
    check_map();

    // test mode bypasses the reset synchronizers, so FABRIC_RESET follows rst_n at once
    test_mode = 1;
    pclocks(4);
    reg_read(REG_STATUS, status);
    if (status[3] || status[4])
      env.fail($sformatf("test mode with rst_n high: FABRIC_RESET %0d ABORTED %0d", status[3], status[4]));
    after_clk_edge();
    assert_fabric_reset();
    u_apb.transfer(0, REG_STATUS, 0, status, error, waits, 1);
    if (!status[3])
      env.fail("test mode: FABRIC_RESET 0 in the first read after rst_n fell");
    pclocks(4);
    test_mode = 0;
    #(min_rst_ns);
    release_fabric_reset();
    pclocks(6);
    clear_aborted();

    // scan mode entered and left with both resets asserted, then a functional reset
    after_clk_edge();
    assert_fabric_reset();
    assert_apb_reset();
    clocks(10);
    test_mode = 1;
    scan_en = 1;
    for (int i = 0; i < 64; i++) begin
      scan_in = 25'(env.rng.next32());
      @(posedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    #(min_rst_ns);
    presetn = 1;
    release_fabric_reset();
    pclocks(6);
    clear_aborted();
    check_map();
    start_capture(cfg);
    void'(send_workgroup(20));
    checkpoint();
  endtask

  // RANDOM: everything mixed, checked at every quiet point

  task automatic test_random();
    xfb_config cfg;
    bit done;
    bit small_buffers = 0;
    int mode;
    int modes [6];
    modes = '{u_axi.READY_ALWAYS, u_axi.READY_RANDOM, u_axi.READY_ALTERNATE, u_axi.READY_TOGETHER,
              u_axi.READY_BURSTS, u_axi.READY_RANDOM};
    power_up(60.0, 50.0);
    for (int phase = 0; phase < 16; phase++) begin
      int wgs = env.rng.range(1, 6);
      int action = env.rng.range(0, 99);

      if (!apb_enable || env.rng.chance(25)) begin
        int buffers = env.rng.range(1, NB);
        int max_stride = env.rng.chance(50) ? 8 : 32;
        int size = 32'h0010_0000;
        small_buffers = env.rng.chance(30);
        if (small_buffers)
          size = 12 * env.rng.range(0, 300);
        cfg = random_config(buffers, 1, max_stride, size);
        start_capture(cfg);
      end
      // commands in mid-drain only where writes can place them: not once buffers overflow
      if (small_buffers && action < 35)
        action = 35 + action % 15;
      note($sformatf("phase %0d: action %0d, %0d workgroups, small buffers %0d", phase, action, wgs, small_buffers));

      mode = modes[env.rng.range(0, 5)];
      set_ready(mode, env.rng.range(30, 95));
      u_axi.burst_closed = env.rng.range(20, 150);
      u_axi.burst_open = env.rng.range(1, 20);
      u_axi.b_delay_max = env.rng.range(0, 30);
      u_axi.error_percent = env.rng.chance(15) ? 10 : 0;
      gen.vertices = env.rng.range(4, 256);
      gen.conflicts = env.rng.range(0, 3);
      gen.shuffle_percent = env.rng.chance(50) ? 30 : 0;
      gen.duplicate_percent = env.rng.chance(30) ? 10 : 0;
      gen.reserved_percent = env.rng.chance(30) ? 5 : 0;
      gen.stale_index_percent = env.rng.chance(30) ? 20 : 0;
      gen.stale_prim_percent = env.rng.chance(30) ? 20 : 0;
      u_fe.descriptor_gap_percent = env.rng.chance(50) ? 30 : 0;
      u_fe.write_gap_percent = env.rng.chance(50) ? 20 : 0;

      for (int i = 0; i < wgs; i++) begin
        int count = env.rng.chance(10) ? 0 : (env.rng.chance(10) ? env.rng.range(257, 511) : env.rng.range(1, 256));
        void'(send_workgroup(count));
      end

      if (action < 15) begin
        clocks(env.rng.range(100, 2000));
        restart();
      end else if (action < 25) begin
        clocks(env.rng.range(100, 2000));
        snapshot(done);
      end else if (action < 35) begin
        clocks(env.rng.range(100, 2000));
        set_enable(0, 0);
        clocks(env.rng.range(0, 300));
        set_enable(1, 0);
      end else if (action < 45) begin
        clocks(env.rng.range(100, 2000));
        pulse_fabric_reset(env.rng.chance(50) ? min_rst_ns : 200.0);
        u_axi.error_percent = 0;
        wait_front_end();
        checkpoint(0);
        clear_aborted();
        recapture();
      end else if (action < 50) begin
        clocks(env.rng.range(100, 2000));
        pulse_apb_reset(min_preset_ns);
        checkpoint(0);
        program_config(cfg);
        set_enable(1);
      end

      // discarded traffic at a quiet point
      if (env.rng.chance(20)) begin
        bit [63:0] descriptor;
        wait_front_end();
        wait_quiet();
        descriptor = 64'(env.rng.next32());
        descriptor[0] = 1;
        descriptor[2:1] = 2'(env.rng.range(0, 3));
        descriptor[16:8] = 9'(env.rng.range(0, 300));
        u_fe.push_raw_descriptor(descriptor);
        for (int i = 0; i < 4; i++) begin
          bit [11:0] addr = 12'(env.rng.next32());
          u_fe.push_raw_write(addr, env.rng.next256());
        end
      end

      u_axi.error_percent = 0;
      wait_front_end();
      set_ready(u_axi.READY_ALWAYS);
      checkpoint();
      if (env.rng.chance(30)) begin
        snapshot(done);
        checkpoint();
      end
    end
  endtask

  // RATE: packer cycles of triangles outside the fast case

  function automatic xfb_wg workgroup_of(int fe);
    foreach (env.wgs[i])
      if (env.wgs[i].fe_number == fe && env.wgs[i].segment == env.segment)
        return env.wgs[i];
    return null;
  endfunction

  // One workgroup of conflict-free triangles from a quiet point, with the L2 always ready
  task automatic rate_case(xfb_config cfg, int count, int bound, string label);
    xfb_wg wg;
    int fe;
    longint cycles;
    start_capture(cfg);
    fe = send_workgroup(count);
    checkpoint();
    wg = workgroup_of(fe);
    if (wg == null || wg.first_write < 0) begin
      env.fail($sformatf("rate, %s: the workgroup wrote nothing", label));
      return;
    end
    cycles = wg.last_write - wg.first_write;
    $display("rate, %s: %0d triangles, W beats from cycle %0d to %0d, %0d cycles (at most %0d)",
             label, count, wg.first_write, wg.last_write, cycles, bound);
    if (cycles > longint'(bound))
      env.fail($sformatf("rate, %s: %0d triangles took %0d cycles from the first to the last W beat, at most %0d",
                         label, count, cycles, bound));
  endtask

  task automatic test_rate();
    int pairs [4][2] = '{'{5, 5}, '{1, 5}, '{4, 2}, '{3, 3}};
    fresh_start();
    set_ready(u_axi.READY_ALWAYS);
    u_axi.b_delay_min = 1;
    u_axi.b_delay_max = 4;
    gen.vertices = 256;
    gen.conflicts = CONFLICT_NONE;

    // one buffer, every vertex dword and both primitive dwords over the first six dwords
    for (int stride = 6; stride <= 10; stride++) begin
      xfb_config cfg = new();
      int offsets [NC] = '{0, 1, 2, 3, 4, 5, 0, 1};
      cfg.base[0] = 40'h00_0100_0000;
      cfg.size[0] = 32'hffff_ff00;
      cfg.stride[0] = 6'(stride);
      cfg.active[0] = 1;
      for (int c = 0; c < NC; c++) begin
        cfg.comp_en[c] = 1;
        cfg.comp_off[c] = 5'(offsets[c]);
      end
      rate_case(cfg, 256, 2 * 256, $sformatf("one buffer of stride %0d", stride));
    end

    // two buffers, one cycle each
    foreach (pairs[i]) begin
      xfb_config cfg = new();
      for (int b = 0; b < 2; b++) begin
        cfg.base[b] = buffer_base(b);
        cfg.size[b] = 32'hffff_ff00;
        cfg.stride[b] = 6'(pairs[i][b]);
        cfg.active[b] = 1;
      end
      for (int c = 0; c < NC; c++) begin
        cfg.comp_en[c] = 1;
        cfg.comp_buf[c] = 2'(c % 2);
        cfg.comp_off[c] = 5'((c / 2) % pairs[i][c % 2]);
      end
      rate_case(cfg, 64, 2 * 64 + 1, $sformatf("buffers of strides %0d and %0d", pairs[i][0], pairs[i][1]));
    end
  endtask

  // OUTSTANDING: responses held back past the packer's limit of unanswered writes

  task automatic test_outstanding();
    xfb_config cfg = new();
    bit [31:0] status;
    int polls = 0;
    int waited = 0;
    int total = 3 * (256 + 86);
    fresh_start();
    cfg.base[0] = buffer_base(0);
    cfg.size[0] = 32'hffff_ff00;
    cfg.stride[0] = 16;
    cfg.active[0] = 1;
    cfg.comp_en[0] = 1;
    start_capture(cfg);
    set_ready(u_axi.READY_ALWAYS);
    gen.vertices = 64;
    gen.conflicts = CONFLICT_NONE;

    // each vertex is one single-beat write; two responses, then none
    u_axi.b_budget = 2;
    void'(send_workgroup(256));
    void'(send_workgroup(86));
    while (u_axi.aw_count - u_axi.b_count < 1000) begin
      @(posedge clk);
      if (++waited > 20000) begin
        env.fail($sformatf("only %0d writes issued, %0d answered", u_axi.aw_count, u_axi.b_count));
        return;
      end
    end

    // DRAINED stays 0 while the packer fills its limit and after it has stopped
    while (!u_fe.idle() || cycle < env.drain_estimate || u_axi.cycle - u_axi.last_activity < 400) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (status[1])
        env.fail($sformatf("STATUS.DRAINED 1 with %0d of %0d writes answered", u_axi.b_count, total));
    end
    note($sformatf("%0d reads of STATUS while responses were held", polls));
    if (u_axi.aw_count != u_axi.b_count + u_axi.MAX_UNANSWERED || u_axi.w_count != u_axi.aw_count)
      env.fail($sformatf("with responses held: AW %0d, W %0d, B %0d; expected %0d issued and unanswered",
                         u_axi.aw_count, u_axi.w_count, u_axi.b_count, u_axi.MAX_UNANSWERED));

    // every response taken, DRAINED only after the last
    u_axi.b_budget = -1;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (status[1] && u_axi.b_count < total)
        env.fail($sformatf("STATUS.DRAINED 1 with %0d of %0d writes answered", u_axi.b_count, total));
    end while (!status[1] && polls < 200);
    if (!status[1])
      env.fail($sformatf("STATUS.DRAINED still 0 after the responses were released (B %0d of %0d)",
                         u_axi.b_count, total));
    checkpoint();
    if (u_axi.aw_count != total || u_axi.b_count != total)
      env.fail($sformatf("AW %0d and B %0d, expected %0d writes", u_axi.aw_count, u_axi.b_count, total));
  endtask

  // RESELECT: COMP_SEL at a start while a slice drains or waits armed

  task automatic expect_snapshot(longint unsigned generated, longint unsigned written, string when);
    bit done;
    snapshot(done);
    if (!done || snap_generated != generated || snap_written != written)
      env.fail($sformatf("%s: snapshot generated %0d written %0d, expected %0d and %0d",
                         when, snap_generated, snap_written, generated, written));
  endtask

  // A start that lands in the drain of fe's workgroup, of 256 triangles at three cycles each
  task automatic start_in_drain(int fe, string when);
    longint end_cycle = u_fe.end_accepted[fe];
    set_enable(1);
    if (cycle - end_cycle > 600)
      env.fail($sformatf("%s: capture on %0d cycles after the end, past the drain", when, cycle - end_cycle));
  endtask

  task automatic test_reselect();
    xfb_config cfg = new();
    int fe;
    int aw_before;
    bit done;
    fresh_start();
    set_ready(u_axi.READY_ALWAYS);
    cfg.base[0] = buffer_base(0);
    cfg.size[0] = 32'hffff_ff00;
    cfg.stride[0] = 8;
    cfg.active[0] = 1;
    for (int c = 0; c < NC; c++) begin
      cfg.comp_en[c] = 1;
      cfg.comp_off[c] = 5'(c);
    end
    // captured dword k is vertex dword 7 - k
    cfg.comp_sel = 18'h1_3977;
    program_config(cfg);
    gen.vertices = 64;

    // the slice armed with the reset selection, capture starts in its drain
    gen.conflicts = CONFLICT_ALL;
    aw_before = u_axi.aw_count;
    fe = send_workgroup(256);
    wait_end_of(fe);
    clocks(200);
    start_in_drain(fe, "start in the drain");
    checkpoint();
    if (u_axi.aw_count != aw_before)
      env.fail($sformatf("%0d writes from a slice armed before the start with another COMP_SEL",
                         u_axi.aw_count - aw_before));
    expect_snapshot(0, 0, "after a drain with another COMP_SEL");
    gen.conflicts = CONFLICT_NONE;
    void'(send_workgroup(40));
    checkpoint();
    expect_snapshot(40, 40, "after a workgroup armed under the capture");

    // stop, a new COMP_SEL and a start while one slice drains and the next waits armed
    gen.conflicts = CONFLICT_ALL;
    fe = send_workgroup(256);
    wait_end_of(send_workgroup(48));
    clocks(20);
    set_enable(0);
    for (int k = 0; k < CD; k++)
      cfg.comp_sel[3*k +: 3] = 3'(k + 2);
    program_config(cfg);
    aw_before = u_axi.aw_count;
    start_in_drain(fe, "new COMP_SEL");
    checkpoint();
    if (u_axi.aw_count != aw_before)
      env.fail($sformatf("%0d writes after a start with a new COMP_SEL from slices armed or draining before it",
                         u_axi.aw_count - aw_before));
    expect_snapshot(0, 0, "after a new COMP_SEL in mid-drain");
    gen.conflicts = CONFLICT_NONE;
    void'(send_workgroup(40));
    checkpoint();
    expect_snapshot(40, 40, "after a workgroup armed under the new COMP_SEL");

    // the same COMP_SEL written again: the drain goes on as usual
    gen.conflicts = CONFLICT_ALL;
    fe = send_workgroup(256);
    wait_end_of(send_workgroup(48));
    clocks(20);
    set_enable(0);
    config_write(REG_COMP_SEL, 32'(cfg.comp_sel));
    aw_before = u_axi.aw_count;
    start_in_drain(fe, "same COMP_SEL");
    checkpoint();
    snapshot(done);
    if (u_axi.aw_count == aw_before || snap_generated != snap_written || snap_written <= 48)
      env.fail($sformatf("after a start with an unchanged COMP_SEL in mid-drain: %0d writes, generated %0d, written %0d",
                         u_axi.aw_count - aw_before, snap_generated, snap_written));
    checkpoint();
  endtask

  // MAIN
  // Each test is its own process, which keeps the simulator's code for each one apart

  bit started;

  initial begin
    started = 0;
    #0;
    min_rst_ns = 32.0 * period_ns > 30.0 ? 32.0 * period_ns + 0.013 : 30.013;
    min_preset_ns = 4.0 * period_ns > 30.0 ? 4.0 * period_ns + 0.013 : 30.013;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "idle", "latency", "conflicts", "multibuf", "axi", "overflow", "resets",
                            "crossings", "apb", "random"})) begin
      env.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflicts") begin
      test_conflicts();
      test_reselect();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "multibuf") begin
      test_multibuf();
      test_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      test_outstanding();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "crossings") begin
      test_crossings();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
