// Sorted-run generator top: streams, heap pipeline, sequencer and registers.
// FLOP_LEVELS is 6 or 5. Levels below it are held in flip-flops and the others in
// SRAM macro pairs, so at 5 the level-5 stage becomes a fifth macro pair.

module srg #(
  parameter int FLOP_LEVELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_n;

  srg_reset_sync u_rst_sync_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // The core reset in pclk: asserted with rst_n, released by pclk, for the register port's view of the core
  srg_reset_sync u_rst_sync_core_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_pclk_n)
  );

  srg_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Sequencer
  logic       phase;
  logic       clr;
  logic [8:0] clr_addr;
  logic       accept_en;
  logic       take;
  logic       flush_op;
  logic [1:0] state;
  logic       head_valid;
  logic       head_last;
  logic       emit_valid;
  logic       pop;

  srg_sequencer #(
    .FIFO_DEPTH (4)
  ) u_sequencer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .accept_en  (accept_en),
    .take       (take),
    .flush_op   (flush_op),
    .state      (state),
    .head_valid (head_valid),
    .head_last  (head_last),
    .emit_valid (emit_valid),
    .pop        (pop)
  );

  // Input stream and tagger
  logic [61:0] root_q;
  logic        run_q;
  logic        issue_valid;
  logic [61:0] issue_rec;
  logic        rec_accepted;

  srg_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .accept_en     (accept_en),
    .take          (take),
    .flush_op      (flush_op),
    .root_q        (root_q),
    .run_q         (run_q),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .issue_valid   (issue_valid),
    .issue_rec     (issue_rec),
    .rec_accepted  (rec_accepted)
  );

  // Heap chain. Index L carries the step outputs of level L down to level L+1 and
  // the children of level L up to level L-1. Below level 9 the children are
  // empty-high, so the leaf step always keeps its record.
  localparam logic [61:0] EMPTY_HIGH = {1'b0, 1'b1, 60'd0};

  logic [8:0]  pos_d [10];
  logic [8:0]  pos_q [10];
  logic        act [10];
  logic        opv [10];
  logic [61:0] rec [10];
  logic [61:0] sib [10];
  logic [61:0] kid_l [1:10];
  logic [61:0] kid_r [1:10];
  logic        kid_sel [1:10];
  logic [9:0]  par_err;
  logic [89:0] par_addr;
  logic [9:0]  inj_arm;
  logic [9:0]  inj_take;
  logic [61:0] emit_rec;
  logic        emit_last;

  assign pos_d[0] = '0;
  assign pos_q[0] = '0;
  assign kid_l[10] = EMPTY_HIGH;
  assign kid_r[10] = EMPTY_HIGH;
  assign kid_sel[10] = 1'b0;
  assign par_err[0] = 1'b0;
  assign par_addr[8:0] = '0;
  assign inj_take[0] = 1'b0;

  srg_root u_root (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .phase       (phase),
    .clr         (clr),
    .issue_valid (issue_valid),
    .issue_rec   (issue_rec),
    .kid_l       (kid_l[1]),
    .kid_r       (kid_r[1]),
    .kid_sel     (kid_sel[1]),
    .root_q      (root_q),
    .run_q       (run_q),
    .emit_valid  (emit_valid),
    .emit_rec    (emit_rec),
    .emit_last   (emit_last),
    .dn_act      (act[0]),
    .dn_opv      (opv[0]),
    .dn_rec      (rec[0]),
    .dn_sib      (sib[0])
  );

  srg_flop_level #(
    .LEVEL (1)
  ) u_level1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[0]),
    .up_pos_q   (pos_q[0]),
    .up_act     (act[0]),
    .up_opv     (opv[0]),
    .up_rec     (rec[0]),
    .up_sib     (sib[0]),
    .kid_l      (kid_l[1]),
    .kid_r      (kid_r[1]),
    .kid_sel    (kid_sel[1]),
    .pos_d      (pos_d[1]),
    .pos_q      (pos_q[1]),
    .dn_act     (act[1]),
    .dn_opv     (opv[1]),
    .dn_rec     (rec[1]),
    .dn_sib     (sib[1]),
    .kid_l_in   (kid_l[2]),
    .kid_r_in   (kid_r[2]),
    .kid_sel_in (kid_sel[2]),
    .par_err    (par_err[1]),
    .par_addr   (par_addr[17:9]),
    .inj_arm    (inj_arm[1]),
    .inj_take   (inj_take[1])
  );

  srg_flop_level #(
    .LEVEL (2)
  ) u_level2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[1]),
    .up_pos_q   (pos_q[1]),
    .up_act     (act[1]),
    .up_opv     (opv[1]),
    .up_rec     (rec[1]),
    .up_sib     (sib[1]),
    .kid_l      (kid_l[2]),
    .kid_r      (kid_r[2]),
    .kid_sel    (kid_sel[2]),
    .pos_d      (pos_d[2]),
    .pos_q      (pos_q[2]),
    .dn_act     (act[2]),
    .dn_opv     (opv[2]),
    .dn_rec     (rec[2]),
    .dn_sib     (sib[2]),
    .kid_l_in   (kid_l[3]),
    .kid_r_in   (kid_r[3]),
    .kid_sel_in (kid_sel[3]),
    .par_err    (par_err[2]),
    .par_addr   (par_addr[26:18]),
    .inj_arm    (inj_arm[2]),
    .inj_take   (inj_take[2])
  );

  srg_flop_level #(
    .LEVEL (3)
  ) u_level3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[2]),
    .up_pos_q   (pos_q[2]),
    .up_act     (act[2]),
    .up_opv     (opv[2]),
    .up_rec     (rec[2]),
    .up_sib     (sib[2]),
    .kid_l      (kid_l[3]),
    .kid_r      (kid_r[3]),
    .kid_sel    (kid_sel[3]),
    .pos_d      (pos_d[3]),
    .pos_q      (pos_q[3]),
    .dn_act     (act[3]),
    .dn_opv     (opv[3]),
    .dn_rec     (rec[3]),
    .dn_sib     (sib[3]),
    .kid_l_in   (kid_l[4]),
    .kid_r_in   (kid_r[4]),
    .kid_sel_in (kid_sel[4]),
    .par_err    (par_err[3]),
    .par_addr   (par_addr[35:27]),
    .inj_arm    (inj_arm[3]),
    .inj_take   (inj_take[3])
  );

  srg_flop_level #(
    .LEVEL (4)
  ) u_level4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[3]),
    .up_pos_q   (pos_q[3]),
    .up_act     (act[3]),
    .up_opv     (opv[3]),
    .up_rec     (rec[3]),
    .up_sib     (sib[3]),
    .kid_l      (kid_l[4]),
    .kid_r      (kid_r[4]),
    .kid_sel    (kid_sel[4]),
    .pos_d      (pos_d[4]),
    .pos_q      (pos_q[4]),
    .dn_act     (act[4]),
    .dn_opv     (opv[4]),
    .dn_rec     (rec[4]),
    .dn_sib     (sib[4]),
    .kid_l_in   (kid_l[5]),
    .kid_r_in   (kid_r[5]),
    .kid_sel_in (kid_sel[5]),
    .par_err    (par_err[4]),
    .par_addr   (par_addr[44:36]),
    .inj_arm    (inj_arm[4]),
    .inj_take   (inj_take[4])
  );

  if (FLOP_LEVELS > 5) begin : g_level5
    srg_flop_level #(
      .LEVEL (5)
    ) u_level5 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .phase      (phase),
      .clr        (clr),
      .clr_addr   (clr_addr),
      .test_mode  (test_mode),
      .run_q      (run_q),
      .up_pos_d   (pos_d[4]),
      .up_pos_q   (pos_q[4]),
      .up_act     (act[4]),
      .up_opv     (opv[4]),
      .up_rec     (rec[4]),
      .up_sib     (sib[4]),
      .kid_l      (kid_l[5]),
      .kid_r      (kid_r[5]),
      .kid_sel    (kid_sel[5]),
      .pos_d      (pos_d[5]),
      .pos_q      (pos_q[5]),
      .dn_act     (act[5]),
      .dn_opv     (opv[5]),
      .dn_rec     (rec[5]),
      .dn_sib     (sib[5]),
      .kid_l_in   (kid_l[6]),
      .kid_r_in   (kid_r[6]),
      .kid_sel_in (kid_sel[6]),
      .par_err    (par_err[5]),
      .par_addr   (par_addr[53:45]),
      .inj_arm    (inj_arm[5]),
      .inj_take   (inj_take[5])
    );
  end else begin : g_level5
    srg_sram_level #(
      .LEVEL (5)
    ) u_level5 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .phase      (phase),
      .clr        (clr),
      .clr_addr   (clr_addr),
      .test_mode  (test_mode),
      .run_q      (run_q),
      .up_pos_d   (pos_d[4]),
      .up_pos_q   (pos_q[4]),
      .up_act     (act[4]),
      .up_opv     (opv[4]),
      .up_rec     (rec[4]),
      .up_sib     (sib[4]),
      .kid_l      (kid_l[5]),
      .kid_r      (kid_r[5]),
      .kid_sel    (kid_sel[5]),
      .pos_d      (pos_d[5]),
      .pos_q      (pos_q[5]),
      .dn_act     (act[5]),
      .dn_opv     (opv[5]),
      .dn_rec     (rec[5]),
      .dn_sib     (sib[5]),
      .kid_l_in   (kid_l[6]),
      .kid_r_in   (kid_r[6]),
      .kid_sel_in (kid_sel[6]),
      .par_err    (par_err[5]),
      .par_addr   (par_addr[53:45]),
      .inj_arm    (inj_arm[5]),
      .inj_take   (inj_take[5])
    );
  end

  srg_sram_level #(
    .LEVEL (6)
  ) u_level6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[5]),
    .up_pos_q   (pos_q[5]),
    .up_act     (act[5]),
    .up_opv     (opv[5]),
    .up_rec     (rec[5]),
    .up_sib     (sib[5]),
    .kid_l      (kid_l[6]),
    .kid_r      (kid_r[6]),
    .kid_sel    (kid_sel[6]),
    .pos_d      (pos_d[6]),
    .pos_q      (pos_q[6]),
    .dn_act     (act[6]),
    .dn_opv     (opv[6]),
    .dn_rec     (rec[6]),
    .dn_sib     (sib[6]),
    .kid_l_in   (kid_l[7]),
    .kid_r_in   (kid_r[7]),
    .kid_sel_in (kid_sel[7]),
    .par_err    (par_err[6]),
    .par_addr   (par_addr[62:54]),
    .inj_arm    (inj_arm[6]),
    .inj_take   (inj_take[6])
  );

  srg_sram_level #(
    .LEVEL (7)
  ) u_level7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[6]),
    .up_pos_q   (pos_q[6]),
    .up_act     (act[6]),
    .up_opv     (opv[6]),
    .up_rec     (rec[6]),
    .up_sib     (sib[6]),
    .kid_l      (kid_l[7]),
    .kid_r      (kid_r[7]),
    .kid_sel    (kid_sel[7]),
    .pos_d      (pos_d[7]),
    .pos_q      (pos_q[7]),
    .dn_act     (act[7]),
    .dn_opv     (opv[7]),
    .dn_rec     (rec[7]),
    .dn_sib     (sib[7]),
    .kid_l_in   (kid_l[8]),
    .kid_r_in   (kid_r[8]),
    .kid_sel_in (kid_sel[8]),
    .par_err    (par_err[7]),
    .par_addr   (par_addr[71:63]),
    .inj_arm    (inj_arm[7]),
    .inj_take   (inj_take[7])
  );

  srg_sram_level #(
    .LEVEL (8)
  ) u_level8 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[7]),
    .up_pos_q   (pos_q[7]),
    .up_act     (act[7]),
    .up_opv     (opv[7]),
    .up_rec     (rec[7]),
    .up_sib     (sib[7]),
    .kid_l      (kid_l[8]),
    .kid_r      (kid_r[8]),
    .kid_sel    (kid_sel[8]),
    .pos_d      (pos_d[8]),
    .pos_q      (pos_q[8]),
    .dn_act     (act[8]),
    .dn_opv     (opv[8]),
    .dn_rec     (rec[8]),
    .dn_sib     (sib[8]),
    .kid_l_in   (kid_l[9]),
    .kid_r_in   (kid_r[9]),
    .kid_sel_in (kid_sel[9]),
    .par_err    (par_err[8]),
    .par_addr   (par_addr[80:72]),
    .inj_arm    (inj_arm[8]),
    .inj_take   (inj_take[8])
  );

  srg_sram_level #(
    .LEVEL (9)
  ) u_level9 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .clr        (clr),
    .clr_addr   (clr_addr),
    .test_mode  (test_mode),
    .run_q      (run_q),
    .up_pos_d   (pos_d[8]),
    .up_pos_q   (pos_q[8]),
    .up_act     (act[8]),
    .up_opv     (opv[8]),
    .up_rec     (rec[8]),
    .up_sib     (sib[8]),
    .kid_l      (kid_l[9]),
    .kid_r      (kid_r[9]),
    .kid_sel    (kid_sel[9]),
    .pos_d      (pos_d[9]),
    .pos_q      (pos_q[9]),
    .dn_act     (act[9]),
    .dn_opv     (opv[9]),
    .dn_rec     (rec[9]),
    .dn_sib     (sib[9]),
    .kid_l_in   (kid_l[10]),
    .kid_r_in   (kid_r[10]),
    .kid_sel_in (kid_sel[10]),
    .par_err    (par_err[9]),
    .par_addr   (par_addr[89:81]),
    .inj_arm    (inj_arm[9]),
    .inj_take   (inj_take[9])
  );

  // Output stream
  logic run_end;

  srg_egress #(
    .DEPTH (4)
  ) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .emit_valid    (emit_valid),
    .emit_rec      (emit_rec),
    .emit_last     (emit_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pop           (pop)
  );

  assign run_end = pop & m_axis_tlast;

  // Registers and the crossings to pclk
  srg_apb_regs #(
    .FLOP_LEVELS (FLOP_LEVELS)
  ) u_apb_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pclk       (pclk),
    .core_rst_pclk_n (core_rst_pclk_n),
    .presetn    (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .ev_rec_in  (rec_accepted),
    .ev_rec_out (pop),
    .ev_run_end (run_end),
    .state      (state),
    .par_err    (par_err),
    .par_addr   (par_addr),
    .inj_arm    (inj_arm),
    .inj_take   (inj_take)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
