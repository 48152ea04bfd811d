// Record layout derived from the buffer and component configuration when capture starts.
module xfb_packer_config
  import xfb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 load,

  input  logic [NUM_BUFFERS*6-1:0]             cfg_stride,
  input  logic [NUM_BUFFERS-1:0]               cfg_active,
  input  logic [NUM_COMPONENTS-1:0]            cfg_comp_en,
  input  logic [NUM_COMPONENTS*2-1:0]          cfg_comp_buf,
  input  logic [NUM_COMPONENTS*5-1:0]          cfg_comp_off,

  output logic [NUM_BUFFERS-1:0]               receive,        // buffer takes every captured triangle
  output logic [NUM_BUFFERS-1:0][6:0]          record_length,  // three records, in dwords
  output logic [NUM_BUFFERS-1:0][3:0]          last_span,      // dwords in the last pass, minus one
  output logic [NUM_BUFFERS-1:0][2:0]          extra_passes,   // passes after the first
  output logic [NUM_COMPONENTS-1:0]            comp_valid,
  output logic [NUM_COMPONENTS-1:0][1:0]       comp_buffer,
  output logic [NUM_COMPONENTS-1:0][2:0][6:0]  comp_position   // dword of each vertex's copy from the triangle start
);

  localparam int NB = NUM_BUFFERS;
  localparam int NC = NUM_COMPONENTS;

  logic [NB-1:0][5:0] stride;
  logic [NB-1:0]      stride_ok;
  logic [NB-1:0][6:0] length;
  logic [NB-1:0][6:0] length_less_one;
  logic [NB-1:0]      takes;

  logic [NC-1:0][1:0]      buffer;
  logic [NC-1:0][4:0]      offset;
  logic [NC-1:0][5:0]      comp_stride;
  logic [NC-1:0]           shadowed;
  logic [NC-1:0]           valid;
  logic [NC-1:0][2:0][6:0] position;

  // BUFFERS
  always_comb begin
    for (int b = 0; b < NB; b++) begin
      stride[b] = cfg_stride[6*b +: 6];
      stride_ok[b] = (stride[b] != 6'd0) && (stride[b] <= 6'd32);
      length[b] = {stride[b], 1'b0} + {1'b0, stride[b]};
      length_less_one[b] = length[b] - 7'd1;
    end
  end

  // COMPONENTS
  // A component is dropped where a higher-numbered one lands on the same dword.
  always_comb begin
    for (int c = 0; c < NC; c++) begin
      buffer[c] = cfg_comp_buf[2*c +: 2];
      offset[c] = cfg_comp_off[5*c +: 5];
      comp_stride[c] = stride[buffer[c]];
    end
    for (int c = 0; c < NC; c++) begin
      shadowed[c] = 1'b0;
      for (int h = c + 1; h < NC; h++) begin
        if (cfg_comp_en[h] && (buffer[h] == buffer[c]) && (offset[h] == offset[c])) begin
          shadowed[c] = 1'b1;
        end
      end
      valid[c] = cfg_comp_en[c] && cfg_active[buffer[c]] && stride_ok[buffer[c]]
                 && ({1'b0, offset[c]} < comp_stride[c]) && !shadowed[c];
      position[c][0] = {2'b00, offset[c]};
      position[c][1] = {1'b0, comp_stride[c]} + {2'b00, offset[c]};
      position[c][2] = {comp_stride[c], 1'b0} + {2'b00, offset[c]};
    end
    for (int b = 0; b < NB; b++) begin
      takes[b] = 1'b0;
      for (int c = 0; c < NC; c++) begin
        if (valid[c] && (buffer[c] == 2'(b))) begin
          takes[b] = 1'b1;
        end
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive <= '0;
      record_length <= '0;
      last_span <= '0;
      extra_passes <= '0;
      comp_valid <= '0;
      comp_buffer <= '0;
      comp_position <= '0;
    end else if (load) begin
      for (int b = 0; b < NB; b++) begin
        receive[b] <= takes[b];
        record_length[b] <= length[b];
        last_span[b] <= length_less_one[b][3:0];
        extra_passes[b] <= length_less_one[b][6:4];
      end
      comp_valid <= valid;
      comp_buffer <= buffer;
      comp_position <= position;
    end
  end

endmodule
