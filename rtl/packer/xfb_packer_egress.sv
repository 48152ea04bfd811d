// Write queue, AXI write channels and response counting of the packer.
module xfb_packer_egress
  import xfb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         first_write,
  input  logic [33:0]  first_beat,
  input  logic [15:0]  first_strobe,
  input  logic [511:0] first_data,
  input  logic         second_write,
  input  logic [33:0]  second_beat,
  input  logic [15:0]  second_strobe,
  input  logic [511:0] second_data,

  input  logic         pass_valid,
  input  logic [1:0]   pass_writes,
  input  logic [1:0]   xbar_writes,
  output logic         stall,
  output logic         stall_next,

  input  logic         clear_error,
  output logic         axi_error,
  output logic         idle,

  output logic [33:0]  aw_beat,
  output logic         aw_valid,
  input  logic         axi_awready,
  output logic [15:0]  w_strobe,      // one bit per dword
  output logic [511:0] w_data,
  output logic         w_valid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready
);

  localparam int DEPTH = 5;

  // Five entries let two passes of two writes each follow one another without a
  // stall while the L2 takes a write every cycle, as a freed entry is seen a cycle late.

  logic [DEPTH-1:0][33:0]  entry_beat;
  logic [DEPTH-1:0][15:0]  entry_strobe;
  logic [DEPTH-1:0][511:0] entry_data;
  logic [DEPTH-1:0]        entry_filled;   // at least one strobe

  logic [2:0] write_ptr;
  logic [1:0] write_count;
  logic [2:0] second_slot;

  logic [2:0] aw_next;      // entry after the one last loaded, as counted a cycle late
  logic [2:0] aw_pending;   // entries not yet loaded into the AW register, a cycle late
  logic       aw_loaded;    // AW register took an entry at the last edge
  logic [2:0] aw_source;
  logic       aw_available;
  logic       aw_take;

  logic [2:0] w_next;
  logic [2:0] w_pending;
  logic       w_loaded;
  logic [2:0] w_source;
  logic       w_available;
  logic       w_take;

  logic [2:0] aw_held;
  logic [2:0] w_held;
  logic       aw_ahead;     // AW register has taken entries that W has not
  logic       aw_allowed;
  logic       w_allowed;
  logic       aw_bypass;
  logic       aw_room;      // one more write may be presented without the response count wrapping
  logic       w_bypass;
  logic       first_filled;
  logic [2:0] occupied;
  logic [3:0] demand;

  function automatic logic [2:0] step(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // WRITE QUEUE
  assign write_count = {1'b0, first_write} + {1'b0, second_write};
  assign second_slot = first_write ? step(write_ptr) : write_ptr;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_write && (write_ptr == 3'(i))) begin
        entry_beat[i] <= first_beat;
        entry_strobe[i] <= first_strobe;
        entry_data[i] <= first_data;
      end else if (second_write && (second_slot == 3'(i))) begin
        entry_beat[i] <= second_beat;
        entry_strobe[i] <= second_strobe;
        entry_data[i] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (first_write && (write_ptr == 3'(i))) begin
          entry_filled[i] <= (first_strobe != 16'd0);
        end else if (second_write && (second_slot == 3'(i))) begin
          entry_filled[i] <= (second_strobe != 16'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (second_write) begin
      write_ptr <= step(second_slot);
    end else if (first_write) begin
      write_ptr <= step(write_ptr);
    end
  end

  // AW AND W REGISTERS
  // The raw readies only enable these registers. Queue state follows from the
  // registered load flags, so each channel reads one entry past its count after a load.
  assign aw_available = (aw_pending != 3'd0) && !((aw_pending == 3'd1) && aw_loaded);
  assign aw_source = aw_loaded ? step(aw_next) : aw_next;
  assign aw_take = !aw_valid || axi_awready;
  assign w_available = (w_pending != 3'd0) && !((w_pending == 3'd1) && w_loaded);
  assign w_source = w_loaded ? step(w_next) : w_next;
  assign w_take = !w_valid || axi_wready;

  // W takes an entry only with or after AW. AW presents a write ahead of W only
  // while W holds a beat. Otherwise W could still be passing over entries without
  // strobes, and the write would start alone from idle channels.
  assign aw_ahead = (aw_held != w_held);
  assign aw_allowed = (!aw_ahead || w_valid) && aw_room;
  assign w_allowed = aw_ahead || (aw_take && aw_room);

  // A channel with nothing queued takes a new write straight from the beat stage.
  // Its queue slot is still written, for the other channel.
  assign aw_bypass = !aw_available && first_write;
  assign w_bypass = !w_available && first_write;
  assign first_filled = (first_strobe != 16'd0);

  // An idle channel loads zeros, so the registers are known from reset on. An
  // entry without strobes is taken like any other but leaves valid low.
  logic [33:0]  aw_pick_beat;
  logic         aw_pick_filled;
  logic [15:0]  w_pick_strobe;
  logic [511:0] w_pick_data;
  logic         w_pick_filled;

  always_comb begin
    aw_pick_beat = {34{aw_bypass}} & first_beat;
    aw_pick_filled = aw_bypass && first_filled;
    w_pick_strobe = {16{w_bypass}} & first_strobe;
    w_pick_data = {512{w_bypass}} & first_data;
    w_pick_filled = w_bypass && first_filled;
    for (int i = 0; i < DEPTH; i++) begin
      aw_pick_filled = aw_pick_filled || (aw_available && (aw_source == 3'(i)) && entry_filled[i]);
      w_pick_filled = w_pick_filled || (w_available && (w_source == 3'(i)) && entry_filled[i]);
      aw_pick_beat = aw_pick_beat | ({34{aw_available && (aw_source == 3'(i)) && entry_filled[i]}} & entry_beat[i]);
      w_pick_strobe = w_pick_strobe | ({16{w_available && (w_source == 3'(i)) && entry_filled[i]}} & entry_strobe[i]);
      w_pick_data = w_pick_data | ({512{w_available && (w_source == 3'(i)) && entry_filled[i]}} & entry_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_beat <= aw_pick_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_strobe <= w_pick_strobe;
      w_data <= w_pick_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_loaded <= 1'b0;
      w_valid <= 1'b0;
      w_loaded <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_valid <= aw_pick_filled && aw_allowed;
      end
      aw_loaded <= aw_take && (aw_allowed || !aw_pick_filled) && (aw_available || first_write);
      if (w_take) begin
        w_valid <= w_pick_filled && w_allowed;
      end
      w_loaded <= w_take && w_allowed && (w_available || first_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_next <= '0;
      aw_pending <= '0;
      w_next <= '0;
      w_pending <= '0;
    end else begin
      if (aw_loaded) begin
        aw_next <= step(aw_next);
      end
      aw_pending <= aw_pending + {1'b0, write_count} - {2'b00, aw_loaded};
      if (w_loaded) begin
        w_next <= step(w_next);
      end
      w_pending <= w_pending + {1'b0, write_count} - {2'b00, w_loaded};
    end
  end

  // STALL
  // The beat stage may write only into entries that neither channel still needs.
  // Entries loaded in this cycle are not known yet, so they count as held.
  assign aw_held = aw_pending - {2'b00, aw_loaded};
  assign w_held = w_pending - {2'b00, w_loaded};
  assign occupied = (aw_held > w_held) ? aw_held : w_held;
  assign demand = {1'b0, occupied} + {2'b00, write_count}
                  + (stall ? {2'b00, xbar_writes} : {2'b00, pass_valid ? pass_writes : 2'd0});

  assign stall_next = (demand > 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // RESPONSES
  logic       aw_done;
  logic       b_done;
  logic       b_error;
  logic [9:0] outstanding;
  logic [9:0] in_flight;

  // The count holds at most 1,023 writes. The writes in flight grow by at
  // most one a cycle, so a new write is presented only while they stood at
  // 1,021 or fewer in the cycle before.
  assign in_flight = outstanding + {9'd0, aw_done} + {9'd0, aw_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_room <= 1'b1;
    end else begin
      aw_room <= (in_flight <= 10'd1021);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      aw_done <= 1'b0;
      b_done <= 1'b0;
      b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      aw_done <= aw_valid && axi_awready;
      b_done <= axi_bvalid && axi_bready;
      b_error <= axi_bvalid && axi_bready && (axi_bresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      axi_error <= 1'b0;
    end else begin
      if (aw_done && !b_done) begin
        outstanding <= outstanding + 10'd1;
      end else if (!aw_done && b_done && (outstanding != 10'd0)) begin
        outstanding <= outstanding - 10'd1;
      end
      if (b_error) begin
        axi_error <= 1'b1;
      end else if (clear_error) begin
        axi_error <= 1'b0;
      end
    end
  end

  assign idle = !aw_valid && !w_valid && (aw_pending == 3'd0) && (w_pending == 3'd0)
                && !aw_done && (outstanding == 10'd0);

`ifndef SYNTHESIS
  // CHECKS
  // Checks start once the reset has acted: the state is unknown before. A
  // scan shift leaves arbitrary state too, so they wait for the next reset.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !scan_en) begin
      assert (({1'b0, occupied} + {2'b00, write_count}) <= 4'(DEPTH));
      assert (aw_held <= w_held);
      assert (!(b_done && !aw_done && (outstanding == 10'd0)));
      assert (!(aw_done && !b_done && (outstanding == 10'd1023)));
    end
  end
`endif

endmodule
