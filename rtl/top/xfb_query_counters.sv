// Primitives generated and written, with the holding registers that a snapshot fills.
module xfb_query_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tri_generated,
  input  logic        tri_written,
  input  logic        clear,
  input  logic        take,

  output logic [63:0] generated_held,
  output logic [63:0] written_held
);

  logic        generated_pulse;
  logic        written_pulse;
  logic [63:0] generated_count;
  logic [63:0] written_count;

  // PULSES FROM THE PACKER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generated_pulse <= 1'b0;
      written_pulse <= 1'b0;
    end else begin
      generated_pulse <= tri_generated;
      written_pulse <= tri_written;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      generated_count <= 64'd0;
    end else if (generated_pulse) begin
      generated_count <= generated_count + 64'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written_count <= 64'd0;
    end else if (written_pulse) begin
      written_count <= written_count + 64'd1;
    end
  end

  // HOLDING REGISTERS
  // These have no reset, so that a fabric reset cannot change them while the
  // APB side copies them. They change only on a snapshot.
  always_ff @(posedge clk) begin
    if (take) begin
      generated_held <= generated_count;
      written_held <= written_count;
    end
  end

endmodule
