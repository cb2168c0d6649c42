--- a/rtl/srg.sv
+++ b/rtl/srg.sv
@@ -508,6 +508,7 @@
   ) u_egress (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .clr           (clr),
     .emit_valid    (emit_valid),
     .emit_rec      (emit_rec),
     .emit_last     (emit_last),
--- a/rtl/srg_egress.sv
+++ b/rtl/srg_egress.sv
@@ -1,12 +1,14 @@
 // Output FIFO between the root and m_axis. Entries shift toward entry 0, whose flip-flops drive m_axis
 // directly, and an emitted record is written into the first entry that is free after this cycle's shift. The
 // sequencer's credit keeps the FIFO from overflowing, so a push always finds an entry. A 4-bit run index beside
-// the head entry counts the TLAST transfers on m_axis and drives tdata[63:60].
+// the head entry counts the TLAST transfers on m_axis of each stream and drives tdata[63:60]; it restarts at 0
+// after the last record of each stream has left (metal revision M1).
 module srg_egress #(
   parameter int DEPTH = 4
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        clr,
   input  logic        emit_valid,
   input  logic [61:0] emit_rec,
   input  logic        emit_last,
@@ -23,6 +25,10 @@
   logic [DEPTH-1:0] shifted_valid;
   logic [DEPTH-1:0] write_slot;
   logic [3:0] run_index;
+  logic [DEPTH-1:0] stream_end;
+  logic [DEPTH:0] held_end;
+  logic [DEPTH:0] valid_above;
+  logic restart;
 
   assign pop = entry_valid[0] && m_axis_tready;
 
@@ -74,14 +80,42 @@
     end
   end
 
+  // stream ends
+  // clr is high for the 512 cycles of CLEAR, which start after every record of the ended stream has been pushed
+  // and end before the next stream's first push, so the last valid entry during clr holds the ended stream's last
+  // record. stream_end marks that entry and moves with it as entries shift; marks of older streams stay. An entry
+  // is the last valid one when the entry above it is empty.
+  assign valid_above = {2'b00, entry_valid[DEPTH-1:1]};
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      held_end[i] = stream_end[i] || (clr && entry_valid[i] && !valid_above[i]);
+    end
+    held_end[DEPTH] = 1'b0;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_end <= '0;
+    end else begin
+      for (int i = 0; i < DEPTH; i++) begin
+        stream_end[i] <= pop ? held_end[i + 1] : held_end[i];
+      end
+    end
+  end
+
+  // The index restarts at the transfer of a marked record, and while clr is high with the FIFO empty after this
+  // cycle's pop (the ended stream's last record left before it could be marked).
+  assign restart = (pop && stream_end[0]) || (clr && !shifted_valid[0]);
+
   // run index
   // The index steps on the transfer of the head entry, not on a load into the head. A TLAST record loaded while
-  // the record ahead of it leaves would otherwise take the next run's index.
+  // the record ahead of it leaves would otherwise take the next run's index. A restart wins over a step.
   srg_run_index u_run_index (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .step  (entry_valid[0] && entry_last[0] && m_axis_tready),
-    .index (run_index)
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .step    (entry_valid[0] && entry_last[0] && m_axis_tready),
+    .restart (restart),
+    .index   (run_index)
   );
 
   // stream outputs
@@ -97,12 +131,15 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic       step,
+  input  logic       restart,
   output logic [3:0] index
 );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       index <= '0;
+    end else if (restart) begin
+      index <= '0;
     end else if (step) begin
       index <= index + 4'd1;
     end
