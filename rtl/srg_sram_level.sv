// One heap level held in a pair of SRAM macros (levels FLOP_LEVELS to 9). Macro A
// keeps node bits 61:31 and macro B bits 30:0, each with an even parity bit in bit
// 31. Port 0 writes the step's winner in the level's own cycles and reads the left
// child in the others, while port 1 reads the right child. Parity is checked after
// the forward mux, and the winner register keeps the parity bits exactly as written.

module srg_sram_level #(
  parameter int LEVEL = 6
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
  localparam int INDEX = LEVEL - 1;
  localparam int ADDR_BITS = (LEVEL > 8) ? 9 : 8;
  localparam logic [7:0] PAIR_MASK = 8'(PAIRS - 1);

  // Own cycles: step, lookahead, write and read data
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
  logic             write;
  logic [INDEX-1:0] look_pair;
  logic             look_right;
  logic [LEVEL-1:0] pos_r;

  assign write = step & act_q;
  assign look_pair = up_pos_q[INDEX-1:0];

  srg_order_bits #(
    .PAIRS   (PAIRS),
    .INDEX   (INDEX),
    .ONE_HOT (1'b0)
  ) u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .clr          (clr),
    .look_pair    (look_pair),
    .look_select  ('0),
    .update       (write),
    .update_pair  (pos_r[LEVEL-1:1]),
    .update_right (right_smaller),
    .look_right   (look_right)
  );

  assign pos_d = {up_pos_q[7:0] & PAIR_MASK, look_right};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_r <= '0;
    end else if (step) begin
      pos_r <= pos_d[LEVEL-1:0];
    end
  end

  assign pos_q = 9'(pos_r);
  assign kid_sel = pos_r[0];

  // Write words with parity. The parity trees of both candidates run beside the
  // compare, and the clear value and the injection are applied to both ahead of
  // the final select, which leaves only that select after the compare.
  logic        rec_par_a;
  logic        rec_par_b;
  logic        child_par_a;
  logic        child_par_b;
  logic [31:0] rec_word_a;
  logic [31:0] rec_word_b;
  logic [31:0] child_word_a;
  logic [31:0] child_word_b;
  logic [31:0] din_a;
  logic [31:0] din_b;

  assign rec_par_a = ^rec_q[61:31];
  assign rec_par_b = ^rec_q[30:0];
  assign child_par_a = ^child[61:31];
  assign child_par_b = ^child[30:0];
  assign inj_take = inj_arm & write & ~clr;

  assign rec_word_a = clr ? '0 : {rec_par_a ^ inj_take, rec_q[61:31]};
  assign rec_word_b = clr ? '0 : {rec_par_b, rec_q[30:0]};
  assign child_word_a = clr ? '0 : {child_par_a ^ inj_take, child[61:31]};
  assign child_word_b = clr ? '0 : {child_par_b, child[30:0]};
  assign din_a = stop ? rec_word_a : child_word_a;
  assign din_b = stop ? rec_word_b : child_word_b;

  // Port 0: clear, write or left read. Port 1: right read.
  logic [INDEX-1:0]     read_pair;
  logic [LEVEL-1:0]     addr0;
  logic [LEVEL-1:0]     addr1;
  logic                 csb0;
  logic                 web0;
  logic                 csb1;
  logic [ADDR_BITS-1:0] mem_addr0;
  logic [ADDR_BITS-1:0] mem_addr1;
  logic                 clr_in_range;

  assign read_pair = up_pos_d[INDEX-1:0];

  always_comb begin
    if (clr) begin
      addr0 = clr_addr[LEVEL-1:0];
    end else if (step) begin
      addr0 = pos_r;
    end else begin
      addr0 = {read_pair, 1'b0};
    end
  end

  assign addr1 = {read_pair, 1'b1};
  assign clr_in_range = 10'(clr_addr) < 10'(NODES);
  assign csb0 = clr ? ~clr_in_range : (step & ~act_q);
  assign web0 = ~(clr | step);
  assign csb1 = clr | step;
  assign mem_addr0 = ADDR_BITS'(addr0);
  assign mem_addr1 = ADDR_BITS'(addr1);

  // Macro pair
  logic [31:0] dout0_a;
  logic [31:0] dout1_a;
  logic [31:0] dout0_b;
  logic [31:0] dout1_b;

  if (LEVEL > 8) begin : g_mem
    srg_sram_512x32 u_mem_a (
      .clk   (clk),
      .csb0  (csb0),
      .web0  (web0),
      .addr0 (mem_addr0),
      .din0  (din_a),
      .dout0 (dout0_a),
      .csb1  (csb1),
      .addr1 (mem_addr1),
      .dout1 (dout1_a)
    );

    srg_sram_512x32 u_mem_b (
      .clk   (clk),
      .csb0  (csb0),
      .web0  (web0),
      .addr0 (mem_addr0),
      .din0  (din_b),
      .dout0 (dout0_b),
      .csb1  (csb1),
      .addr1 (mem_addr1),
      .dout1 (dout1_b)
    );
  end else begin : g_mem
    srg_sram_256x32 u_mem_a (
      .clk   (clk),
      .csb0  (csb0),
      .web0  (web0),
      .addr0 (mem_addr0),
      .din0  (din_a),
      .dout0 (dout0_a),
      .csb1  (csb1),
      .addr1 (mem_addr1),
      .dout1 (dout1_a)
    );

    srg_sram_256x32 u_mem_b (
      .clk   (clk),
      .csb0  (csb0),
      .web0  (web0),
      .addr0 (mem_addr0),
      .din0  (din_b),
      .dout0 (dout0_b),
      .csb1  (csb1),
      .addr1 (mem_addr1),
      .dout1 (dout1_b)
    );
  end

  // Read registers. Macro data is valid from after the falling edge up to just past
  // the next rising edge, so it is taken only at the end of the read cycle.
  logic [31:0] read_l_a_q;
  logic [31:0] read_l_b_q;
  logic [31:0] read_r_a_q;
  logic [31:0] read_r_b_q;

  always_ff @(posedge clk) begin
    if (step) begin
      read_l_a_q <= dout0_a;
      read_l_b_q <= dout0_b;
      read_r_a_q <= dout1_a;
      read_r_b_q <= dout1_b;
    end
  end

  // Winner register and forward into the read. Whether the next read meets this
  // write is known at the write, so the forward selects come from registers.
  logic        hit;
  logic        hit_l_q;
  logic        hit_r_q;
  logic [31:0] win_a_q;
  logic [31:0] win_b_q;

  assign hit = act_q & ~clr & (pos_r[LEVEL-1:1] == look_pair);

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
      win_a_q <= din_a;
      win_b_q <= din_b;
    end
  end

  logic [31:0] left_a;
  logic [31:0] left_b;
  logic [31:0] right_a;
  logic [31:0] right_b;

  assign left_a = hit_l_q ? win_a_q : read_l_a_q;
  assign left_b = hit_l_q ? win_b_q : read_l_b_q;
  assign right_a = hit_r_q ? win_a_q : read_r_a_q;
  assign right_b = hit_r_q ? win_b_q : read_r_b_q;

  assign kid_l = {left_a[30:0], left_b[30:0]};
  assign kid_r = {right_a[30:0], right_b[30:0]};

  // Parity check of both children of an issued op, left reported first
  logic       check;
  logic       bad_l;
  logic       bad_r;
  logic       par_err_q;
  logic [8:0] par_addr_q;

  assign check = up_opv & ~step & ~clr;
  assign bad_l = (^left_a) | (^left_b);
  assign bad_r = (^right_a) | (^right_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_err_q <= 1'b0;
      par_addr_q <= '0;
    end else begin
      par_err_q <= check & (bad_l | bad_r);
      if (check & (bad_l | bad_r)) begin
        par_addr_q <= 9'({look_pair, ~bad_l});
      end
    end
  end

  assign par_err = par_err_q;
  assign par_addr = par_addr_q;

endmodule
