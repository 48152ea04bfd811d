// Two-entry skid queue of one west ingress channel, with its port registers and acceptance order.
module xfb_ingress_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,

  input  logic [1:0]       other_stored,       // entries waiting in the other channel's queue
  input  logic             other_pop_stored,   // the other channel takes its oldest stored entry

  input  logic             pop,
  output logic             head_valid,
  output logic             head_first,         // nothing of the other channel was accepted before the head
  output logic [WIDTH-1:0] head_data,

  output logic [1:0]       stored,
  output logic             pop_stored
);

  // PORT REGISTERS
  logic             arrival_valid;
  logic [WIDTH-1:0] arrival_data;
  logic             ready_shown;    // ready as the port saw it in the last cycle
  logic             arrived;

  always_ff @(posedge clk) begin
    arrival_valid <= port_valid;
    arrival_data <= port_data;
  end

  assign arrived = arrival_valid && ready_shown;

  // STORED ENTRIES
  // Each entry keeps the number of other-channel entries that were accepted
  // before it and are still waiting. The head goes only when that is 0.
  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0][1:0]       entry_ahead;
  logic [1:0][1:0]       ahead_now;
  logic [1:0]            arrival_ahead;
  logic                  push;
  logic [1:0]            kept;
  logic [1:0]            stored_next;
  logic                  ready_next;

  assign head_valid = (stored != 2'd0) || arrived;
  assign head_data = (stored != 2'd0) ? entry_data[0] : arrival_data;
  assign head_first = (stored != 2'd0) ? (entry_ahead[0] == 2'd0) : (other_stored == 2'd0);

  assign pop_stored = pop && (stored != 2'd0);
  assign push = arrived && !(pop && (stored == 2'd0));
  assign kept = stored - {1'b0, pop_stored};
  assign stored_next = kept + {1'b0, push};
  assign arrival_ahead = other_stored - {1'b0, other_pop_stored};

  for (genvar i = 0; i < 2; i++) begin : g_ahead
    assign ahead_now[i] = (other_pop_stored && entry_ahead[i] != 2'd0) ? entry_ahead[i] - 2'd1 : entry_ahead[i];
  end

  always_ff @(posedge clk) begin
    if (push && kept == 2'd0) begin
      entry_data[0] <= arrival_data;
    end else if (pop_stored) begin
      entry_data[0] <= entry_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (push && kept == 2'd1) begin
      entry_data[1] <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ahead <= '0;
    end else begin
      if (push && kept == 2'd0) begin
        entry_ahead[0] <= arrival_ahead;
      end else if (pop_stored) begin
        entry_ahead[0] <= ahead_now[1];
      end else begin
        entry_ahead[0] <= ahead_now[0];
      end
      if (push && kept == 2'd1) begin
        entry_ahead[1] <= arrival_ahead;
      end else begin
        entry_ahead[1] <= ahead_now[1];
      end
    end
  end

  // READY
  // The write accepted in this cycle is seen only after the edge, so ready
  // falls when the stored entries and a possible arrival fill both places.
  assign ready_next = (stored_next == 2'd0) || (stored_next == 2'd1 && !port_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 2'd0;
      port_ready <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      stored <= stored_next;
      port_ready <= ready_next;
      ready_shown <= port_ready;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted: the state is unknown before.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  no_overrun: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && kept == 2'd2)
  ) else $error("ingress queue overrun");

  pop_only_head: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> head_valid && head_first
  ) else $error("ingress entry taken out of acceptance order");
`endif

endmodule
