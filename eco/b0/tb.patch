Made by make b0-tb-patch from the A0 bench and an edited copy of the B0 bench.
--- a/tb/xfb_model_pkg.sv
+++ b/tb/xfb_model_pkg.sv
@@ -14,6 +14,9 @@
   // Writes younger than this at a fabric reset may never have reached a slice SRAM
   localparam longint RESET_UNCERTAIN_CYCLES = 4000;
 
+  // Stepping B0: the all-buffer overflow rule and STATUS.OVERFLOW
+  localparam bit STEPPING_B0 = 1'b1;
+
   localparam int CMD_START = 0;
   localparam int CMD_STOP = 1;
   localparam int CMD_RESTART = 2;
@@ -316,6 +319,8 @@
     int unsigned offset [NB];
     longint unsigned remaining [NB];
     bit stopped [NB];
+    bit halted;                          // B0: a triangle did not fit, nothing more is placed
+    bit stop_seen;                       // a buffer stopped since the last look at STATUS.OVERFLOW
     bit first_pending [NB];
     int unsigned partial_beat [NB];
     bit [511:0] partial_data [NB];
@@ -341,6 +346,8 @@
       capturing = 0;
       generated = 0;
       written = 0;
+      halted = 0;
+      stop_seen = 0;
       for (int b = 0; b < NB; b++) begin
         offset[b] = 0;
         remaining[b] = 0;
@@ -371,6 +378,8 @@
       other.offset = offset;
       other.remaining = remaining;
       other.stopped = stopped;
+      other.halted = halted;
+      other.stop_seen = stop_seen;
       other.first_pending = first_pending;
       other.partial_beat = partial_beat;
       other.partial_data = partial_data;
