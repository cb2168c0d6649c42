// INJECT writes around a core reset: the edge that ends each write's setup phase is swept from 200 ns before rst_n
// rises to 400 ns after, one write per core reset. A write must get pslverr = 1 while the core can't take it, and
// one that gets OKAY must arm its level before the next reset. The refused and accepted edges must lie within the
// window that the interface description gives (section Core reset alone): every edge up to 5 clk plus 1 pclk
// cycles after rst_n rises is refused, every edge from the later of 7 clk plus 4 pclk cycles and 6 pclk cycles on
// is accepted. The clock periods come from +clk_ns= and +pclk_ns=, and the clock phase from +phase_ns=.
`timescale 1ns / 1ps

module srg_inject_window_tb;

  localparam logic [11:0] R_INJECT = 12'h01C;
  localparam int LEVEL = 8;

  real clk_ns = 12.8;
  real pclk_ns = 20.0;
  real phase_ns = 0.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [7:0] scan_out;

  srg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    forever #(clk_ns / 2.0) clk = !clk;
  end

  initial begin
    #(phase_ns);
    forever #(pclk_ns / 2.0) pclk = !pclk;
  end

  int errors = 0;
  int refused = 0;
  int accepted = 0;
  real last_refused = -1.0e9;
  real first_accepted = 1.0e9;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // One INJECT write whose setup phase ends at the first pclk edge at or after the given time
  task automatic inject_write(input real setup_end, output logic error, output real edge_time);
    @(posedge pclk);
    while ($realtime + pclk_ns < setup_end)
      @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = R_INJECT;
    pwdata = 32'(LEVEL << 1 | 1);
    @(posedge pclk);
    edge_time = $realtime;
    #(1.0);
    penable = 1'b1;
    @(posedge pclk);
    while (!pready)
      @(posedge pclk);
    error = pslverr;
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin
    real rise;
    real offset;
    real low_bound;
    real high_bound;
    real edge_time;
    logic error;
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    low_bound = 5.0 * clk_ns + 1.0 * pclk_ns;
    high_bound = (7.0 * clk_ns + 4.0 * pclk_ns > 6.0 * pclk_ns) ? 7.0 * clk_ns + 4.0 * pclk_ns : 6.0 * pclk_ns;
    $display("run inject_window, clk %0.2f ns, pclk %0.2f ns, phase %0.2f ns", clk_ns, pclk_ns, phase_ns);
    // Both resets fall after time 0, so that the asynchronous clears act
    #(1.0);
    presetn = 1'b0;
    rst_n = 1'b0;
    #(20.0 * pclk_ns + 20.0 * clk_ns);
    presetn = 1'b1;
    rst_n = 1'b1;
    #(20.0 * pclk_ns + 20.0 * clk_ns);
    for (offset = -200.0; offset <= 400.0; offset += 0.7) begin
      // The core reset, 16 clk plus 8 pclk cycles and more
      rst_n = 1'b0;
      #(16.0 * clk_ns + 8.0 * pclk_ns + 3.3);
      if (dut.u_apb_regs.inj_arm != '0)
        fail("a level armed during the core reset");
      rise = $realtime + (offset < 0.0 ? -offset + pclk_ns : pclk_ns) + 0.1;
      fork
        begin
          #(rise - $realtime);
          rst_n = 1'b1;
        end
        inject_write(rise + offset, error, edge_time);
      join
      if (error) begin
        refused++;
        if (edge_time - rise > last_refused)
          last_refused = edge_time - rise;
        if (edge_time - rise >= high_bound)
          fail($sformatf("refused at %0.1f ns after rst_n rose, bound %0.1f ns", edge_time - rise, high_bound));
      end else begin
        accepted++;
        if (edge_time - rise < first_accepted)
          first_accepted = edge_time - rise;
        if (edge_time < rise || edge_time - rise <= low_bound)
          fail($sformatf("accepted at %0.1f ns after rst_n rose, bound %0.1f ns", edge_time - rise, low_bound));
        // Taken within 4 pclk plus 4 clk cycles of the edge that ends the write, then armed one clk later
        #(5.0 * pclk_ns + 6.0 * clk_ns);
        if (!dut.u_apb_regs.inj_arm[LEVEL])
          fail($sformatf("request accepted at %0.1f ns after rst_n rose and not armed", edge_time - rise));
        if (dut.u_apb_regs.inject_pending)
          fail("request still pending");
      end
      #(20.0 * pclk_ns + 20.0 * clk_ns);
    end
    $display("%0d writes refused (the last %0.1f ns after rst_n rose), %0d accepted and armed (the first %0.1f ns)",
             refused, last_refused, accepted, first_accepted);
    if (refused == 0 || accepted == 0)
      fail("the sweep did not reach both sides of the window");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL, %0d errors", errors);
    $finish;
  end

endmodule
