--- a/rtl/srg_egress.sv
+++ b/rtl/srg_egress.sv
@@ -1,6 +1,7 @@
 // Output FIFO between the root and m_axis. Entries shift toward entry 0, whose flip-flops drive m_axis
 // directly, and an emitted record is written into the first entry that is free after this cycle's shift. The
-// sequencer's credit keeps the FIFO from overflowing, so a push always finds an entry.
+// sequencer's credit keeps the FIFO from overflowing, so a push always finds an entry. A 4-bit run index beside
+// the head entry counts the TLAST transfers on m_axis and drives tdata[63:60].
 module srg_egress #(
   parameter int DEPTH = 4
 ) (
@@ -21,6 +22,7 @@
   logic [DEPTH-1:0] entry_valid;
   logic [DEPTH-1:0] shifted_valid;
   logic [DEPTH-1:0] write_slot;
+  logic [3:0] run_index;
 
   assign pop = entry_valid[0] && m_axis_tready;
 
@@ -72,9 +74,38 @@
     end
   end
 
+  // run index
+  // The index steps on the transfer of the head entry, not on a load into the head. A TLAST record loaded while
+  // the record ahead of it leaves would otherwise take the next run's index.
+  srg_run_index u_run_index (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .step  (entry_valid[0] && entry_last[0] && m_axis_tready),
+    .index (run_index)
+  );
+
   // stream outputs
   assign m_axis_tvalid = entry_valid[0];
   assign m_axis_tlast = entry_last[0];
-  assign m_axis_tdata = {4'd0, entry_record[0][27:0], entry_record[0][59:28]};
+  assign m_axis_tdata = {run_index, entry_record[0][27:0], entry_record[0][59:28]};
+
+endmodule
+
+// Run index counter. Synthesis builds this module apart from the rest of the design, so that the logic around it
+// comes out as in revision A's netlist, which the ECO leaves in place.
+module srg_run_index (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       step,
+  output logic [3:0] index
+);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      index <= '0;
+    end else if (step) begin
+      index <= index + 4'd1;
+    end
+  end
 
 endmodule