@@ -397,6 +406,7 @@
       h = mix(h, written);
       h = mix(h, 64'(commands_applied));
       h = mix(h, 64'(snapshots_applied));
+      h = mix(h, {62'b0, halted, stop_seen});
       for (int b = 0; b < NB; b++) begin
         h = mix(h, {32'(consumed[b]), offset[b]});
         h = mix(h, remaining[b]);
@@ -454,6 +464,7 @@
     endfunction
 
     function void set_offsets();
+      halted = 0;
       for (int b = 0; b < NB; b++) begin
         offset[b] = 0;
         remaining[b] = longint'(cfg.size[b]) >> 2;
@@ -554,7 +565,29 @@
       bit bad_count = 0;
       counted_generated = 0;
 
-      if (!r.empty && capturing) begin
+      if (!r.empty && capturing && STEPPING_B0) begin
+        bit fits_every = 1;
+        generated++;
+        counted_generated = 1;
+        for (int b = 0; b < NB; b++)
+          if (cfg.receives(b) && !stopped[b] && longint'(3 * int'(cfg.stride[b])) > remaining[b]) begin
+            stopped[b] = 1;
+            fits_every = 0;
+          end
+        if (!fits_every) begin
+          stop_seen = 1;
+          halted = 1;
+        end else if (!halted) begin
+          for (int b = 0; b < NB; b++)
+            if (cfg.receives(b) && !stopped[b]) begin
+              place_buffer(r, b, tag, out);
+              any_written = 1;
+            end
+        end
+        if (any_written)
+          written++;
+      end else if (!r.empty && capturing) begin
+        bit stopped_now = 0;
         generated++;
         counted_generated = 1;
         for (int b = 0; b < NB; b++) begin
@@ -562,11 +595,14 @@
             continue;
           if (longint'(3 * int'(cfg.stride[b])) > remaining[b]) begin
             stopped[b] = 1;
+            stopped_now = 1;
             continue;
           end
           place_buffer(r, b, tag, out);
           any_written = 1;
         end
+        if (stopped_now)
+          stop_seen = 1;
         if (any_written)
           written++;
       end
@@ -1282,6 +1318,19 @@
       return value;
     endfunction
 
+    function bit expected_stop_seen(output bit agreed);
+      agreed = 1;
+      foreach (candidates[i])
+        if (candidates[i].stop_seen != candidates[0].stop_seen)
+          agreed = 0;
+      return candidates[0].stop_seen;
+    endfunction
+
+    function void forget_stops();
+      foreach (candidates[i])
+        candidates[i].stop_seen = 0;
+    endfunction
+
     function bit expected_capturing(output bit agreed);
       agreed = 1;
       foreach (candidates[i])
--- a/tb/xfb_tb.sv
+++ b/tb/xfb_tb.sv
@@ -181,6 +181,7 @@
   localparam bit [11:0] REG_GEN_HI = 12'h094;
   localparam bit [11:0] REG_WRITTEN_LO = 12'h098;
   localparam bit [11:0] REG_WRITTEN_HI = 12'h09c;
+  localparam bit [31:0] STATUS_FIELDS = STEPPING_B0 ? 32'h0000_1f3f : 32'h0000_0f3f;
 
   string test_name;
   int seed;
@@ -193,6 +194,8 @@
   xfb_config apb_cfg;
   bit apb_enable;
   bit aborted;
+  bit overflow_flag;                         // expected STATUS.OVERFLOW
+  bit overflow_known;                        // no reset or doubt since the flag was last cleared at a quiet point
   longint unsigned snap_generated;
   longint unsigned snap_written;
 
@@ -227,6 +230,8 @@
     ready_watch = 0;
     apb_enable = 0;
     aborted = 0;
+    overflow_flag = 0;
+    overflow_known = 0;
     snap_generated = 0;
     snap_written = 0;
     if (!$value$plusargs("test=%s", test_name))
@@ -362,6 +367,8 @@
     env.fabric_reset(cycle);
     aborted = 1;
     u_axi.error_seen = 0;
+    // a stop request in flight may or may not reach the flag
+    overflow_known = overflow_known && overflow_flag;
   endtask
 
   task automatic release_fabric_reset();
@@ -383,6 +390,8 @@
     apb_cfg.set_default();
     apb_enable = 0;
     aborted = 0;
+    overflow_flag = 0;
+    overflow_known = 0;
     snap_generated = 0;
     snap_written = 0;
   endtask
@@ -413,6 +422,8 @@
     join
     pclocks(6);
     do_clear_aborted();
+    overflow_flag = 0;
+    overflow_known = 1;
   endtask
 
   // HELPERS: APB
@@ -590,6 +601,19 @@
     aborted = 0;
   endtask
 
+  // At a quiet point, so that every stop so far has reached the flag
+  task automatic do_clear_overflow();
+    bit [31:0] rdata;
+    bit error;
+    int waits;
+    u_apb.transfer(1, REG_STATUS, 32'h1000, rdata, error, waits);
+    if (error || waits != 0)
+      env.fail("STATUS write took wait states or gave PSLVERR");
+    env.forget_stops();
+    overflow_flag = 0;
+    overflow_known = 1;
+  endtask
+
   // HELPERS: QUIET POINTS
 
   task automatic do_wait_quiet(int limit = 100000);
@@ -625,7 +649,7 @@
     bit [3:0] stopped = env.expected_stopped(agreed_stopped);
     bit capturing = env.expected_capturing(agreed_capturing);
     reg_read(REG_STATUS, status);
-    if ((status & ~32'h0000_0f3f) != 0)
+    if ((status & ~STATUS_FIELDS) != 0)
       env.fail($sformatf("STATUS 0x%08h has reserved bits set", status));
     if (agreed_capturing && status[0] != capturing)
       env.fail($sformatf("STATUS.CAPTURING %0d, expected %0d", status[0], capturing));
@@ -641,6 +665,18 @@
       env.fail("STATUS.BUSY 1 with no snapshot in flight");
     if (agreed_stopped && status[11:8] != stopped)
       env.fail($sformatf("STATUS.STOPPED %04b, expected %04b", status[11:8], stopped));
+    // Where the candidates differ on a stop, the flag is known again only after a clear.
+    if (STEPPING_B0) begin
+      bit agreed_stop;
+      bit stop = env.expected_stop_seen(agreed_stop);
+      env.forget_stops();
+      if (!agreed_stop)
+        overflow_known = overflow_known && overflow_flag;
+      else if (stop)
+        overflow_flag = 1;
+      if (overflow_known && status[12] != overflow_flag)
+        env.fail($sformatf("STATUS.OVERFLOW %0d, expected %0d", status[12], overflow_flag));
+    end
   endtask
 
   // HELPERS: WORKGROUPS
@@ -757,6 +793,7 @@
   localparam int OP_PROGRAM_CONFIG = 11;
   localparam int OP_START_CAPTURE = 12;
   localparam int OP_RECAPTURE = 13;
+  localparam int OP_CLEAR_OVERFLOW = 14;
 
   int op_code;
   int op_arg;
@@ -796,6 +833,7 @@
         OP_CHECK_STATUS: do_check_status();
         OP_PROGRAM_CONFIG: do_program_config(op_config);
         OP_START_CAPTURE: do_start_capture(op_config);
+        OP_CLEAR_OVERFLOW: do_clear_overflow();
         default: do_recapture();
       endcase
       op_completed++;
@@ -848,6 +886,10 @@
     call(OP_CLEAR_ABORTED);
   endtask
 
+  task automatic clear_overflow();
+    call(OP_CLEAR_OVERFLOW);
+  endtask
+
   task automatic wait_quiet(int limit = 100000);
     call(OP_WAIT_QUIET, limit);
   endtask
@@ -1375,6 +1417,267 @@
       checkpoint();
     end
     set_ready(u_axi.READY_ALWAYS);
+
+    // STATUS.OVERFLOW: set by a stop, cleared only by writing 1 and by presetn
+    if (STEPPING_B0) begin
+      xfb_config one = new();
+      bit [31:0] status;
+      bit [31:0] rdata;
+      bit error;
+      int waits;
+      one.base[0] = buffer_base(0);
+      one.size[0] = 32'(12 * 4 * 6);
+      one.stride[0] = 4;
+      one.active[0] = 1;
+      for (int c = 0; c < NC; c++) begin
+        one.comp_en[c] = 1;
+        one.comp_off[c] = 5'(c % 4);
+      end
+      clear_overflow();
+      start_capture(one);
+      void'(send_workgroup(10));
+      checkpoint();
+      u_apb.transfer(1, REG_STATUS, 32'hffff_efef, rdata, error, waits);
+      reg_read(REG_STATUS, status);
+      if (!status[12])
+        env.fail("STATUS.OVERFLOW cleared by a write of 0");
+      clear_overflow();
+      reg_read(REG_STATUS, status);
+      if (status[12])
+        env.fail("STATUS.OVERFLOW not cleared by a write of 1");
+
+      // the stopped buffer takes nothing, so no stop sets the flag again until a restart
+      void'(send_workgroup(10));
+      checkpoint();
+      restart();
+      void'(send_workgroup(10));
+      checkpoint();
+      if (!overflow_flag)
+        env.fail("model: no stop after the restart");
+      pulse_apb_reset(min_preset_ns);
+      pclocks(4);
+      reg_read(REG_STATUS, status);
+      if (status[12])
+        env.fail("STATUS.OVERFLOW not cleared by presetn");
+      overflow_known = 1;
+      checkpoint(0);
+
+      overflow_b0_rule();
+      overflow_b0_flag();
+    end
+  endtask
+
+  // OVERFLOW IN B0
+  // These checks read STATUS and the counters directly, so they hold even where the
+  // model's candidates disagree.
+
+  task automatic expect_stops(bit [NB-1:0] stopped, bit overflow, string when);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[8 +: NB] != stopped)
+      env.fail($sformatf("%s: STATUS.STOPPED %04b, expected %04b", when, status[8 +: NB], stopped));
+    if (status[12] != overflow)
+      env.fail($sformatf("%s: STATUS.OVERFLOW %0d, expected %0d", when, status[12], overflow));
+  endtask
+
+  task automatic expect_counters(longint unsigned generated, longint unsigned written, string when);
+    bit done;
+    snapshot(done);
+    if (!done)
+      env.fail($sformatf("%s: snapshot cut short", when));
+    if (snap_generated != generated || snap_written != written)
+      env.fail($sformatf("%s: generated %0d written %0d, expected %0d and %0d", when, snap_generated, snap_written,
+                         generated, written));
+  endtask
+
+  // Each buffer in misfit holds first triangles and part of one more, the other active
+  // buffers exactly one more. An inactive buffer with no room takes the last component.
+  function automatic xfb_config misfit_config(bit [NB-1:0] active, bit [NB-1:0] misfit, int first);
+    xfb_config cfg = new();
+    int strides [NB] = '{3, 5, 8, 2};
+    int used [$];
+    int idle = -1;
+    for (int b = 0; b < NB; b++) begin
+      int bytes = 12 * strides[b];
+      cfg.base[b] = buffer_base(b);
+      cfg.stride[b] = 6'(strides[b]);
+      cfg.active[b] = active[b];
+      if (active[b])
+        used.push_back(b);
+      else if (idle < 0)
+        idle = b;
+      if (!active[b])
+        cfg.size[b] = 0;
+      else if (misfit[b])
+        cfg.size[b] = 32'(first * bytes + 4 * env.rng.range(0, 3 * strides[b] - 1));
+      else
+        cfg.size[b] = 32'((first + 1) * bytes);
+    end
+    for (int c = 0; c < NC; c++) begin
+      int b = (c == NC - 1 && idle >= 0) ? idle : used[c % used.size()];
+      cfg.comp_en[c] = 1;
+      cfg.comp_buf[c] = 2'(b);
+      cfg.comp_off[c] = 5'(env.rng.range(0, strides[b] - 1));
+    end
+    return cfg;
+  endfunction
+
+  // A misfit after first triangles, a workgroup while halted, then a restart or a new start.
+  // Where the misfit ends its workgroup, a buffer that stopped late would stop in the next one.
+  task automatic b0_misfit(bit [NB-1:0] active, bit [NB-1:0] misfit, int first, int after, bit by_restart);
+    xfb_config cfg = misfit_config(active, misfit, first);
+    int count = first + 1 + after;
+    int more = 1 + env.rng.range(0, 5);
+    string name = $sformatf("active %04b misfit %04b after %0d", active, misfit, first);
+    note(name);
+
+    // a start clears STOPPED and keeps OVERFLOW
+    start_capture(cfg);
+    wait_quiet();
+    expect_stops('0, overflow_flag, {name, ", after the start"});
+    clear_overflow();
+
+    void'(send_workgroup(count));
+    checkpoint();
+    expect_stops(misfit, 1, {name, ", after the misfit"});
+    expect_counters(count, first, {name, ", after the misfit"});
+
+    clear_overflow();
+    void'(send_workgroup(more));
+    checkpoint();
+    expect_stops(misfit, 0, {name, ", while halted"});
+    expect_counters(count + more, first, {name, ", while halted"});
+
+    if (by_restart)
+      restart();
+    else begin
+      set_enable(0);
+      set_enable(1);
+    end
+    wait_quiet();
+    void'(send_workgroup(count));
+    checkpoint();
+    expect_stops(misfit, 1, {name, by_restart ? ", after the restart" : ", after the new start"});
+    if (by_restart)
+      expect_counters(2 * count + more, 2 * first, {name, ", after the restart"});
+    else
+      expect_counters(count, first, {name, ", after the new start"});
+  endtask
+
+  task automatic overflow_b0_rule();
+    bit [NB-1:0] active [13] = '{4'b0010, 4'b0101, 4'b0101, 4'b1110, 4'b1110, 4'b1110, 4'b1111, 4'b1111, 4'b1111,
+                                 4'b1111, 4'b0101, 4'b1110, 4'b1111};
+    bit [NB-1:0] misfit [13] = '{4'b0010, 4'b0001, 4'b0100, 4'b0010, 4'b0100, 4'b1000, 4'b0001, 4'b0010, 4'b0100,
+                                 4'b1000, 4'b0101, 4'b1010, 4'b1111};
+    int first [13] = '{4, 3, 6, 2, 5, 0, 7, 1, 4, 3, 2, 3, 2};
+    int after [13] = '{0, 3, 2, 0, 4, 2, 0, 5, 3, 0, 0, 0, 0};
+    xfb_config cfg;
+    bit [31:0] status;
+    bit [31:0] rdata;
+    bit error;
+    int waits;
+    int polls;
+    int fe;
+
+    // one to four active buffers, the first misfit in each, then several buffers on one triangle
+    foreach (active[i])
+      b0_misfit(active[i], misfit[i], first[i], after[i], i % 2 == 0);
+
+    // A start and a restart in mid-drain, with a buffer that holds no triangle, stop it
+    // twice about four APB periods apart, so that the second stop comes while the first
+    // one's acknowledge is up and waits for it. Its pulse follows the first by six pclk
+    // cycles. The flag is cleared once the first pulse shows, which back-to-back reads and
+    // a plain write do five or six cycles after that pulse: before the second one, or in its
+    // cycle, where the pulse must win. Either way the flag must end set.
+    cfg = misfit_config(4'b0011, 4'b0010, 0);
+    set_enable(0);
+    program_config(cfg);
+    clear_overflow();
+    fe = send_workgroup(100);
+    wait_end_of(fe);
+    set_enable(1, 0);
+    pclocks(1);
+    #2;
+    restart();
+    polls = 0;
+    do begin
+      read_at_once(REG_STATUS, status);
+      polls++;
+    end while (!status[12] && polls < 40);
+    if (!status[12])
+      env.fail("start and restart in mid-drain: no overflow pulse");
+    u_apb.transfer(1, REG_STATUS, 32'h1000, rdata, error, waits);
+    checkpoint();
+    expect_stops(4'b0010, 1, "second stop during the first one's acknowledge");
+    clear_overflow();
+    void'(send_workgroup(3));
+    checkpoint();
+    expect_stops(4'b0010, 0, "second stop during the first one's acknowledge, while halted");
+  endtask
+
+  // Reads that follow each other without the driver's idle cycle
+  task automatic read_at_once(bit [11:0] addr, output bit [31:0] value);
+    bit error;
+    int waits;
+    #1;
+    u_apb.transfer(0, addr, 0, value, error, waits, 1);
+    if (error || waits != 0)
+      env.fail($sformatf("APB read of 0x%03h: PSLVERR %0d, %0d wait states", addr, error, waits));
+  endtask
+
+  // STATUS.OVERFLOW against each reset alone and against writes elsewhere
+  task automatic overflow_b0_flag();
+    xfb_config cfg = misfit_config(4'b0101, 4'b0100, 2);
+    start_capture(cfg);
+    clear_overflow();
+    void'(send_workgroup(5));
+    checkpoint();
+    expect_stops(4'b0100, 1, "before the writes elsewhere");
+
+    // bit 12 written to other registers
+    any_write(REG_CTRL, 32'h0000_1000 | 32'(apb_enable));
+    any_write(REG_CMD, 32'h0000_1000);
+    any_write(REG_PARAMS, 32'hffff_ffff);
+    any_write(REG_GEN_LO, 32'hffff_ffff);
+    expect_stops(4'b0100, 1, "after bit 12 was written to other registers");
+
+    // rst_n keeps the flag and clears STOPPED
+    pulse_fabric_reset(min_rst_ns);
+    pclocks(5);
+    expect_stops('0, 1, "after rst_n");
+    clear_aborted();
+
+    // rst_n does not set a clear flag
+    clear_overflow();
+    pulse_fabric_reset(min_rst_ns);
+    pclocks(5);
+    expect_stops('0, 0, "after rst_n with the flag clear");
+    clear_aborted();
+    recapture();
+    void'(send_workgroup(5));
+    checkpoint();
+    expect_stops(4'b0100, 1, "after rst_n and a new start");
+    expect_counters(5, 2, "after rst_n and a new start");
+
+    // presetn clears the flag and leaves the fabric halted
+    pulse_apb_reset(min_preset_ns);
+    pclocks(4);
+    overflow_known = 1;
+    expect_stops(4'b0100, 0, "after presetn");
+    void'(send_workgroup(4));
+    checkpoint();
+    expect_stops(4'b0100, 0, "after presetn, while halted");
+
+    // only a new start ends the halt
+    program_config(cfg);
+    set_enable(1);
+    wait_quiet();
+    expect_stops('0, 0, "after presetn and a new start");
+    void'(send_workgroup(5));
+    checkpoint();
+    expect_stops(4'b0100, 1, "after presetn and a new start");
+    expect_counters(5, 2, "after presetn and a new start");
+    checkpoint();
   endtask
 
   // RESETS: each reset alone in mid-traffic, at minimum length, first access after each
@@ -1733,6 +2036,8 @@
       env.fail($sformatf("APB write of 0x%03h gave PSLVERR", addr));
     if (a == REG_STATUS && data[4])
       aborted = 0;
+    if (a == REG_STATUS && data[12])
+      overflow_flag = 0;
   endtask
 
   // Every address up to 0x0FC and a sample of the unlisted space above it
@@ -1742,7 +2047,7 @@
       int a = i < 64 ? 4 * i : 4 * env.rng.range(64, 1023);
       if (a == int'(REG_STATUS)) begin
         reg_read(REG_STATUS, value);
-        if ((value & ~32'h0000_0f3f) != 0)
+        if ((value & ~STATUS_FIELDS) != 0)
           env.fail($sformatf("STATUS 0x%08h has reserved bits set", value));
       end else
         reg_check(12'(a) | 12'(env.rng.range(0, 3)));
@@ -1790,6 +2095,7 @@
     if (!status[4])
       env.fail("STATUS.ABORTED not set by rst_n");
     u_apb.transfer(1, REG_STATUS, 32'hffff_ffef, rdata, error, waits);
+    overflow_flag = 0;
     reg_read(REG_STATUS, status);
     if (!status[4])
       env.fail("STATUS.ABORTED cleared by a write of 0");
@@ -1957,6 +2263,8 @@
       wait_front_end();
       set_ready(u_axi.READY_ALWAYS);
       checkpoint();
+      if (STEPPING_B0 && !overflow_known)
+        clear_overflow();
       if (env.rng.chance(30)) begin
         snapshot(done);
         checkpoint();
