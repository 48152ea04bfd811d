// Synchronizers between the APB clock and the fabric clock.
module xfb_cdc #(
  parameter int STATUS_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,

  // APB TO FABRIC
  input  logic                   enable_pclk,
  input  logic                   command_pclk,
  input  logic                   apb_running_pclk,
  input  logic                   ovf_ack_pclk,
  output logic                   enable_clk,
  output logic                   command_clk,
  output logic                   apb_running_clk,
  output logic                   ovf_ack_clk,

  // FABRIC TO APB
  input  logic                   ack_clk,
  input  logic                   ovf_request_clk,
  input  logic [STATUS_BITS-1:0] status_clk,
  output logic                   ack_pclk,
  output logic                   ovf_request_pclk,
  output logic [STATUS_BITS-1:0] status_pclk
);

  // APB TO FABRIC
  // These reset with the fabric, and the fabric's edge registers wait for
  // them to refill after its reset.
  xfb_sync u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_pclk),
    .q     (enable_clk)
  );

  xfb_sync u_sync_command (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_pclk),
    .q     (command_clk)
  );

  xfb_sync u_sync_apb_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_running_pclk),
    .q     (apb_running_clk)
  );

  xfb_sync u_sync_overflow_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ovf_ack_pclk),
    .q     (ovf_ack_clk)
  );

  // FABRIC TO APB
  // These have no reset. They follow the fabric through a reset of the APB
  // side, so that an acknowledge in flight is neither lost nor made twice
  // once that reset ends.
  xfb_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_clk),
    .q     (ack_pclk)
  );

  xfb_sync u_sync_overflow (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ovf_request_clk),
    .q     (ovf_request_pclk)
  );

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    xfb_sync u_sync_status (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (status_clk[i]),
      .q     (status_pclk[i])
    );
  end

endmodule
