// APB register file of the capture unit, on pclk.
module xfb_apb_regs
  import xfb_pkg::*;
(
  input  logic                           pclk,
  input  logic                           rst_n,

  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                    apb_paddr,          // bits 1 and 0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  input  logic                           fabric_reset,       // fabric in reset, synchronized
  input  logic                           ack_sync,
  input  logic [63:0]                    generated_held,     // fabric holding registers, read after the acknowledge
  input  logic [63:0]                    written_held,
  input  logic [NUM_BUFFERS+2:0]         status_sync,        // stopped, AXI error, drained, capturing
  input  logic                           ovf_request_sync,
  output logic                           ovf_ack,

  output logic                           enable_cross,       // enable and command toggle as the fabric sees them
  output logic                           command_cross,
  output logic                           restart_request,
  output logic                           snapshot_request,

  output logic [3*CAPTURE_DWORDS-1:0]    comp_sel,
  output logic [NUM_BUFFERS*34-1:0]      base,
  output logic [NUM_BUFFERS*30-1:0]      size,
  output logic [NUM_BUFFERS*6-1:0]       stride,
  output logic [NUM_BUFFERS-1:0]         active,
  output logic [NUM_COMPONENTS-1:0]      comp_en,
  output logic [NUM_COMPONENTS*2-1:0]    comp_buf,
  output logic [NUM_COMPONENTS*5-1:0]    comp_off
);

  localparam int NB = NUM_BUFFERS;
  localparam int NC = NUM_COMPONENTS;
  localparam int SELECT_BITS = 3 * CAPTURE_DWORDS;

  // Word addresses, apb_paddr[11:2]
  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] CMD = 10'd1;
  localparam logic [9:0] STATUS = 10'd2;
  localparam logic [9:0] PARAMS = 10'd3;
  localparam logic [9:0] COMP_SEL = 10'd4;
  localparam logic [9:0] BUF_FIRST = 10'd8;       // four words per buffer
  localparam logic [9:0] COMP_MAP_FIRST = 10'd24;
  localparam logic [9:0] GEN_LO = 10'd36;
  localparam logic [9:0] GEN_HI = 10'd37;
  localparam logic [9:0] WRITTEN_LO = 10'd38;
  localparam logic [9:0] WRITTEN_HI = 10'd39;

  // REGISTERS
  logic [NB-1:0][25:0] base_low;
  logic [NB-1:0][7:0]  base_high;
  logic [NB-1:0][29:0] size_words;
  logic [NB-1:0]       buffer_active;
  logic [NB-1:0][5:0]  buffer_stride;
  logic [NC-1:0]       map_enable;
  logic [NC-1:0][1:0]  map_buffer;
  logic [NC-1:0][4:0]  map_offset;
  logic [63:0]         generated_snapshot;
  logic [63:0]         written_snapshot;
  logic                enable;
  logic                aborted;
  logic                busy;
  logic                in_flight;

  for (genvar b = 0; b < NB; b++) begin : g_buffer_out
    assign base[34*b +: 34] = {base_high[b], base_low[b]};
    assign size[30*b +: 30] = size_words[b];
    assign stride[6*b +: 6] = buffer_stride[b];
    assign active[b] = buffer_active[b];
  end

  for (genvar c = 0; c < NC; c++) begin : g_map_out
    assign comp_en[c] = map_enable[c];
    assign comp_buf[2*c +: 2] = map_buffer[c];
    assign comp_off[5*c +: 5] = map_offset[c];
  end

  // READ DATA
  function automatic logic [31:0] read_word(input logic [9:0] index);
    logic [31:0] value;
    value = 32'd0;
    case (index)
      CTRL: value[0] = enable;
      STATUS: begin
        value[0] = status_sync[0];
        value[1] = status_sync[1];
        value[2] = status_sync[2];
        value[3] = fabric_reset;
        value[4] = aborted;
        value[5] = busy;
        value[8 +: NB] = status_sync[3 +: NB];
      end
      PARAMS: value[3:0] = 4'(CAPTURE_DWORDS);
      COMP_SEL: value[SELECT_BITS-1:0] = comp_sel;
      GEN_LO: value = generated_snapshot[31:0];
      GEN_HI: value = generated_snapshot[63:32];
      WRITTEN_LO: value = written_snapshot[31:0];
      WRITTEN_HI: value = written_snapshot[63:32];
      default: value = 32'd0;
    endcase
    for (int b = 0; b < NB; b++) begin
      if (index == BUF_FIRST + 10'(4 * b)) begin
        value[31:6] = base_low[b];
      end
      if (index == BUF_FIRST + 10'(4 * b + 1)) begin
        value[7:0] = base_high[b];
      end
      if (index == BUF_FIRST + 10'(4 * b + 2)) begin
        value[31:2] = size_words[b];
      end
      if (index == BUF_FIRST + 10'(4 * b + 3)) begin
        value[0] = buffer_active[b];
        value[13:8] = buffer_stride[b];
      end
    end
    for (int c = 0; c < NC; c++) begin
      if (index == COMP_MAP_FIRST + 10'(c)) begin
        value[0] = map_enable[c];
        value[2:1] = map_buffer[c];
        value[8:4] = map_offset[c];
      end
    end
    return value;
  endfunction

  function automatic logic is_config(input logic [9:0] index);
    return index == COMP_SEL
           || (index >= BUF_FIRST && index < BUF_FIRST + 10'(4 * NB))
           || (index >= COMP_MAP_FIRST && index < COMP_MAP_FIRST + 10'(NC));
  endfunction

  // RESPONSE REGISTERS
  // Zero wait states with registered outputs: the response is decided in the
  // setup phase from the request as it arrives, and the write itself is done
  // from the port registers at the end of the access phase. These registers
  // have no reset, so that an access in the first cycle after presetn rises
  // is answered while the synchronized reset still holds the register file.
  logic [9:0] request_index;
  logic       must_wait;

  assign request_index = apb_paddr[11:2];
  assign must_wait = apb_psel && apb_pwrite
                     && ((request_index == CTRL && apb_pwdata[0] != enable && fabric_reset)
                         || (request_index == CMD && apb_pwdata[1:0] != 2'b00 && (fabric_reset || in_flight)));

  always_ff @(posedge pclk) begin
    apb_pready <= !must_wait;
    apb_pslverr <= apb_psel && apb_pwrite && is_config(request_index) && enable;
    apb_prdata <= (apb_psel && !apb_pwrite) ? read_word(request_index) : 32'd0;
  end

  // PORT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  index_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    index_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // TRANSFER
  // A cycle is an access phase if the last one was a setup phase or an
  // access phase that waited. The port registers hold the transfer's
  // address and data in both cases.
  logic waiting;
  logic access;
  logic complete;
  logic write_done;
  logic config_write;

  assign access = psel_q && (!penable_q || waiting);
  assign complete = access && apb_pready;
  assign write_done = complete && pwrite_q;
  assign config_write = write_done && !enable;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= access && !apb_pready;
    end
  end

  // CONTROL AND COMMANDS
  // A transfer that completes in the first cycle after presetn rises ends
  // while the synchronized reset is still asserted, so a write takes
  // priority over that reset throughout the register file. The enable and
  // the command toggle reach the fabric through registers that stay in reset
  // one cycle longer, so the fabric sees the APB side leave reset first.
  logic command_toggle;
  logic command_write;
  logic ack_seen;
  logic ack_edge;

  assign command_write = write_done && index_q == CMD && pwdata_q[1:0] != 2'b00;

  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
  end

  assign ack_edge = ack_sync != ack_seen;

  always_ff @(posedge pclk) begin
    if (write_done && index_q == CTRL) begin
      enable <= pwdata_q[0];
    end else if (!rst_n) begin
      enable <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_toggle <= !command_toggle;
      restart_request <= pwdata_q[0];
      snapshot_request <= pwdata_q[1];
    end else if (!rst_n) begin
      command_toggle <= 1'b0;
      restart_request <= 1'b0;
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable_cross <= 1'b0;
      command_cross <= 1'b0;
    end else begin
      enable_cross <= enable;
      command_cross <= command_toggle;
    end
  end

  // A fabric reset ends the wait for an acknowledge, and the snapshot
  // registers then keep their values.
  always_ff @(posedge pclk) begin
    if (command_write) begin
      in_flight <= !fabric_reset;
      busy <= pwdata_q[1] && !fabric_reset;
    end else if (!rst_n || fabric_reset || (in_flight && ack_edge)) begin
      in_flight <= 1'b0;
      busy <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      generated_snapshot <= 64'd0;
      written_snapshot <= 64'd0;
    end else if (busy && ack_edge && !fabric_reset) begin
      generated_snapshot <= generated_held;
      written_snapshot <= written_held;
    end
  end

  logic aborted_clear;

  assign aborted_clear = write_done && index_q == STATUS && pwdata_q[4];

  always_ff @(posedge pclk) begin
    if (!rst_n && !aborted_clear) begin
      aborted <= 1'b0;
    end else if (fabric_reset) begin
      aborted <= 1'b1;
    end else if (aborted_clear) begin
      aborted <= 1'b0;
    end
  end

  // CONFIGURATION
  always_ff @(posedge pclk) begin
    if (config_write && index_q == COMP_SEL) begin
      comp_sel <= pwdata_q[SELECT_BITS-1:0];
    end else if (!rst_n) begin
      for (int k = 0; k < CAPTURE_DWORDS; k++) begin
        comp_sel[3*k +: 3] <= 3'(k);
      end
    end
  end

  for (genvar b = 0; b < NB; b++) begin : g_buffer
    logic [3:0] hit;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign hit[w] = config_write && index_q == BUF_FIRST + 10'(4 * b + w);
    end

    always_ff @(posedge pclk) begin
      if (hit[0]) begin
        base_low[b] <= pwdata_q[31:6];
      end else if (!rst_n) begin
        base_low[b] <= '0;
      end
      if (hit[1]) begin
        base_high[b] <= pwdata_q[7:0];
      end else if (!rst_n) begin
        base_high[b] <= '0;
      end
      if (hit[2]) begin
        size_words[b] <= pwdata_q[31:2];
      end else if (!rst_n) begin
        size_words[b] <= '0;
      end
      if (hit[3]) begin
        buffer_active[b] <= pwdata_q[0];
        buffer_stride[b] <= pwdata_q[13:8];
      end else if (!rst_n) begin
        buffer_active[b] <= 1'b0;
        buffer_stride[b] <= '0;
      end
    end
  end

  for (genvar c = 0; c < NC; c++) begin : g_map
    always_ff @(posedge pclk) begin
      if (config_write && index_q == COMP_MAP_FIRST + 10'(c)) begin
        map_enable[c] <= pwdata_q[0];
        map_buffer[c] <= pwdata_q[2:1];
        map_offset[c] <= pwdata_q[8:4];
      end else if (!rst_n) begin
        map_enable[c] <= 1'b0;
        map_buffer[c] <= '0;
        map_offset[c] <= '0;
      end
    end
  end

  // OVERFLOW EVENT
  // The acknowledge follows the synchronized request without a reset, so a
  // reset of the APB side makes no second event for a request that is up.
  // ovf_event_pclk has no load in this stepping and must be kept through synthesis.
  // verilator lint_off UNUSEDSIGNAL
  logic ovf_event_pclk;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge pclk) begin
    ovf_ack <= ovf_request_sync;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ovf_event_pclk <= 1'b0;
    end else begin
      ovf_event_pclk <= ovf_request_sync && !ovf_ack;
    end
  end

endmodule
