--- a/rtl/srg_flop_level.sv
+++ b/rtl/srg_flop_level.sv
@@ -48,27 +48,58 @@
 
   assign step = phase ^ LEVEL[0];
 
+  // Phase clocks
+  // Registers that load once in two cycles run on a gated clock with their load condition as the enable, in
+  // place of an enable on every flip-flop. The hit registers also load during the clear.
+  logic op_load;
+  logic hit_load;
+  logic op_clk;
+  logic step_clk;
+  logic hit_clk;
+
+  assign op_load = ~step;
+  assign hit_load = step | clr;
+
+  srg_clock_gate u_op_gate (
+    .clk     (clk),
+    .en      (op_load),
+    .test_en (test_mode),
+    .gclk    (op_clk)
+  );
+
+  srg_clock_gate u_step_gate (
+    .clk     (clk),
+    .en      (step),
+    .test_en (test_mode),
+    .gclk    (step_clk)
+  );
+
+  srg_clock_gate u_hit_gate (
+    .clk     (clk),
+    .en      (hit_load),
+    .test_en (test_mode),
+    .gclk    (hit_clk)
+  );
+
   // Op from above
   logic        act_q;
   logic        opv_q;
   logic [61:0] rec_q;
   logic [61:0] sib_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge op_clk or negedge rst_n) begin
     if (!rst_n) begin
       act_q <= 1'b0;
       opv_q <= 1'b0;
-    end else if (!step) begin
+    end else begin
       act_q <= up_act;
       opv_q <= up_opv;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!step) begin
-      rec_q <= up_rec;
-      sib_q <= up_sib;
-    end
+  always_ff @(posedge op_clk) begin
+    rec_q <= up_rec;
+    sib_q <= up_sib;
   end
 
   // Pair that the next read and lookahead use, one-hot
@@ -82,10 +113,10 @@
     assign read_sel_d[p] = (up_pos_d[7:0] & PAIR_MASK) == 8'(p);
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge op_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_sel_q <= '0;
-    end else if (!step) begin
+    end else begin
       read_sel_q <= read_sel_d;
     end
   end
@@ -165,11 +196,11 @@
     assign pos_hot_d[i] = read_sel_q[i/2] & (look_right == 1'(i % 2));
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge step_clk or negedge rst_n) begin
     if (!rst_n) begin
       pos_r <= '0;
       pos_hot <= '0;
-    end else if (step) begin
+    end else begin
       pos_r <= pos_d[LEVEL-1:0];
       pos_hot <= pos_hot_d;
     end
@@ -226,11 +257,9 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (step) begin
-      read_l_q <= read_l_d;
-      read_r_q <= read_r_d;
-    end
+  always_ff @(posedge step_clk) begin
+    read_l_q <= read_l_d;
+    read_r_q <= read_r_d;
   end
 
   // Winner register and forward into the read. Whether the next read meets this
@@ -242,23 +271,21 @@
 
   assign hit = act_q & ~clr & (9'(pos_r) >> 1 == 9'(look_pair));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge hit_clk or negedge rst_n) begin
     if (!rst_n) begin
       hit_l_q <= 1'b0;
       hit_r_q <= 1'b0;
     end else if (clr) begin
       hit_l_q <= 1'b0;
       hit_r_q <= 1'b0;
-    end else if (step) begin
+    end else begin
       hit_l_q <= hit & ~pos_r[0];
       hit_r_q <= hit & pos_r[0];
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (step) begin
-      win_q <= node_d;
-    end
+  always_ff @(posedge step_clk) begin
+    win_q <= node_d;
   end
 
   assign kid_l = hit_l_q ? win_q : read_l_q;
--- a/rtl/srg_sram_256x32.sv
+++ b/rtl/srg_sram_256x32.sv
@@ -1,7 +1,8 @@
-// 256x32 1RW+1R macro with a buffer at every input pin
+// 256x32 1RW+1R macro with a buffer at every input pin and a clock gate at each port
 
 module srg_sram_256x32 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        csb0,
   input  logic        web0,
   input  logic [7:0]  addr0,
@@ -52,15 +53,40 @@
     .X (addr1_pin)
   );
 
