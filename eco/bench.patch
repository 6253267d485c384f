diff --git a/tb/tmu_tb.sv b/tb/tmu_tb.sv
index 2213a06..2594f7f 100644
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -161,6 +161,19 @@ module tmu_tb;
 
   // Test vectors
 
+  // The cases next to the bench's folder, so that a patched copy of the bench reads the cases generated for it
+  function automatic string cases_beside(string bench_file);
+    int slashes;
+    slashes = 0;
+    for (int i = bench_file.len() - 1; i >= 0; i--)
+      if (bench_file[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {bench_file.substr(0, i), "tests/cases"};
+      end
+    return "tests/cases";
+  endfunction
+
   logic [107:0] req_mem [0:REQ_MAX-1];
   logic [119:0] tap_mem [0:REQ_MAX-1];
   logic [119:0] tapalt_mem [0:REQ_MAX-1];
@@ -543,6 +556,9 @@ module tmu_tb;
   bit release_check_pending = 1'b0;
   bit release_expect_request = 1'b0;
 
+  // Cleared by presetn until a transfer completes after the slave's reset
+  bit apb_slave_idle = 1'b0;
+
   // Clocks
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period));
@@ -590,6 +606,7 @@ module tmu_tb;
       pclk_fall_edges = 0;
       pclk_rise_edges = 0;
       apb_abort = 1'b1;
+      apb_slave_idle = 1'b0;
       apb_psel = 1'b0;
       apb_penable = 1'b0;
       for (int i = 0; i < 16; i++)
@@ -1550,13 +1567,38 @@ module tmu_tb;
     apb_pwrite = 1'b0;
   endtask
 
