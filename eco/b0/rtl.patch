--- a/rtl/packer/xfb_packer_append.sv
+++ b/rtl/packer/xfb_packer_append.sv
@@ -80,6 +80,7 @@
   logic [NB-1:0][29:0] room;      // dwords left
   logic [NB-1:0]       fits;      // room holds one more triangle
   logic [NB-1:0]       stopped_q;
+  logic                placing;    // no triangle has failed to fit since start or restart
   logic                reposition; // start or restart reaches the loop
   logic [1:0]          settle;     // no issue while a command reaches the loop
   logic                may_issue;
@@ -210,13 +211,18 @@
   // registered result gates the loop's update. The beat advances by the record
   // length's beats, plus one where the dword in the beat wraps; both sums are made
   // beside the wrap test.
+  // A triangle is placed only if it fits in every buffer that takes it. The first
+  // one that does not fit clears placing, and nothing is placed until the next
+  // start or restart, while the fit test goes on stopping buffers.
   always_comb begin
     for (int b = 0; b < NB; b++) begin
-      fits_once[b] = (room[b] >= {23'd0, record_length[b]});
-      fits_twice[b] = (room[b] >= {22'd0, record_length[b], 1'b0});
       takes[b] = receive[b] && !stopped_q[b];
-      placed[b] = triangle && takes[b] && fits[b];
       overflow[b] = triangle && takes[b] && !fits[b];
+    end
+    for (int b = 0; b < NB; b++) begin
+      fits_once[b] = (room[b] >= {23'd0, record_length[b]});
+      fits_twice[b] = (room[b] >= {22'd0, record_length[b], 1'b0});
+      placed[b] = triangle && takes[b] && fits[b] && placing && (overflow == '0);
       low_step[b] = {1'b0, low[b]} + {1'b0, record_length[b][3:0]};
       beat_step[b] = beat[b] + {31'd0, record_length[b][6:4]};
       beat_step_carry[b] = beat[b] + {31'd0, record_length[b][6:4]} + 34'd1;
@@ -233,7 +239,13 @@
       room <= '0;
       fits <= '0;
       stopped_q <= '0;
+      placing <= 1'b1;
     end else begin
+      if (reposition) begin
+        placing <= 1'b1;
+      end else if (overflow != '0) begin
+        placing <= 1'b0;
+      end
       for (int b = 0; b < NB; b++) begin
         fits[b] <= placed[b] ? fits_twice[b] : fits_once[b];
         if (reposition) begin
--- a/rtl/top/xfb_apb_regs.sv
+++ b/rtl/top/xfb_apb_regs.sv
@@ -69,6 +69,7 @@
   logic [63:0]         written_snapshot;
   logic                enable;
   logic                aborted;
+  logic                overflow;     // STATUS.OVERFLOW, sticky
   logic                busy;
   logic                in_flight;
 
@@ -99,6 +100,7 @@
         value[4] = aborted;
         value[5] = busy;
         value[8 +: NB] = status_sync[3 +: NB];
+        value[12] = overflow;
       end
       PARAMS: value[3:0] = 4'(CAPTURE_DWORDS);
       COMP_SEL: value[SELECT_BITS-1:0] = comp_sel;
@@ -343,10 +345,7 @@
   // OVERFLOW EVENT
   // The acknowledge follows the synchronized request without a reset, so a
   // reset of the APB side makes no second event for a request that is up.
-  // ovf_event_pclk has no load in this stepping and must be kept through synthesis.
-  // verilator lint_off UNUSEDSIGNAL
   logic ovf_event_pclk;
-  // verilator lint_on UNUSEDSIGNAL
 
   always_ff @(posedge pclk) begin
     ovf_ack <= ovf_request_sync;
@@ -360,4 +359,19 @@
     end
   end
 
+  // An event in the cycle of a clearing write sets the flag, so that no stop is lost.
+  logic overflow_clear;
+
+  assign overflow_clear = write_done && index_q == STATUS && pwdata_q[12];
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else if (ovf_event_pclk) begin
+      overflow <= 1'b1;
+    end else if (overflow_clear) begin
+      overflow <= 1'b0;
+    end
+  end
+
 endmodule
