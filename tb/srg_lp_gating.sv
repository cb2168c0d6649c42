// Clock gate checker of the low-power stepping, bound into the design beside the bench

// Counts of every gated clock: the phase gates of levels 1 to 9, then the ports of levels 6 to 9
package srg_lp_gating_counts;

  localparam int GATES = 27;
  localparam int CLOCKS = GATES + 16;

  int clocks_bound = 0;
  longint unsigned cycles = 0;
  longint unsigned edges [CLOCKS] = '{default: 0};
  longint unsigned loads [CLOCKS] = '{default: 0};
  int faults = 0;

  function automatic string name(int index);
    string gate [3] = '{"op", "step", "hit"};
    int port;

    if (index < GATES)
      return $sformatf("gate level%0d %s", index / 3 + 1, gate[index % 3]);
    port = index - GATES;
    return $sformatf("port level%0d %s clk%0d", port / 4 + 6, (port % 4) / 2 ? "b" : "a", port % 2);
  endfunction

endpackage

// One gated clock against its enable condition. The condition is taken as the gate's latch holds it at the
// rising edge of clk, and an edge of the gated clock in the same time step belongs to that cycle, so the two
// are compared at the falling edge.
module srg_lp_gated_clock #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic test_mode,
  input logic load,
  input logic gclk
);

  import srg_lp_gating_counts::*;

  logic judged = 1'b0;
  logic wanted = 1'b0;
  logic seen = 1'b0;

  initial
    clocks_bound++;

  always @(posedge clk) begin
    judged = !$isunknown({load, test_mode}) && !test_mode;
    wanted = load;
    if (load === 1'b1)
      loads[INDEX]++;
  end

  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      seen = 1'b1;
      edges[INDEX]++;
    end
  end

  always @(negedge clk) begin
    if (judged && seen != wanted) begin
      faults++;
      if (faults <= 10 && wanted)
        $error("GATING FAULT %s missed a load", name(INDEX));
      else if (faults <= 10)
        $error("GATING FAULT %s clocked without a load", name(INDEX));
    end
    seen = 1'b0;
  end

endmodule

// Phase gates of a heap level
module srg_lp_phase_gating #(
  parameter int LEVEL = 1
) (
  input logic clk,
  input logic test_mode,
  input logic step,
  input logic clr,
  input logic op_clk,
  input logic step_clk,
  input logic hit_clk
);

  srg_lp_gated_clock #(.INDEX(3 * LEVEL - 3)) u_op (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (~step),
    .gclk      (op_clk)
  );

  srg_lp_gated_clock #(.INDEX(3 * LEVEL - 2)) u_step (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (step),
    .gclk      (step_clk)
  );

  srg_lp_gated_clock #(.INDEX(3 * LEVEL - 1)) u_hit (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (step | clr),
    .gclk      (hit_clk)
  );

endmodule

// Macro ports of an SRAM level, in the order a0, a1, b0, b1
module srg_lp_port_gating #(
  parameter int LEVEL = 6
) (
  input logic       clk,
  input logic       test_mode,
  input logic [3:0] csb,
  input logic [3:0] pin_clk
);

  for (genvar port = 0; port < 4; port++) begin : g_port
    srg_lp_gated_clock #(.INDEX(srg_lp_gating_counts::GATES + 4 * (LEVEL - 6) + port)) u_port (
      .clk       (clk),
      .test_mode (test_mode),
      .load      (~csb[port]),
      .gclk      (pin_clk[port])
    );
  end

endmodule

// Summary at the end of each run
module srg_lp_gating_summary (
  input logic clk
);

  import srg_lp_gating_counts::*;

  always @(posedge clk)
    cycles++;

  function automatic real share(longint unsigned part, longint unsigned whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

  final begin
    longint unsigned port_edges;
    longint unsigned gate_edges;

    gate_edges = 0;
    for (int index = 0; index < GATES; index++) begin
      $display("GATING %s edges %0d loads %0d", name(index), edges[index], loads[index]);
      gate_edges += edges[index];
    end

    port_edges = 0;
    for (int index = GATES; index < CLOCKS; index++) begin
      $display("GATING %s edges %0d selects %0d", name(index), edges[index], loads[index]);
      port_edges += edges[index];
    end

    $display("GATING total ports edges %0d of %0d (%0.1f%%)", port_edges, 16 * cycles,
             share(port_edges, 16 * cycles));
    $display("GATING total gates edges %0d of %0d (%0.1f%%)", gate_edges, GATES * cycles,
             share(gate_edges, GATES * cycles));
    $display("GATING total clocks %0d cycles %0d faults %0d", clocks_bound, cycles, faults);
  end

endmodule

// Checkers in every level, summary at the top
bind srg srg_lp_gating_summary u_gating_summary (
  .clk (clk)
);

bind srg_flop_level srg_lp_phase_gating #(.LEVEL(LEVEL)) u_phase_gating (
  .clk       (clk),
  .test_mode (test_mode),
  .step      (step),
  .clr       (clr),
  .op_clk    (op_clk),
  .step_clk  (step_clk),
  .hit_clk   (hit_clk)
);

bind srg_sram_level srg_lp_phase_gating #(.LEVEL(LEVEL)) u_phase_gating (
  .clk       (clk),
  .test_mode (test_mode),
  .step      (step),
  .clr       (clr),
  .op_clk    (op_clk),
  .step_clk  (step_clk),
  .hit_clk   (hit_clk)
);

bind srg_sram_level srg_lp_port_gating #(.LEVEL(LEVEL)) u_port_gating (
  .clk       (clk),
  .test_mode (test_mode),
  .csb       ({g_mem.u_mem_b.u_macro.csb1, g_mem.u_mem_b.u_macro.csb0,
               g_mem.u_mem_a.u_macro.csb1, g_mem.u_mem_a.u_macro.csb0}),
  .pin_clk   ({g_mem.u_mem_b.u_macro.clk1, g_mem.u_mem_b.u_macro.clk0,
               g_mem.u_mem_a.u_macro.clk1, g_mem.u_mem_a.u_macro.clk0})
);