+  // Port clocks
+  // Each port's clock runs only in cycles in which the port is selected, so a deselected port sees no edge.
+  // The enable is the inverse of the chip select that the macro takes at the same edge.
+  logic select0;
+  logic select1;
+  logic clk0;
+  logic clk1;
+
+  assign select0 = ~csb0;
+  assign select1 = ~csb1;
+
+  srg_clock_gate u_gate0 (
+    .clk     (clk),
+    .en      (select0),
+    .test_en (test_mode),
+    .gclk    (clk0)
+  );
+
+  srg_clock_gate u_gate1 (
+    .clk     (clk),
+    .en      (select1),
+    .test_en (test_mode),
+    .gclk    (clk1)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (clk0),
     .csb0   (csb0_pin),
     .web0   (web0_pin),
     .wmask0 (4'b1111),
     .addr0  (addr0_pin),
     .din0   (din0_pin),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (csb1_pin),
     .addr1  (addr1_pin),
     .dout1  (dout1)
--- a/rtl/srg_sram_512x32.sv
+++ b/rtl/srg_sram_512x32.sv
@@ -1,7 +1,8 @@
-// 512x32 1RW+1R macro with a buffer at every input pin
+// 512x32 1RW+1R macro with a buffer at every input pin and a clock gate at each port
 
 module srg_sram_512x32 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        csb0,
   input  logic        web0,
   input  logic [8:0]  addr0,
@@ -52,15 +53,40 @@
     .X (addr1_pin)
   );
 
+  // Port clocks
+  // Each port's clock runs only in cycles in which the port is selected, so a deselected port sees no edge.
+  // The enable is the inverse of the chip select that the macro takes at the same edge.
+  logic select0;
+  logic select1;
+  logic clk0;
+  logic clk1;
+
+  assign select0 = ~csb0;
+  assign select1 = ~csb1;
+
+  srg_clock_gate u_gate0 (
+    .clk     (clk),
+    .en      (select0),
+    .test_en (test_mode),
+    .gclk    (clk0)
+  );
+
+  srg_clock_gate u_gate1 (
+    .clk     (clk),
+    .en      (select1),
+    .test_en (test_mode),
+    .gclk    (clk1)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (clk0),
     .csb0   (csb0_pin),
     .web0   (web0_pin),
     .wmask0 (4'b1111),
     .addr0  (addr0_pin),
     .din0   (din0_pin),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (csb1_pin),
     .addr1  (addr1_pin),
     .dout1  (dout1)
--- a/rtl/srg_sram_level.sv
+++ b/rtl/srg_sram_level.sv
@@ -49,27 +49,59 @@
 
   assign step = phase ^ LEVEL[0];
 
+  // Phase clocks
+  // Registers that load once in two cycles run on a gated clock with their load condition as the enable, in
+  // place of an enable on every flip-flop. The hit registers also load during the clear. The read registers
+  // stay on the free clock, beside their macro's pin.
+  logic op_load;
+  logic hit_load;
+  logic op_clk;
+  logic step_clk;
+  logic hit_clk;
+
+  assign op_load = ~step;
+  assign hit_load = step | clr;
+
+  srg_clock_gate u_op_gate (
+    .clk     (clk),
+    .en      (op_load),
+    .test_en (test_mode),
+    .gclk    (op_clk)
+  );
+
+  srg_clock_gate u_step_gate (
+    .clk     (clk),
+    .en      (step),
+    .test_en (test_mode),
+    .gclk    (step_clk)
+  );
+
+  srg_clock_gate u_hit_gate (
+    .clk     (clk),
+    .en      (hit_load),
+    .test_en (test_mode),
+    .gclk    (hit_clk)
+  );
+
   // Op from above
   logic        act_q;
   logic        opv_q;
   logic [61:0] rec_q;
   logic [61:0] sib_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge op_clk or negedge rst_n) begin
     if (!rst_n) begin
       act_q <= 1'b0;
       opv_q <= 1'b0;
-    end else if (!step) begin
+    end else begin
       act_q <= up_act;
       opv_q <= up_opv;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!step) begin
-      rec_q <= up_rec;
-      sib_q <= up_sib;
-    end
+  always_ff @(posedge op_clk) begin
+    rec_q <= up_rec;
+    sib_q <= up_sib;
   end
 
   // Step: the record from above against the smaller child
@@ -141,10 +173,10 @@
 
   assign pos_d = {up_pos_q[7:0] & PAIR_MASK, look_right};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge step_clk or negedge rst_n) begin
     if (!rst_n) begin
       pos_r <= '0;
