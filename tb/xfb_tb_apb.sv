`timescale 1ns/1ps

module xfb_tb_apb (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import xfb_model_pkg::*;

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  xfb_env env;
  bit busy;
  longint accesses;

  int state;
  bit request;
  bit request_write;
  bit [11:0] request_addr;
  bit [31:0] request_data;
  int request_max_waits;
  int done_count;
  bit [31:0] result_data;
  bit result_error;
  int result_waits;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    busy = 0;
    accesses = 0;
    state = IDLE;
    request = 0;
    request_write = 0;
    request_addr = 0;
    request_data = 0;
    request_max_waits = 400;
    done_count = 0;
    result_data = 0;
    result_error = 0;
    result_waits = 0;
  end

  // The sequencer keeps the APB3 phases on nonblocking assignments in one always block
  always @(posedge pclk) begin
    case (state)
      SETUP: begin
        penable <= 1;
        result_waits = 0;
        state = ACCESS;
      end
      ACCESS: begin
        if (pready) begin
          result_data = prdata;
          result_error = pslverr;
          psel <= 0;
          penable <= 0;
          pwrite <= 0;
          state = IDLE;
          accesses++;
          done_count++;
        end else begin
          result_waits++;
          if (result_waits > request_max_waits) begin
            env.fail($sformatf("APB %s of 0x%03h still waiting after %0d cycles",
                               request_write ? "write" : "read", request_addr, result_waits));
            psel <= 0;
            penable <= 0;
            state = IDLE;
            done_count++;
          end
        end
      end
      default: begin
        if (request) begin
          request = 0;
          psel <= 1;
          penable <= 0;
          pwrite <= request_write;
          paddr <= request_addr;
          pwdata <= request_data;
          state = SETUP;
        end
      end
    endcase
  end

  // One APB3 transfer. With at_once set the setup phase is driven at once rather than from the
  // next rising edge, so that it can start in the cycle in which a reset ends.
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output int waits,
                          input bit at_once = 0, input int max_waits = 400);
    int target;
    wait (!busy);
    busy = 1;
    target = done_count + 1;
    request_write = write;
    request_addr = addr;
    request_data = wdata;
    request_max_waits = max_waits;
    if (at_once) begin
      psel = 1;
      penable = 0;
      pwrite = write;
      paddr = addr;
      pwdata = wdata;
      state = SETUP;
    end else
      request = 1;
    wait (done_count == target);
    rdata = result_data;
    error = result_error;
    waits = result_waits;
    busy = 0;
  endtask

endmodule
