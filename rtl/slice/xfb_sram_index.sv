// Index triplets of a slice, with the read register beside the macro.
module xfb_sram_index (
  input  logic clk,
  input  logic rst_n,

  input  logic write,
  input  logic [7:0] write_row,
  input  logic [31:0] write_data,

  input  logic read,
  input  logic [7:0] read_row,
  input  logic freeze,
  output logic [31:0] early_data,       // macro output, a cycle ahead of read_data
  output logic [23:8] read_data         // vertices 1 and 2; vertex 0 is used from the macro
);

  logic [7:0] address;
  logic enable;
  logic [7:0] last_row;
  logic last_read;

  // PORT SELECT
  // A frozen port reads its last row again, so that the macro output
  // stays valid for the expander and the read register.
  always_comb begin
    if (write) begin
      address = write_row;
      enable = 1'b1;
    end else if (freeze) begin
      address = last_row;
      enable = last_read;
    end else begin
      address = read_row;
      enable = read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else begin
      last_read <= enable && !write;
    end
  end

  always_ff @(posedge clk) begin
    last_row <= address;
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (last_read && !freeze) begin
      read_data <= early_data[23:8];
    end
  end

  fakeram7_256x32 u_ram (
    .rd_out  (early_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
