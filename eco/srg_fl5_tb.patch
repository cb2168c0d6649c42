--- a/tb/srg_tb.sv
+++ b/tb/srg_tb.sv
@@ -1864,15 +1864,17 @@
     expect_parity(0, 0, 0, 0, "before any injection");
     check_irq("before any injection");
 
+    // Level 5's word comes back through level 4's forward, because the next op follows two
+    // cycles behind on the same path and reads the level-5 pair in the cycle of the write.
     count = 0;
-    for (int l = 6; l <= 9; l++) begin
-      request_twice(l, l == 9 ? 6 : l + 1);
+    for (int l = 5; l <= 9; l++) begin
+      request_twice(l, l == 9 ? 5 : l + 1);
       read_reg(R_INJECT, value);
       if (value[4:1] != 4'(l) || value[31:5] != 0)
         fail($sformatf("INJECT reads %h after a request at level %0d", value, l));
       wait_not_pending($sformatf("level %0d", l));
       #(400.0);
-      expect_parity(0, l == 6 ? 0 : l - 1, l == 6 ? 0 : spine(l - 1), count, "armed, no op yet");
+      expect_parity(0, l == 5 ? 0 : l - 1, l == 5 ? 0 : spine(l - 1), count, "armed, no op yet");
       run_ops(3);
       count++;
       expect_parity(1, l, spine(l), count, $sformatf("injection at level %0d", l));
@@ -1884,6 +1886,15 @@
       check_irq("ERR cleared");
     end
 
+    // Level 5 read from the macro by an op long after the write
+    request_injection(5);
+    wait_not_pending("level 5 alone");
+    run_ops(1);
+    expect_parity(0, 9, spine(9), count, "level 5 written, not yet read");
+    run_ops(1);
+    count++;
+    expect_parity(1, 5, spine(5), count, "level 5 read from the macro");
+
     // Two requests for one level before its next write inject once
     request_injection(7);
     wait_not_pending("first of two at level 7");
@@ -1990,7 +2001,7 @@
     logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h404, 12'h7FC, 12'h800, 12'hFFC,
                                     12'h001, 12'h002, 12'h007, 12'h01E};
     logic [11:0] read_only [6] = '{R_ID, R_STATUS, R_PARITY, R_IN, R_OUT, R_RUNS};
-    int bad_levels [7] = '{0, 1, 4, 5, 10, 11, 15};
+    int bad_levels [11] = '{0, 1, 2, 3, 4, 10, 11, 12, 13, 14, 15};
     logic err;
     int level;
     int address;
@@ -2062,15 +2073,15 @@
     write_reg(R_INJECT, 32'(7 << 1), 1'b0);
     write_reg(R_INJECT, 32'hFFFF_FFE0 | 32'(8 << 1), 1'b0);
     expect_reg(R_INJECT, 32'h0, "INJECT after refused writes");
-    write_reg(R_INJECT, 32'hFFFF_FFE0 | 32'(6 << 1 | 1), 1'b0);
+    write_reg(R_INJECT, 32'hFFFF_FFE0 | 32'(5 << 1 | 1), 1'b0);
     read_reg(R_INJECT, value);
-    if (value[4:1] != 4'd6 || value[31:5] != 0)
-      fail($sformatf("INJECT reads %h after a request at level 6", value));
+    if (value[4:1] != 4'd5 || value[31:5] != 0)
+      fail($sformatf("INJECT reads %h after a request at level 5", value));
     read_reg(R_STATUS, value);
     if (value[31:9] != 0 || value[7:2] != 0)
       fail($sformatf("STATUS reserved bits set: %h", value));
-    wait_not_pending("request at level 6");
-    expect_reg(R_INJECT, 32'(6 << 1), "INJECT after the request");
+    wait_not_pending("request at level 5");
+    expect_reg(R_INJECT, 32'(5 << 1), "INJECT after the request");
     wait_core_ready(2.0e4);
     wait_quiet();
     expect_reg(R_STATUS, 32'h1, "STATUS after the clear");
@@ -2088,7 +2099,7 @@
     wait_streams_done(1.0e6);
     check_counters("after the stream");
     read_parity(err, level, address, count);
-    if (!err || level != 6 || count == 0 || address >= 64)
+    if (!err || level != 5 || count == 0 || address >= 32)
       fail($sformatf("after the armed injection: ERR %0d LEVEL %0d ADDRESS %0d COUNT %0d", err, level,
                      address, count));
     check_irq("parity error");
@@ -2502,7 +2513,7 @@
     wait_sent(1.0e5);
     wait_quiet();
     previous = total_in;
-    request_injection(6 + step % 4);
+    request_injection(5 + step % 5);
     fork
       begin
         #(step * clk_period + random_below(91) / 100.0 * clk_period);
