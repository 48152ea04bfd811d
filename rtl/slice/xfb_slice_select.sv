// Captured dwords of one vertex from the registered bank outputs.
module xfb_slice_select
  import xfb_pkg::*;
(
  input  logic [3:0][7:0][31:0] bank_data,
  input  logic [1:0] bank,
  input  logic [3*CAPTURE_DWORDS-1:0] comp_sel,
  output logic [CAPTURE_DWORDS-1:0][31:0] captured
);

  logic [7:0][31:0] vertex;

  assign vertex = bank_data[bank];

  for (genvar k = 0; k < CAPTURE_DWORDS; k++) begin : g_dword
    assign captured[k] = vertex[comp_sel[3*k +: 3]];
  end

endmodule
