`timescale 1ns / 1ps

// Four-state check: no control output of srg is unknown once the resets have acted
module srg_fourstate_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic s_valid = 1'b0;
  logic s_ready;
  logic [63:0] s_data = '0;
  logic s_last = 1'b0;
  logic m_valid;
  logic m_ready = 1'b1;
  logic [63:0] m_data;
  logic m_last;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [7:0] scan_out;

  srg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_valid),
    .s_axis_tready (s_ready),
    .s_axis_tdata  (s_data),
    .s_axis_tlast  (s_last),
    .m_axis_tvalid (m_valid),
    .m_axis_tready (m_ready),
    .m_axis_tdata  (m_data),
    .m_axis_tlast  (m_last),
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
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #6.4 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  int unknown = 0;
  int outputs = 0;
  bit checking = 1'b0;

  // Both resets fall from unknown at 0.2 ns, and every later sample must be known
  task automatic check_outputs(string edge_name);
    if (!checking)
      return;
    if ($isunknown({s_ready, m_valid, m_last, pready, pslverr, irq, scan_out})) begin
      unknown++;
      if (unknown <= 10)
        $error("unknown control output at %0.1f ns (%s): tready %b tvalid %b tlast %b pready %b pslverr %b irq %b scan_out %b",
               $realtime, edge_name, s_ready, m_valid, m_last, pready, pslverr, irq, scan_out);
    end
  endtask

  always @(posedge clk)
    check_outputs("clk");

  always @(negedge clk)
    check_outputs("clk fall");

  always @(posedge pclk)
    check_outputs("pclk");

  always @(posedge clk)
    if (m_valid && m_ready)
      outputs++;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(posedge pclk);
    #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1)
      @(posedge pclk);
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.3;
    checking = 1'b1;
    #205.0;
    rst_n = 1'b1;
    presetn = 1'b1;

    // APB accesses, one of them to an unmapped address, and a parity request
    apb(1'b0, 12'h000, '0);
    apb(1'b1, 12'h004, 32'h1);
    apb(1'b0, 12'h100, '0);
    apb(1'b1, 12'h01C, 32'(9 << 1 | 1));

    // One short stream through fill and flush
    wait (s_ready === 1'b1);
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      #0.5;
      s_valid = 1'b1;
      s_data = {4'h0, 28'(i), 32'(40 - i)};
      s_last = i == 39;
      @(posedge clk);
      while (s_ready !== 1'b1)
        @(posedge clk);
      #0.5;
      s_valid = 1'b0;
      s_last = 1'b0;
    end
    while (outputs < 40)
      @(posedge clk);
    repeat (20)
      @(posedge clk);

    if (unknown == 0)
      $display("FOURSTATE PASS: control outputs known from reset on, %0d records out", outputs);
    else
      $display("FOURSTATE FAIL: %0d checks saw an unknown control output", unknown);
    $finish;
  end

  initial begin
    #100000.0;
    $error("watchdog expired");
    $finish;
  end

endmodule
