// West ingress: shader writes and workgroup descriptors, taken in the order of acceptance.
module xfb_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [11:0]  sw_addr,
  input  logic [255:0] sw_data,

  input  logic         wgd_valid,
  output logic         wgd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  wgd_data,        // only kind, slice and triangle count are used
  // verilator lint_on UNUSEDSIGNAL

  input  logic [3:0]   slice_free,
  input  logic [3:0]   slice_filling,

  output logic         write_send,
  output logic [1:0]   write_slice,
  output logic [1:0]   write_kind,
  output logic [7:0]   write_index,
  output logic [255:0] write_data,

  output logic         begin_valid,
  output logic         end_valid,
  output logic [1:0]   descriptor_slice,
  output logic [8:0]   end_count
);

  localparam int WRITE_WIDTH = 12 + 256;
  localparam int DESCRIPTOR_WIDTH = 12;

  // QUEUES
  logic                        write_head_valid;
  logic                        write_head_first;
  logic [WRITE_WIDTH-1:0]      write_head;
  logic [1:0]                  write_stored;
  logic                        write_pop;
  logic                        write_pop_stored;

  logic                        descriptor_head_valid;
  logic                        descriptor_head_first;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_head;
  logic [1:0]                  descriptor_stored;
  logic                        descriptor_pop;
  logic                        descriptor_pop_stored;

  xfb_ingress_queue #(
    .WIDTH (WRITE_WIDTH)
  ) u_write_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_valid       (sw_valid),
    .port_data        ({sw_data, sw_addr}),
    .port_ready       (sw_ready),
    .other_stored     (descriptor_stored),
    .other_pop_stored (descriptor_pop_stored),
    .pop              (write_pop),
    .head_valid       (write_head_valid),
    .head_first       (write_head_first),
    .head_data        (write_head),
    .stored           (write_stored),
    .pop_stored       (write_pop_stored)
  );

  // Only the kind, slice and triangle count of a descriptor are registered.
  xfb_ingress_queue #(
    .WIDTH (DESCRIPTOR_WIDTH)
  ) u_descriptor_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_valid       (wgd_valid),
    .port_data        ({wgd_data[16:8], wgd_data[2:0]}),
    .port_ready       (wgd_ready),
    .other_stored     (write_stored),
    .other_pop_stored (write_pop_stored),
    .pop              (descriptor_pop),
    .head_valid       (descriptor_head_valid),
    .head_first       (descriptor_head_first),
    .head_data        (descriptor_head),
    .stored           (descriptor_stored),
    .pop_stored       (descriptor_pop_stored)
  );

  // WRITES
  // A write to a slice that is not filling, or of the reserved kind, is dropped.
  logic write_ready;

  assign write_slice = write_head[11:10];
  assign write_kind = write_head[9:8];
  assign write_index = write_head[7:0];
  assign write_data = write_head[WRITE_WIDTH-1:12];

  assign write_ready = write_head_valid && write_head_first;
  assign write_pop = write_ready;
  assign write_send = write_ready && slice_filling[write_slice] && write_kind != 2'd3;

  // DESCRIPTORS
  // A begin waits at the head until its slice is free. An end for a slice
  // that is not filling is dropped.
  logic       descriptor_ready;
  logic       descriptor_end;
  logic [8:0] descriptor_count;

  assign descriptor_end = descriptor_head[0];
  assign descriptor_slice = descriptor_head[2:1];
  assign descriptor_count = descriptor_head[11:3];

  assign descriptor_ready = descriptor_head_valid && descriptor_head_first;
  assign begin_valid = descriptor_ready && !descriptor_end && slice_free[descriptor_slice];
  assign end_valid = descriptor_ready && descriptor_end && slice_filling[descriptor_slice];
  assign descriptor_pop = begin_valid || (descriptor_ready && descriptor_end);

  assign end_count = (descriptor_count > 9'd256) ? 9'd256 : descriptor_count;

endmodule