+  // Descriptor rule of release 1.1, on bits 11:0 only
+  function automatic bit descriptor_refused(logic [31:0] value);
+    return value[3:0] > 4'd10 || value[7:4] > value[11:8];
+  endfunction
+
+  // A random word that the rule takes: size 11 to 15 moved down by 5, and the two levels swapped if min is above
+  // max. The bench draws no extra number for it, so the runs' random streams stay those of release 1.0.
+  function automatic logic [31:0] taken_word(logic [31:0] value);
+    if (value[3:0] > 4'd10)
+      value[3:0] = value[3:0] - 4'd5;
+    if (value[7:4] > value[11:8])
+      value[11:4] = {value[7:4], value[11:8]};
+    return value;
+  endfunction
+
+  // A refused write completes like a transfer to an unmapped address: pslverr, prdata 0, no wait state when the
+  // slave is idle, and the entry keeps its value
   task automatic apb_write(int index, logic [31:0] value, bit at_once = 1'b0);
-    logic [31:0] unused;
-    bit error, done;
-    apb_transfer(1'b1, 8'(index * 4), value, at_once, unused, error, done);
-    if (done && error)
-      fail($sformatf("APB write to entry %0d completed with pslverr", index));
-    if (done)
+    logic [31:0] read_data;
+    bit error, done, refused, idle;
+    refused = descriptor_refused(value);
+    idle = apb_slave_idle;
+    apb_transfer(1'b1, 8'(index * 4), value, at_once, read_data, error, done);
+    if (done && error !== refused)
+      fail($sformatf("APB write of %h to entry %0d completed with pslverr %b, expected %b by the descriptor rule", value,
+                     index, error, refused));
+    else if (done && refused && read_data !== 32'h0)
+      fail($sformatf("refused APB write of %h to entry %0d: prdata %h, expected 0", value, index, read_data));
+    else if (done && refused && idle && apb_waits != 0)
+      fail($sformatf("refused APB write of %h to entry %0d with the slave idle: %0d wait states, expected none", value,
+                     index, apb_waits));
+    if (done && !refused)
       desc_shadow[index] = {12'h0, value[19:0]};
   endtask
 
@@ -1598,6 +1640,8 @@ module tmu_tb;
       if (apb_pready === 1'b1) begin
         apb_done_edge = pclk_rise_edges;
         apb_done_fall_edge = pclk_fall_edges;
+        if (presetn && pclk_rise_edges >= 7)
+          apb_slave_idle = 1'b1;
       end
     end
   end
@@ -1685,10 +1729,12 @@ module tmu_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
+    case_dir = cases_beside(`__FILE__);
     random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 1;
-    note($sformatf("test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed, clk_period));
+    note($sformatf("test %s, case %s, seed %0d, clock %0.3f ns, cases in %s", test_name, case_name, seed, clk_period,
+                   case_dir));
     clear_tables();
     run_test();
     finish_run();
diff --git a/tb/tmu_tb_tests.svh b/tb/tmu_tb_tests.svh
index 4e62de4..14dc032 100644
--- a/tb/tmu_tb_tests.svh
+++ b/tb/tmu_tb_tests.svh
@@ -277,7 +277,7 @@
 
     // Every entry with the unused upper bits set, read back without them
     for (int i = 0; i < 16; i++)
-      apb_write(i, random32() | 32'hFFF0_0000);
+      apb_write(i, taken_word(random32() | 32'hFFF0_0000));
     apb_check_all();
 
     // Bad addresses complete with pslverr, write nothing and read zero
@@ -292,6 +292,7 @@
                        bad[k], done, error, value, apb_waits));
     end
     apb_check_all();
+    descriptor_rule();
 
     // Back-to-back transfers: each setup phase right after the last access, descriptor and error transfers mixed
     apb_burst();
@@ -305,6 +306,7 @@
     requests_loop = 1'b1;
     start_traffic(req_count);
     wait_cycles(200);
+    refused_under_traffic();
     midstream_state = 1;
     for (int i = 0; i < 16; i++)
       apb_write(i, descalt_mem[i]);
@@ -372,14 +374,85 @@
     request_next = 0;
   endtask
 
+  // A random word that the rule refuses for its size (0), its levels (1) or both (2)
+  function automatic logic [31:0] refused_word(int reason, logic [31:0] value);
+    value = taken_word(value);
+    if (reason != 1)
+      value[3:0] = 4'd11 + value[3:0] % 4'd5;
+    if (reason != 0) begin
+      if (value[7:4] != value[11:8])
+        value[11:4] = {value[7:4], value[11:8]};
+      else if (value[11:8] != 4'd0)
+        value[11:8] = value[11:8] - 4'd1;
+      else
+        value[7:4] = 4'd1;
+    end
+    return value;
+  endfunction
+
+  // Descriptor rule of release 1.1 on every entry, each transfer right after the last. Size 10 is taken and 11
+  // refused, min_level equal to max_level taken and one above refused, and both faults at once refused, each
+  // refused write followed at once by a read of the entry's old value.
+  task automatic descriptor_rule();
+    logic [31:0] examples [5];
+    examples = '{32'h0000_000B, 32'h0000_000A, 32'h0000_0150, 32'h0000_0550, 32'h0000_0510};
+    align_pclk();
+    for (int i = 0; i < 16; i++) begin
+      logic [19:0] upper;
+      logic [3:0] level, low, high;
+      upper = 20'(random32() >> 12);
+      level = 4'(i % 15);
+      low = 4'(rnd(16));
+      high = 4'(rnd(16));
+      if (low > high)
+        {low, high} = {high, low};
+      apb_write(i, {upper, high, low, 4'd10}, 1'b1);
+      apb_write(i, {upper, high, low, 4'd11}, 1'b1);
+      apb_check(i, 1'b1);
+      apb_write(i, {upper, level, level, 4'(rnd(11))}, 1'b1);
+      apb_write(i, {upper, level, level + 4'd1, 4'(rnd(11))}, 1'b1);
+      apb_check(i, 1'b1);
+      apb_write(i, {upper, level, level + 4'd1, 4'd11 + 4'(rnd(5))}, 1'b1);
+      apb_check(i, 1'b1);
+    end
+
+    // The interface's examples, then every size with its levels in order
+    foreach (examples[k])
+      apb_write(k, examples[k], 1'b1);
+    for (int size = 0; size < 16; size++)
+      apb_write(size, (random32() & 32'hFFFF_F000) | 32'(size), 1'b1);
+    apb_check_all();
+
+    // Every pair of levels with a size that the rule takes, each entry read back after its sixteen writes
+    for (int high = 0; high < 16; high++) begin
+      for (int low = 0; low < 16; low++)
+        apb_write(high, (random32() & 32'hFFFF_F000) | 32'(256 * high + 16 * low + rnd(11)), 1'b1);
+      apb_check(high, 1'b1);
+    end
+  endtask
+
+  // Refused writes to the entries that the traffic reads, while it still runs on the case's entries. Each word
+  // would change those entries' levels or face size, so one that landed would show in the taps behind it.
+  task automatic refused_under_traffic();
+    for (int reason = 0; reason < 3; reason++)
+      for (int i = 0; i < 16; i++)
+        if (desc_used[i]) begin
+          apb_write(i, refused_word(reason, desc_mem[i]));
+          wait_cycles(20 + rnd(40));
+        end
+    wait_cycles(300);
+  endtask
+
   task automatic apb_burst();
     logic [31:0] value;
     bit error, done;
     align_pclk();
     for (int i = 0; i < 16; i++)
-      apb_write(i, random32(), 1'b1);
+      apb_write(i, taken_word(random32()), 1'b1);
     for (int i = 15; i >= 0; i--)
       apb_check(i, 1'b1);
+
+    // Random words, so that refused and taken writes mix with the error transfers and reads
     for (int i = 0; i < 16; i++) begin
       apb_write(i, random32(), 1'b1);
       apb_transfer(i % 2 == 0 ? 1'b1 : 1'b0, 8'h80 | 8'(4 * i), random32(), 1'b1, value, error, done);
@@ -424,7 +497,7 @@
     for (int p = 0; p < 8; p++) begin
       int entry;
       entry = (spare >= 0) ? spare : p;
-      value = (spare >= 0) ? random32() : desc_mem[entry];
+      value = (spare >= 0) ? taken_word(random32()) : desc_mem[entry];
       align_pclk();
       fork
         apb_write(entry, value, 1'b1);
@@ -509,14 +582,14 @@
       // New quads wait while the table is cleared and written again; quads in flight go on
       hold_requests = 1'b1;
       wait_quad_boundary();
-      apb_write(entry, random32() | 32'h1);
+      apb_write(entry, taken_word(random32() | 32'h1));
       if (p < 4) begin
         align_pclk();
         #(delay[p]);
         pulse_apb_reset(width[p]);
       end else begin
         fork
-          apb_write((entry + 5) % 16, random32() | 32'h1, 1'b0);
+          apb_write((entry + 5) % 16, taken_word(random32() | 32'h1), 1'b0);
           begin
             align_pclk();
             #(10.0 + delay[p]);
@@ -558,6 +631,8 @@
     requests_loop = 1'b0;
     wait_idle("APB resets");
     reset_under_handshake();
+    refused_after_reset();
+    taken_after_reset();
   endtask
 
   // A presetn pulse shorter than the slave's reset latency while a write's handshake is out, and at once a new
@@ -566,13 +641,13 @@
   task automatic reset_under_handshake();
     logic [31:0] value;
     bit error, done;
-    for (int kind = 0; kind < 2; kind++)
+    for (int kind = 0; kind < 3; kind++)
       for (int step = 0; step < 28; step++) begin
         real offset;
         offset = 8.25 + 0.5 * step;
         align_pclk();
         fork
-          apb_write(3, random32() | 32'h1, 1'b1);
+          apb_write(3, taken_word(random32() | 32'h1), 1'b1);
           begin
             #(9.0 + offset);
             pulse_apb_reset(0.4);
@@ -594,10 +669,86 @@
             fail($sformatf("read of entry 3 after a pulse %0.2f ns past the write's setup edge: done %b pslverr %b data %h at edge %0d after the fall",
                            offset, done, error, value, apb_done_fall_edge));
         end
+
+        // Write that the descriptor rule refuses, timed as the error transfer, and entry 3 not written
+        if (kind == 2) begin
+          logic [31:0] refused;
+          refused = refused_word(step % 3, random32());
+          apb_transfer(1'b1, 8'h0C, refused, 1'b1, value, error, done);
+          if (!done || !error || value !== 32'h0 || !(apb_done_fall_edge <= 3 || apb_done_edge == 7))
+            fail($sformatf("refused write of %h after a pulse %0.2f ns past the write's setup edge: done %b pslverr %b data %h at edge %0d after the fall",
+                           refused, offset, done, error, value, apb_done_fall_edge));
+        end
         apb_check(3, 1'b1);
       end
   endtask
 
+  // A refused write started as presetn rises, after pulses long enough that the slave is already in reset when
+  // its setup phase ends. It completes at edge 7 after the rise, and the cleared entry stays 0. A taken and a
+  // refused write then follow back to back.
+  task automatic refused_after_reset();
+    real delay [4];
+    real width [4];
+    delay = '{0.4, 3.7, 6.2, 8.8};
+    width = '{30.5, 35.0, 47.7, 62.0};
+    for (int p = 0; p < 4; p++) begin
+      logic [31:0] refused, value;
+      bit error, done;
+      int entry;
+      entry = (5 * p + 2) % 16;
+      apb_write(entry, taken_word(random32() | 32'h1));
+      align_pclk();
+      #(delay[p]);
+      pulse_apb_reset(width[p]);
+      refused = refused_word(p % 3, random32());
+      apb_transfer(1'b1, 8'(entry * 4), refused, 1'b1, value, error, done);
+      if (!done || !error || value !== 32'h0 || apb_done_edge != 7)
+        fail($sformatf("refused write of %h started as presetn rose after a %0.1f ns pulse: done %b pslverr %b data %h at edge %0d after the rise",
+                       refused, width[p], done, error, value, apb_done_edge));
+      apb_check(entry, 1'b1);
+      apb_write(entry, taken_word(random32() | 32'h1), 1'b1);
+      apb_write(entry, refused_word((p + 1) % 3, random32()), 1'b1);
+      apb_check(entry, 1'b1);
+    end
+  endtask
+
+  // A descriptor read or a taken write started as presetn rises, so that apb_psel is high at the edges at which the
+  // slave is still in reset. The slave must start the handshake only at edge 6, and the transfer then completes as
+  // one started at an idle slave does. A request set while the slave is in reset would run a handshake that no
+  // transfer owns and delay the completion.
+  task automatic taken_after_reset();
+    real delay [4];
+    real width [4];
+    delay = '{0.4, 3.7, 6.2, 8.8};
+    width = '{30.5, 35.0, 47.7, 62.0};
+    for (int p = 0; p < 8; p++) begin
+      logic [31:0] written, value;
+      bit error, done;
+      int entry, usual;
+      entry = (7 * p + 4) % 16;
+      written = taken_word(random32() | 32'h1);
+
+      // Wait states of the same transfer at an idle slave
+      repeat (5)
+        align_pclk();
+      if (p % 2 == 0)
+        apb_check(entry, 1'b1);
+      else
+        apb_write(entry, written, 1'b1);
+      usual = apb_waits;
+      align_pclk();
+      #(delay[p / 2]);
+      pulse_apb_reset(width[p / 2]);
+      apb_transfer(p % 2, 8'(entry * 4), written, 1'b1, value, error, done);
+      if (!done || error || (p % 2 == 0 && value !== 32'h0) || apb_done_edge != 7 + usual)
+        fail($sformatf("%s of entry %0d started as presetn rose after a %0.1f ns pulse: done %b pslverr %b data %h at edge %0d after the rise, expected edge %0d",
+                       p % 2 ? "write" : "read", entry, width[p / 2], done, error, value, apb_done_edge, 7 + usual));
+      if (done && p % 2 == 1)
+        desc_shadow[entry] = {12'h0, written[19:0]};
+      apb_check(entry, 1'b1);
+    end
+  endtask
+
   // Filter vectors of the model, then store ordering: fills and grants on one line in either order
   task automatic test_store();
     int skipped, line;
