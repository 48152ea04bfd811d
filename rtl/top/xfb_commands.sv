// Fabric side of the APB controls: capture commands, configuration copy, acknowledge and overflow request.
module xfb_commands
  import xfb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           enable_sync,
  input  logic                           command_sync,
  input  logic                           apb_running,       // APB side out of reset, synchronized
  input  logic                           restart_pclk,      // held by the APB side while a command is in flight
  input  logic                           snapshot_pclk,

  input  logic [3*CAPTURE_DWORDS-1:0]    comp_sel_pclk,
  input  logic [NUM_BUFFERS*34-1:0]      base_pclk,
  input  logic [NUM_BUFFERS*30-1:0]      size_pclk,
  input  logic [NUM_BUFFERS*6-1:0]       stride_pclk,
  input  logic [NUM_BUFFERS-1:0]         active_pclk,
  input  logic [NUM_COMPONENTS-1:0]      comp_en_pclk,
  input  logic [NUM_COMPONENTS*2-1:0]    comp_buf_pclk,
  input  logic [NUM_COMPONENTS*5-1:0]    comp_off_pclk,

  output logic [3*CAPTURE_DWORDS-1:0]    comp_sel_fabric,
  output logic [NUM_BUFFERS*34-1:0]      cfg_base,
  output logic [NUM_BUFFERS*30-1:0]      cfg_size,
  output logic [NUM_BUFFERS*6-1:0]       cfg_stride,
  output logic [NUM_BUFFERS-1:0]         cfg_active,
  output logic [NUM_COMPONENTS-1:0]      cfg_comp_en,
  output logic [NUM_COMPONENTS*2-1:0]    cfg_comp_buf,
  output logic [NUM_COMPONENTS*5-1:0]    cfg_comp_off,

  output logic                           cmd_start,
  output logic                           cmd_restart,
  output logic                           cmd_stop,
  output logic                           cmd_reselect,      // with cmd_start: the start changes COMP_SEL
  output logic                           command_active,

  output logic                           snapshot_take,
  output logic                           counters_clear,
  output logic                           command_ack,

  input  logic                           ovf_pulse,
  input  logic                           ovf_ack_sync,
  output logic                           ovf_request,

  input  logic                           capturing,
  input  logic                           drained,
  input  logic                           axi_error,
  input  logic [NUM_BUFFERS-1:0]         stopped,
  output logic [NUM_BUFFERS+2:0]         status_fabric
);

  // EDGE RULE
  // Edge registers follow the synchronized level while the fabric is in
  // reset, for four cycles after, and while the APB side is in reset, so
  // that no reset of either side looks like a command.
  logic [2:0] settle;
  logic       absorb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign absorb = !rst_n || settle != 3'd0 || !apb_running;

  // ENABLE AND COMMAND TOGGLE
  logic enable_seen;
  logic command_seen;
  logic enable_change;
  logic command_arrived;
  logic start_now;
  logic stop_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      command_seen <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
      command_seen <= command_sync;
    end
  end

  assign enable_change = enable_sync != enable_seen && !absorb;
  assign command_arrived = command_sync != command_seen && !absorb;
  assign start_now = enable_change && enable_sync;
  assign stop_now = enable_change && !enable_sync;

  // CONFIGURATION COPY
  // The APB side changes these only while the enable is 0, so they are
  // stable when the synchronized enable rises. Their data come over the
  // crossing, which keeps an inferred gate off them, so they get their own,
  // open only in reset and in the copy cycle.
  logic cfg_clock_on;
  logic cfg_clk;

  assign cfg_clock_on = !rst_n || start_now;

  xfb_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_clock_on),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_base <= '0;
      cfg_size <= '0;
      cfg_stride <= '0;
      cfg_active <= '0;
      cfg_comp_en <= '0;
      cfg_comp_buf <= '0;
      cfg_comp_off <= '0;
    end else if (start_now) begin
      cfg_base <= base_pclk;
      cfg_size <= size_pclk;
      cfg_stride <= stride_pclk;
      cfg_active <= active_pclk;
      cfg_comp_en <= comp_en_pclk;
      cfg_comp_buf <= comp_buf_pclk;
      cfg_comp_off <= comp_off_pclk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CAPTURE_DWORDS; k++) begin
        comp_sel_fabric[3*k +: 3] <= 3'(k);
      end
    end else if (start_now) begin
      comp_sel_fabric <= comp_sel_pclk;
    end
  end

  // A start that changes COMP_SEL makes the results already selected with the
  // old one neither written nor counted. The packer and the select pipeline
  // mark them with cmd_start, when the start has stopped the packer's issue.
  logic comp_sel_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_sel_changed <= 1'b0;
    end else if (start_now) begin
      comp_sel_changed <= (comp_sel_pclk != comp_sel_fabric);
    end
  end

  assign cmd_reselect = cmd_start && comp_sel_changed;

  // COMMAND PULSES
  // Start and stop go first, and a restart that meets one of them waits a cycle.
  logic restart_pending;
  logic ack_pending;
  logic restart_now;
  logic ack_now;
  logic [2:0] command_linger;

  assign restart_now = restart_pending && !start_now && !stop_now;
  assign ack_now = ack_pending && !restart_pending && !snapshot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_restart <= 1'b0;
      restart_pending <= 1'b0;
      snapshot_take <= 1'b0;
      ack_pending <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      cmd_start <= start_now;
      cmd_stop <= stop_now;
      cmd_restart <= restart_now;
      restart_pending <= (restart_pending && !restart_now) || (command_arrived && restart_pclk);
      snapshot_take <= command_arrived && snapshot_pclk;
      ack_pending <= (ack_pending && !ack_now) || command_arrived;
      if (ack_now) begin
        command_ack <= !command_ack;
      end
    end
  end

  // The partitions keep their clock for a few cycles after a command, so
  // that the packer takes it and starts its flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_linger <= 3'd0;
    end else if (start_now || stop_now || restart_now) begin
      command_linger <= 3'd7;
    end else if (command_linger != 3'd0) begin
      command_linger <= command_linger - 3'd1;
    end
  end

  assign command_active = start_now || stop_now || restart_now || restart_pending || command_linger != 3'd0;

  // COUNTER CLEAR
  // The counters clear in the fourth cycle after the start pulse. Pulses of
  // triangles that the packer took before the start arrive earlier, and
  // those of the first triangle after it arrive later.
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 3'd0;
    end else begin
      start_delay <= {start_delay[1:0], cmd_start};
    end
  end

  assign counters_clear = start_delay[2];

  // OVERFLOW REQUEST
  // The request stays up until the APB side acknowledges it, and stops in
  // that time merge into it. A stop after the acknowledge waits for the
  // acknowledge to fall and raises a new request.
  logic ovf_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_request <= 1'b0;
      ovf_pending <= 1'b0;
    end else begin
      ovf_request <= !ovf_ack_sync && (ovf_request || ovf_pulse || ovf_pending);
      ovf_pending <= ovf_ack_sync && (ovf_pending || ovf_pulse);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fabric <= {{NUM_BUFFERS{1'b0}}, 1'b0, 1'b1, 1'b0};
    end else begin
      status_fabric <= {stopped, axi_error, drained, capturing};
    end
  end

endmodule
