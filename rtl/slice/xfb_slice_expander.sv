// Read sequencing, bank conflict steps and result control of a slice.
module xfb_slice_expander
  import xfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic arm,
  input  logic [8:0] arm_count,
  input  logic go,
  input  logic hold,

  input  logic index_write,
  output logic index_read,
  output logic [7:0] index_row,
  output logic index_freeze,
  input  logic [23:0] index_data,

  output logic [3:0] vertex_read,
  output logic [3:0][5:0] vertex_row,
  output logic primitive_read,
  output logic [7:0] primitive_row,
  output logic freeze,

  output logic [2:0][1:0] select_bank,
  output logic [1:0] held_load,
  output logic [1:0] held_use,
  output logic result_load,

  output logic res_valid,
  output logic res_last,
  output logic res_empty,
  output logic res_tail
);

  // WORKGROUP STATE
  logic active;             // armed or draining
  logic started;            // go taken
  logic go_pending;         // go seen in a hold cycle
  logic last_issued;        // last triangle fully read
  logic issue_done;
  logic empty;              // zero-triangle workgroup
  logic [7:0] next_row;
  logic [7:0] last_row;

  // INDEX READ STAGE
  logic d_valid;
  logic d_last;
  logic d_empty;
  logic [7:0] d_row;

  // VERTEX ISSUE STAGE
  logic x_valid;
  logic x_last;
  logic x_empty;
  logic [7:0] x_row;
  logic [1:0] x_step;

  // MACRO OUTPUT STAGE
  logic r_valid;
  logic r_final;
  logic r_last;
  logic r_empty;
  logic [2:0][1:0] r_bank;
  logic [1:0] r_held_load;
  logic [1:0] r_held_use;

  // READ REGISTER STAGE
  logic q_valid;
  logic q_final;
  logic q_last;
  logic q_empty;
  logic [2:0][1:0] q_bank;
  logic [1:0] q_held_load;
  logic [1:0] q_held_use;

  logic arm_take;
  logic launch;
  logic wait_go;
  logic [7:0] arm_last_row;
  logic [2:0][1:0] bank;
  logic [2:0][5:0] row;
  logic same01;
  logic same02;
  logic same12;
  logic rank1;
  logic [1:0] rank2;
  logic [1:0] steps;
  logic x_final;
  logic stall;
  logic [7:0] issue_row;
  logic issue_empty;
  logic issue_last;
  logic issue;
  logic fire;
  logic final_fire;
  logic present;
  logic finish;
  logic tail_set;

  // ARM AND GO
  // An armed slice stops once its first result waits in the read registers,
  // with the same freeze as hold, until go lets it present the result.
  assign arm_take = arm && !active;
  assign launch = !hold && !started && (go || go_pending) && (active || arm_take);
  assign wait_go = q_valid && q_final && !started && !launch;
  assign freeze = hold || wait_go;

  assign arm_last_row = arm_count[8] ? 8'hff : arm_count[7:0] - 8'd1;

  // BANK CONFLICTS
  assign bank[0] = index_data[1:0];
  assign bank[1] = index_data[9:8];
  assign bank[2] = index_data[17:16];
  assign row[0] = index_data[7:2];
  assign row[1] = index_data[15:10];
  assign row[2] = index_data[23:18];

  assign same01 = bank[0] == bank[1];
  assign same02 = bank[0] == bank[2];
  assign same12 = bank[1] == bank[2];
  assign rank1 = same01;
  assign rank2 = {1'b0, same02} + {1'b0, same12};
  assign steps = (same01 && same02) ? 2'd2 : {1'b0, same01 || same02 || same12};

  assign x_final = x_empty || x_step == steps;
  assign stall = x_valid && !x_final;

  // INDEX READS
  assign issue_row = arm_take ? 8'd0 : next_row;
  assign issue_empty = arm_take ? arm_count == 9'd0 : empty;
  assign issue_last = issue_empty || issue_row == (arm_take ? arm_last_row : last_row);
  assign issue = !freeze && !stall && !index_write && (arm_take || (active && !issue_done));

  assign index_read = issue && !issue_empty;
  assign index_row = issue_row;
  assign index_freeze = freeze || stall;

  // VERTEX AND PRIMITIVE READS
  assign fire = x_valid && !freeze;
  assign final_fire = fire && x_final;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] hit;

    assign hit[0] = bank[0] == 2'(b) && x_step == 2'd0;
    assign hit[1] = bank[1] == 2'(b) && x_step == {1'b0, rank1};
    assign hit[2] = bank[2] == 2'(b) && x_step == rank2;

    assign vertex_read[b] = fire && !x_empty && hit != 3'b000;
    assign vertex_row[b] = ({6{hit[0]}} & row[0]) | ({6{hit[1]}} & row[1]) | ({6{hit[2]}} & row[2]);
  end

  assign primitive_read = final_fire && !x_empty;
  assign primitive_row = x_row;

  // RESULT
  assign present = q_valid && q_final && !freeze;
  assign finish = present && q_last;
  assign result_load = present && !q_empty;
  assign held_load = (q_valid && !q_empty && !freeze) ? q_held_load : 2'b00;
  assign held_use = q_held_use;
  assign select_bank = q_bank;

  // The tail leaves with the last triangle's final read, which is TAIL_LEAD
  // cycles ahead of its result, or with go when that read came before it.
  assign tail_set = (final_fire && x_last && (started || launch)) || (launch && last_issued);

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
      go_pending <= 1'b0;
      last_issued <= 1'b0;
      issue_done <= 1'b0;
      empty <= 1'b0;
      next_row <= 8'd0;
      last_row <= 8'd0;
    end else begin
      if (arm_take) begin
        active <= 1'b1;
        empty <= issue_empty;
        last_row <= arm_last_row;
        next_row <= 8'd0;
        issue_done <= 1'b0;
      end
      if (issue) begin
        next_row <= issue_row + 8'd1;
        issue_done <= issue_last;
      end
      if (hold && go && !started && (active || arm_take)) begin
        go_pending <= 1'b1;
      end
      if (launch) begin
        started <= 1'b1;
        go_pending <= 1'b0;
      end
      if (final_fire && x_last) begin
        last_issued <= 1'b1;
      end
      if (finish) begin
        active <= 1'b0;
        started <= 1'b0;
        last_issued <= 1'b0;
      end
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
      d_empty <= 1'b0;
    end else if (!index_freeze) begin
      d_valid <= issue;
      d_last <= issue_last;
      d_empty <= issue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!index_freeze) begin
      d_row <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_last <= 1'b0;
      x_empty <= 1'b0;
      x_step <= 2'd0;
    end else if (!freeze) begin
      if (stall) begin
        x_step <= x_step + 2'd1;
      end else begin
        x_valid <= d_valid;
        x_last <= d_last;
        x_empty <= d_empty;
        x_step <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!index_freeze) begin
      x_row <= d_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_final <= 1'b0;
      r_last <= 1'b0;
      r_empty <= 1'b0;
      q_valid <= 1'b0;
      q_final <= 1'b0;
      q_last <= 1'b0;
      q_empty <= 1'b0;
    end else if (!freeze) begin
      r_valid <= x_valid;
      r_final <= x_valid && x_final;
      r_last <= x_valid && x_last;
      r_empty <= x_valid && x_empty;
      q_valid <= r_valid;
      q_final <= r_final;
      q_last <= r_last;
      q_empty <= r_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      r_bank <= bank;
      r_held_load[0] <= x_step == 2'd0 && (same01 || same02);
      r_held_load[1] <= x_step == {1'b0, rank1} && same12;
      r_held_use[0] <= same01 || same02;
      r_held_use[1] <= same12;
      q_bank <= r_bank;
      q_held_load <= r_held_load;
      q_held_use <= r_held_use;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_empty <= 1'b0;
      res_tail <= 1'b0;
    end else if (!hold) begin
      res_valid <= present;
      res_last <= finish;
      res_empty <= present && q_empty;
      res_tail <= tail_set;
    end
  end

`ifndef SYNTHESIS
  // TAIL CHECK
  // Ages count cycles without hold, as the top's hand-over registers do.
  logic [2:0] launch_age;
  logic [2:0] tail_age;
  logic [2:0] tail_distance;
  logic [2:0] tail_expected;
  logic tail_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_age <= 3'd7;
      tail_age <= 3'd7;
      tail_seen <= 1'b0;
    end else if (!hold) begin
      if (launch) begin
        tail_seen <= 1'b0;
      end else if (res_tail) begin
        tail_seen <= 1'b1;
      end
      if (launch) begin
        launch_age <= 3'd1;
      end else if (launch_age != 3'd7) begin
        launch_age <= launch_age + 3'd1;
      end
      if (res_tail) begin
        tail_age <= 3'd1;
      end else if (tail_age != 3'd7) begin
        tail_age <= tail_age + 3'd1;
      end
    end
  end

  assign tail_distance = res_tail ? 3'd0 : tail_age;
  assign tail_expected = (launch_age - 3'd1 < 3'(TAIL_LEAD)) ? launch_age - 3'd1 : 3'(TAIL_LEAD);

  tail_before_last: assert property (
    @(posedge clk) disable iff (!rst_n)
    !hold && res_valid && res_last |-> tail_distance == tail_expected
  ) else $error("res_tail %0d cycles before the last result, expected %0d", tail_distance, tail_expected);

  last_after_tail: assert property (
    @(posedge clk) disable iff (!rst_n)
    !hold && tail_distance == 3'(TAIL_LEAD) && launch_age > 3'(TAIL_LEAD + 1) |-> res_valid && res_last
  ) else $error("no last result %0d cycles after res_tail", TAIL_LEAD);

  one_tail: assert property (
    @(posedge clk) disable iff (!rst_n)
    !hold && res_tail |-> !tail_seen
  ) else $error("second res_tail in one drain");

  arm_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    arm && !hold |-> !active || $past(arm)
  ) else $error("arm while the slice is busy");
`endif

endmodule
