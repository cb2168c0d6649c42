// One heap level held in flip-flops (levels 1 to FLOP_LEVELS-1). The level works in
// every second cycle: it steps the op that arrived from above, looks up the next
// op's position from the order bits, and reads the two children that the level
// above will need in its next step. The read misses only the write of the step just
// done, which the winner register forwards in the following cycle.

module srg_flop_level #(
  parameter int LEVEL = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        clr,
  input  logic [8:0]  clr_addr,
  input  logic        test_mode,
  input  logic        run_q,
  input  logic [8:0]  up_pos_d,
  input  logic [8:0]  up_pos_q,
  input  logic        up_act,
  input  logic        up_opv,
  input  logic [61:0] up_rec,
  input  logic [61:0] up_sib,
  output logic [61:0] kid_l,
  output logic [61:0] kid_r,
  output logic        kid_sel,
  output logic [8:0]  pos_d,
  output logic [8:0]  pos_q,
  output logic        dn_act,
  output logic        dn_opv,
  output logic [61:0] dn_rec,
  output logic [61:0] dn_sib,
  input  logic [61:0] kid_l_in,
  input  logic [61:0] kid_r_in,
  input  logic        kid_sel_in,
  output logic        par_err,
  output logic [8:0]  par_addr,
  input  logic        inj_arm,
  output logic        inj_take
);

  localparam int NODES = 1 << LEVEL;
  localparam int PAIRS = 1 << (LEVEL - 1);
  localparam int INDEX = (LEVEL > 1) ? LEVEL - 1 : 1;
  localparam logic [7:0] PAIR_MASK = 8'(PAIRS - 1);

  // Own cycles: step, lookahead and read
  logic step;

  assign step = phase ^ LEVEL[0];

  // Op from above
  logic        act_q;
  logic        opv_q;
  logic [61:0] rec_q;
  logic [61:0] sib_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_q <= 1'b0;
      opv_q <= 1'b0;
    end else if (!step) begin
      act_q <= up_act;
      opv_q <= up_opv;
    end
  end

  always_ff @(posedge clk) begin
    if (!step) begin
      rec_q <= up_rec;
      sib_q <= up_sib;
    end
  end

  // Pair that the next read and lookahead use, one-hot
  logic [INDEX-1:0] look_pair;
  logic [PAIRS-1:0] read_sel_d;
  logic [PAIRS-1:0] read_sel_q;

  assign look_pair = up_pos_q[INDEX-1:0];

  for (genvar p = 0; p < PAIRS; p++) begin : g_read_sel
    assign read_sel_d[p] = (up_pos_d[7:0] & PAIR_MASK) == 8'(p);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_q <= '0;
    end else if (!step) begin
      read_sel_q <= read_sel_d;
    end
  end

  // Step: the record from above against the smaller child
  logic [61:0] child;
  logic        child_less;
  logic        rec_less_sib;
  logic        child_less_sib;
  logic        stop;
  logic        winner_less_sib;
  logic        right_smaller;

  assign child = kid_sel_in ? kid_r_in : kid_l_in;

  srg_compare u_child_vs_rec (
    .a    (child),
    .b    (rec_q),
    .run  (run_q),
    .less (child_less)
  );

  srg_compare u_rec_vs_sib (
    .a    (rec_q),
    .b    (sib_q),
    .run  (run_q),
    .less (rec_less_sib)
  );

  srg_compare u_child_vs_sib (
    .a    (child),
    .b    (sib_q),
    .run  (run_q),
    .less (child_less_sib)
  );

  assign stop = ~child_less;
  assign winner_less_sib = stop ? rec_less_sib : child_less_sib;
  assign right_smaller = pos_q[0] ? winner_less_sib : ~winner_less_sib;

  // Down to the next level
  assign dn_act = act_q & ~stop;
  assign dn_opv = opv_q;
  assign dn_rec = rec_q;
  assign dn_sib = kid_sel_in ? kid_l_in : kid_r_in;

  // Order bits and lookahead of the next op
  logic write;
  logic look_right;

  assign write = step & act_q;

  srg_order_bits #(
    .PAIRS   (PAIRS),
    .INDEX   (INDEX),
    .ONE_HOT (1'b1)
  ) u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .clr          (clr),
    .look_pair    (look_pair),
    .look_select  (read_sel_q),
    .update       (write),
    .update_pair  (pos_q[INDEX:1]),
    .update_right (right_smaller),
    .look_right   (look_right)
  );

  assign pos_d = {up_pos_q[7:0] & PAIR_MASK, look_right};

  // Position, binary and one-hot
  logic [LEVEL-1:0] pos_r;
  logic [NODES-1:0] pos_hot;
  logic [NODES-1:0] pos_hot_d;

  for (genvar i = 0; i < NODES; i++) begin : g_pos_hot
    assign pos_hot_d[i] = read_sel_q[i/2] & (look_right == 1'(i % 2));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_r <= '0;
      pos_hot <= '0;
    end else if (step) begin
      pos_r <= pos_d[LEVEL-1:0];
      pos_hot <= pos_hot_d;
    end
  end

  assign pos_q = 9'(pos_r);
  assign kid_sel = pos_r[0];

  // Nodes, each behind its own clock gate
  logic [61:0] node_d;
  logic [61:0] node [NODES];

  // The clear value is applied to both candidates ahead of the final select
  logic [61:0] rec_clear;
  logic [61:0] child_clear;

  assign rec_clear = clr ? '0 : rec_q;
  assign child_clear = clr ? '0 : child;
  assign node_d = stop ? rec_clear : child_clear;

  for (genvar i = 0; i < NODES; i++) begin : g_node
    logic        enable;
    logic        gclk;
    logic [61:0] value_q;

    assign enable = clr | (write & pos_hot[i]);

    srg_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= node_d;
    end

    assign node[i] = value_q;
  end

  // Child read, one AND-OR level over the pairs
  logic [61:0] read_l_d;
  logic [61:0] read_r_d;
  logic [61:0] read_l_q;
  logic [61:0] read_r_q;

  always_comb begin
    read_l_d = '0;
    read_r_d = '0;
    for (int p = 0; p < PAIRS; p++) begin
      read_l_d = read_l_d | ({62{read_sel_q[p]}} & node[2*p]);
      read_r_d = read_r_d | ({62{read_sel_q[p]}} & node[2*p+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      read_l_q <= read_l_d;
      read_r_q <= read_r_d;
    end
  end

  // Winner register and forward into the read. Whether the next read meets this
  // write is known at the write, so the forward selects come from registers.
  logic        hit;
  logic        hit_l_q;
  logic        hit_r_q;
  logic [61:0] win_q;

  assign hit = act_q & ~clr & (9'(pos_r) >> 1 == 9'(look_pair));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_l_q <= 1'b0;
      hit_r_q <= 1'b0;
    end else if (clr) begin
      hit_l_q <= 1'b0;
      hit_r_q <= 1'b0;
    end else if (step) begin
      hit_l_q <= hit & ~pos_r[0];
      hit_r_q <= hit & pos_r[0];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      win_q <= node_d;
    end
  end

  assign kid_l = hit_l_q ? win_q : read_l_q;
  assign kid_r = hit_r_q ? win_q : read_r_q;

  // No parity in flip-flop levels
  assign par_err = 1'b0;
  assign par_addr = '0;
  assign inj_take = 1'b0;

endmodule
