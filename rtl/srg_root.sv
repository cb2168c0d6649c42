// Level-0 step of the heap. In each slot with an op, the root leaves (and is
// emitted when valid), and the smaller of the issued record and the smaller level-1
// child takes its place. When the child wins, the issued record goes on to level 1
// with the child's sibling. The run register follows the tag of the leaving root,
// and this step already ranks against the new value.

module srg_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        clr,
  input  logic        issue_valid,
  input  logic [61:0] issue_rec,
  input  logic [61:0] kid_l,
  input  logic [61:0] kid_r,
  input  logic        kid_sel,
  output logic [61:0] root_q,
  output logic        run_q,
  output logic        emit_valid,
  output logic [61:0] emit_rec,
  output logic        emit_last,
  output logic        dn_act,
  output logic        dn_opv,
  output logic [61:0] dn_rec,
  output logic [61:0] dn_sib
);

  logic step;

  assign step = phase & issue_valid;

  // Run of the leaving root
  logic run_eff;

  assign run_eff = root_q[61] ? root_q[60] : run_q;

  // Smaller child against the issued record
  logic [61:0] child;
  logic [61:0] other;
  logic        child_less;
  logic        stop;
  logic [61:0] winner;

  assign child = kid_sel ? kid_r : kid_l;
  assign other = kid_sel ? kid_l : kid_r;

  srg_compare u_child_vs_rec (
    .a    (child),
    .b    (issue_rec),
    .run  (run_eff),
    .less (child_less)
  );

  assign stop = ~child_less;
  assign winner = stop ? issue_rec : child;

  // Root and run registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_q <= '0;
      run_q <= 1'b0;
    end else if (clr) begin
      root_q <= '0;
    end else if (step) begin
      root_q <= winner;
      run_q <= run_eff;
    end
  end

  // Leaving root, last of its run when the new root is empty or of the other tag
  assign emit_valid = step & root_q[61];
  assign emit_rec = root_q;
  assign emit_last = emit_valid & (~winner[61] | (winner[60] ^ root_q[60]));

  // Down to level 1
  assign dn_act = issue_valid & ~stop;
  assign dn_opv = issue_valid;
  assign dn_rec = issue_rec;
  assign dn_sib = other;

endmodule
