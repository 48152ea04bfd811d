// Four-state reset check of the capture unit: no control port unknown once both resets have ended.
`timescale 1ns/1ps

module reset_tb;

  localparam realtime CLK_HALF = 0.444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_START = 1.3;     // pclk's phase against clk
  localparam realtime RESET_AT = 2.0;
  localparam int RST_CLK_CYCLES = 32;       // minimum lengths (Interface, Resets)
  localparam int RST_PCLK_CYCLES = 3;
  localparam int PRESET_CLK_CYCLES = 4;
  localparam int PRESET_PCLK_CYCLES = 3;
  localparam realtime WATCH = 150.0;        // after the later release

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_START;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // DESIGN
  logic         rst_n;
  logic         presetn;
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

  xfb_top dut (.*);

  // STIMULUS
  // Data inputs stay unknown throughout. Handshake inputs are random during
  // the resets and idle after them, so that an unknown can only come from
  // state that the resets leave unknown.
  logic rst_n_released = 1'b0;
  logic presetn_released = 1'b0;

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    sw_addr = 'x;
    sw_data = 'x;
    wgd_data = 'x;
    axi_bid = 'x;
    axi_bresp = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    #RESET_AT;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst_n_released) begin
      sw_valid <= 1'($urandom);
      wgd_valid <= 1'($urandom);
      axi_bvalid <= 1'($urandom);
    end else begin
      sw_valid <= 1'b0;
      wgd_valid <= 1'b0;
      axi_bvalid <= 1'b0;
    end
    axi_awready <= 1'($urandom);
    axi_wready <= 1'($urandom);
  end

  always @(negedge pclk) begin
    if (!presetn_released) begin
      apb_psel <= 1'($urandom);
      apb_penable <= 1'($urandom);
    end else begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    apb_pwrite <= 1'($urandom);
  end

  // RESETS
  // Each reset ends once both clocks have given it its minimum length.
  int rst_n_clk_edges = 0;
  int rst_n_pclk_edges = 0;
  int presetn_clk_edges = 0;
  int presetn_pclk_edges = 0;
  realtime rst_n_end;
  realtime presetn_end;

  always @(posedge clk) begin
    if (rst_n === 1'b0) rst_n_clk_edges <= rst_n_clk_edges + 1;
    if (presetn === 1'b0) presetn_clk_edges <= presetn_clk_edges + 1;
  end

  always @(posedge pclk) begin
    if (rst_n === 1'b0) rst_n_pclk_edges <= rst_n_pclk_edges + 1;
    if (presetn === 1'b0) presetn_pclk_edges <= presetn_pclk_edges + 1;
  end

  initial begin
    wait (rst_n_clk_edges >= RST_CLK_CYCLES && rst_n_pclk_edges >= RST_PCLK_CYCLES);
    #0.1;
    rst_n = 1'b1;
    rst_n_released = 1'b1;
    rst_n_end = $realtime;
  end

  initial begin
    wait (presetn_clk_edges >= PRESET_CLK_CYCLES && presetn_pclk_edges >= PRESET_PCLK_CYCLES);
    #0.1;
    presetn = 1'b1;
    presetn_released = 1'b1;
    presetn_end = $realtime;
  end

  // WATCHED PORTS
  // Control ports only: res_last and res_empty are qualified by res_valid,
  // and cfg_* and comp_sel are configuration, so they count as data.
  string fabric_names [$] = '{"sw_ready", "wgd_ready", "axi_awvalid", "axi_wvalid", "axi_bready"};
  string apb_names [$] = '{"apb_pready", "apb_pslverr"};
  string slice_names [$] = '{"rst_n", "clk_en", "scan_en", "wr_valid", "arm", "go", "hold", "res_valid", "res_tail"};
  string packer_names [$] = '{"rst_n", "clk_en", "scan_en", "res_valid", "hold", "cmd_start", "cmd_restart",
                              "cmd_stop", "capturing", "drained", "busy", "axi_error", "stopped", "ovf_pulse",
                              "tri_generated", "tri_written", "axi_awvalid", "axi_awready", "axi_wvalid",
                              "axi_wready", "axi_bvalid", "axi_bready"};

  function automatic bit [4:0] fabric_unknown();
    return {$isunknown(sw_ready), $isunknown(wgd_ready), $isunknown(axi_awvalid), $isunknown(axi_wvalid),
            $isunknown(axi_bready)};
  endfunction

  function automatic bit [1:0] apb_unknown();
    return {$isunknown(apb_pready), $isunknown(apb_pslverr)};
  endfunction

  `define SLICE_UNKNOWN(S) {$isunknown(dut.S.rst_n), $isunknown(dut.S.clk_en), $isunknown(dut.S.scan_en), \
    $isunknown(dut.S.wr_valid), $isunknown(dut.S.arm), $isunknown(dut.S.go), $isunknown(dut.S.hold), \
    $isunknown(dut.S.res_valid), $isunknown(dut.S.res_tail)}

  function automatic bit [21:0] packer_unknown();
    return {$isunknown(dut.u_packer.rst_n), $isunknown(dut.u_packer.clk_en), $isunknown(dut.u_packer.scan_en),
            $isunknown(dut.u_packer.res_valid), $isunknown(dut.u_packer.hold), $isunknown(dut.u_packer.cmd_start),
            $isunknown(dut.u_packer.cmd_restart), $isunknown(dut.u_packer.cmd_stop),
            $isunknown(dut.u_packer.capturing), $isunknown(dut.u_packer.drained), $isunknown(dut.u_packer.busy),
            $isunknown(dut.u_packer.axi_error), $isunknown(dut.u_packer.stopped),
            $isunknown(dut.u_packer.ovf_pulse), $isunknown(dut.u_packer.tri_generated),
            $isunknown(dut.u_packer.tri_written), $isunknown(dut.u_packer.axi_awvalid),
            $isunknown(dut.u_packer.axi_awready), $isunknown(dut.u_packer.axi_wvalid),
            $isunknown(dut.u_packer.axi_wready), $isunknown(dut.u_packer.axi_bvalid),
            $isunknown(dut.u_packer.axi_bready)};
  endfunction

  // RECORD
  int samples [string];
  int unknown_samples [string];
  realtime first_unknown [string];
  string first_ports [string];

  task automatic record(input string item, input string names [$], input bit [63:0] unknown);
    string ports;
    samples[item] = samples.exists(item) ? samples[item] + 1 : 1;
    if (unknown == 0) begin
      return;
    end
    if (!unknown_samples.exists(item)) begin
      unknown_samples[item] = 0;
      first_unknown[item] = $realtime;
      ports = "";
      for (int index = 0; index < names.size(); index++) begin
        if (unknown[names.size() - 1 - index]) begin
          ports = {ports, ports == "" ? "" : " ", names[index]};
        end
      end
      first_ports[item] = ports;
    end
    unknown_samples[item]++;
  endtask

  // Ports are sampled mid-cycle, at their clock's falling edge.
  always @(negedge clk) begin
    if (rst_n_released) begin
      for (int index = 0; index < fabric_names.size(); index++) begin
        record(fabric_names[index], '{fabric_names[index]}, 64'(fabric_unknown()[fabric_names.size() - 1 - index]));
      end
      record("u_slice0 ports", slice_names, 64'(`SLICE_UNKNOWN(u_slice0)));
      record("u_slice1 ports", slice_names, 64'(`SLICE_UNKNOWN(u_slice1)));
      record("u_slice2 ports", slice_names, 64'(`SLICE_UNKNOWN(u_slice2)));
      record("u_slice3 ports", slice_names, 64'(`SLICE_UNKNOWN(u_slice3)));
      record("u_packer ports", packer_names, 64'(packer_unknown()));
    end
  end

  always @(negedge pclk) begin
    if (presetn_released) begin
      for (int index = 0; index < apb_names.size(); index++) begin
        record(apb_names[index], '{apb_names[index]}, 64'(apb_unknown()[apb_names.size() - 1 - index]));
      end
    end
  end

  // REPORT
  task automatic report(input string item, input string clock, input realtime released, input string target);
    if (!samples.exists(item) || samples[item] == 0) begin
      $display("FAIL %s: cannot measure (never sampled) vs %s", item, target);
    end else if (!unknown_samples.exists(item)) begin
      $display("PASS %s: known at all %0d %s samples from %0.1f ns vs %s", item, samples[item], clock, released,
               target);
    end else begin
      $display("FAIL %s: unknown at %0d of %0d %s samples, first at %0.1f ns (%s) vs %s", item,
               unknown_samples[item], samples[item], clock, first_unknown[item], first_ports[item], target);
    end
  endtask

  initial begin
    wait (rst_n_released && presetn_released);
    #WATCH;
    $display("RESETS rst_n %0.1f to %0.1f ns, presetn %0.1f to %0.1f ns, watched to %0.1f ns", RESET_AT,
             rst_n_end, RESET_AT, presetn_end, $realtime);
    foreach (fabric_names[index]) begin
      report(fabric_names[index], "clk", rst_n_end, "never unknown after rst_n");
    end
    foreach (apb_names[index]) begin
      report(apb_names[index], "pclk", presetn_end, "never unknown after presetn");
    end
    report("u_slice0 ports", "clk", rst_n_end, "no control port unknown after rst_n");
    report("u_slice1 ports", "clk", rst_n_end, "no control port unknown after rst_n");
    report("u_slice2 ports", "clk", rst_n_end, "no control port unknown after rst_n");
    report("u_slice3 ports", "clk", rst_n_end, "no control port unknown after rst_n");
    report("u_packer ports", "clk", rst_n_end, "no control port unknown after rst_n");
    $display("RESET CHECK DONE");
    $finish;
  end

endmodule