-    end else if (step) begin
+    end else begin
       pos_r <= pos_d[LEVEL-1:0];
     end
   end
@@ -218,51 +250,55 @@
 
   if (LEVEL > 8) begin : g_mem
     srg_sram_512x32 u_mem_a (
-      .clk   (clk),
-      .csb0  (csb0),
-      .web0  (web0),
-      .addr0 (mem_addr0),
-      .din0  (din_a),
-      .dout0 (dout0_a),
-      .csb1  (csb1),
-      .addr1 (mem_addr1),
-      .dout1 (dout1_a)
+      .clk       (clk),
+      .test_mode (test_mode),
+      .csb0      (csb0),
+      .web0      (web0),
+      .addr0     (mem_addr0),
+      .din0      (din_a),
+      .dout0     (dout0_a),
+      .csb1      (csb1),
+      .addr1     (mem_addr1),
+      .dout1     (dout1_a)
     );
 
     srg_sram_512x32 u_mem_b (
-      .clk   (clk),
-      .csb0  (csb0),
-      .web0  (web0),
-      .addr0 (mem_addr0),
-      .din0  (din_b),
-      .dout0 (dout0_b),
-      .csb1  (csb1),
-      .addr1 (mem_addr1),
-      .dout1 (dout1_b)
+      .clk       (clk),
+      .test_mode (test_mode),
+      .csb0      (csb0),
+      .web0      (web0),
+      .addr0     (mem_addr0),
+      .din0      (din_b),
+      .dout0     (dout0_b),
+      .csb1      (csb1),
+      .addr1     (mem_addr1),
+      .dout1     (dout1_b)
     );
   end else begin : g_mem
     srg_sram_256x32 u_mem_a (
-      .clk   (clk),
-      .csb0  (csb0),
-      .web0  (web0),
-      .addr0 (mem_addr0),
-      .din0  (din_a),
-      .dout0 (dout0_a),
-      .csb1  (csb1),
-      .addr1 (mem_addr1),
-      .dout1 (dout1_a)
+      .clk       (clk),
+      .test_mode (test_mode),
+      .csb0      (csb0),
+      .web0      (web0),
+      .addr0     (mem_addr0),
+      .din0      (din_a),
+      .dout0     (dout0_a),
+      .csb1      (csb1),
+      .addr1     (mem_addr1),
+      .dout1     (dout1_a)
     );
 
     srg_sram_256x32 u_mem_b (
-      .clk   (clk),
-      .csb0  (csb0),
-      .web0  (web0),
-      .addr0 (mem_addr0),
-      .din0  (din_b),
-      .dout0 (dout0_b),
-      .csb1  (csb1),
-      .addr1 (mem_addr1),
-      .dout1 (dout1_b)
+      .clk       (clk),
+      .test_mode (test_mode),
+      .csb0      (csb0),
+      .web0      (web0),
+      .addr0     (mem_addr0),
+      .din0      (din_b),
+      .dout0     (dout0_b),
+      .csb1      (csb1),
+      .addr1     (mem_addr1),
+      .dout1     (dout1_b)
     );
   end
 
@@ -292,24 +328,22 @@
 
   assign hit = act_q & ~clr & (pos_r[LEVEL-1:1] == look_pair);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge hit_clk or negedge rst_n) begin
     if (!rst_n) begin
       hit_l_q <= 1'b0;
       hit_r_q <= 1'b0;
     end else if (clr) begin
       hit_l_q <= 1'b0;
       hit_r_q <= 1'b0;
-    end else if (step) begin
+    end else begin
       hit_l_q <= hit & ~pos_r[0];
       hit_r_q <= hit & pos_r[0];
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (step) begin
-      win_a_q <= din_a;
-      win_b_q <= din_b;
-    end
+  always_ff @(posedge step_clk) begin
+    win_a_q <= din_a;
+    win_b_q <= din_b;
   end
 
   logic [31:0] left_a;
