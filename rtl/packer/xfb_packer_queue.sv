// Input queue of the packer, which raises hold before the results in flight can overrun it.
module xfb_packer_queue
  import xfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                res_valid,
  input  logic                res_last,
  input  logic                res_empty,
  input  logic [RES_BITS-1:0] res_data,
  input  logic                reselect,       // start that changes COMP_SEL: the entries are not written

  input  logic                issue,          // head taken by the append stage
  input  logic [1:0]          release_count,  // oldest entries no longer read
  input  logic [5:0]          read_select,    // one-hot entry, or none
  output logic [RES_BITS-1:0] read_data,

  output logic                head_valid,
  output logic                head_valid_next,
  output logic                head_last,
  output logic                head_empty,
  output logic                head_empty_next,
  output logic [5:0]          head_select,

  output logic                hold,
  output logic                active          // entries held or hold still in flight
);

  localparam int DEPTH = 6;

  // A hold value takes effect at the queue's input three cycles after it is
  // registered, as the select pipeline sees it through the top's two registers.
  // Hold is raised when the entries in use, plus one result for each of the last
  // three hold values that was 0, could fill the queue. In steady flow that is
  // three entries in use, and hold falls as soon as an entry frees, so the queue
  // does not run dry while the pipeline still holds results for it. While frozen,
  // the pipeline's last register repeats its result in the following cycle, and
  // such a repeat is not taken.

  logic [DEPTH-1:0][RES_BITS-1:0] entry_data;
  logic [DEPTH-1:0]                entry_last;
  logic [DEPTH-1:0]                entry_empty;

  logic [2:0]       write_ptr;
  logic [DEPTH-1:0] issue_ptr;   // one-hot, as it drives the crossbar's read select
  logic [2:0]       used;        // written and not released
  logic [2:0]       waiting;     // written and not issued
  logic [2:0]       hold_delay;  // hold as the select pipeline's last register sees it

  logic       accept;
  logic [2:0] used_next;
  logic [2:0] waiting_next;
  logic [1:0] admitted;      // results that hold values now in flight still let in
  logic [3:0] claimed;

  // ACCEPT
  assign accept = res_valid && !hold_delay[2];
  assign used_next = used + {2'b00, accept} - {1'b0, release_count};
  assign waiting_next = waiting + {2'b00, accept} - {2'b00, issue};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept && (write_ptr == 3'(i))) begin
        entry_data[i] <= res_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= '0;
      entry_empty <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (accept && (write_ptr == 3'(i))) begin
          entry_last[i] <= res_last;
          entry_empty[i] <= res_empty || reselect;
        end else if (reselect) begin
          entry_empty[i] <= 1'b1;
        end
      end
    end
  end

  // POINTERS AND LEVELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= DEPTH'(1);
      used <= '0;
      waiting <= '0;
    end else begin
      if (accept) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (issue) begin
        issue_ptr <= {issue_ptr[DEPTH-2:0], issue_ptr[DEPTH-1]};
      end
      used <= used_next;
      waiting <= waiting_next;
    end
  end

  // HOLD
  assign admitted = {1'b0, !hold} + {1'b0, !hold_delay[0]} + {1'b0, !hold_delay[1]};
  assign claimed = {1'b0, used_next} + {2'b00, admitted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_delay <= '0;
    end else begin
      hold <= (claimed >= 4'(DEPTH));
      hold_delay <= {hold_delay[1:0], hold};
    end
  end

  // HEAD AND READ PORT
  assign head_valid = (waiting != 3'd0);
  assign head_valid_next = (waiting_next != 3'd0);
  assign head_select = issue_ptr;

  // Kind of the next head, which may be the result arriving now.
  logic [DEPTH-1:0] next_head;

  assign next_head = issue ? {issue_ptr[DEPTH-2:0], issue_ptr[DEPTH-1]} : issue_ptr;

  always_comb begin
    head_empty_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_head[i]) begin
        head_empty_next = (accept && (write_ptr == 3'(i))) ? res_empty : entry_empty[i];
      end
    end
  end

  always_comb begin
    head_last = 1'b0;
    head_empty = 1'b0;
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_last = head_last || (issue_ptr[i] && entry_last[i]);
      head_empty = head_empty || (issue_ptr[i] && entry_empty[i]);
      read_data = read_data | ({RES_BITS{read_select[i]}} & entry_data[i]);
    end
  end

  assign active = (used != 3'd0) || hold || (hold_delay != 3'b000);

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
      assert (!(accept && (used == 3'(DEPTH)) && (release_count == 2'd0)));
      assert (!(issue && !head_valid));
    end
  end
`endif

endmodule
