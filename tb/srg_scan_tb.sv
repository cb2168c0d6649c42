`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist
module srg_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 256;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  srg dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clock ports carry the same shift clock
  always #(PERIOD / 2.0) clk = ~clk;

  // Chain lengths and inversions from the netlist
  int expected [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected[i])) begin
        $display("SCAN FAIL: no +length%0d", i);
        $error("chain lengths missing");
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i]))
        inverted[i] = 1'b0;
      if (expected[i] > longest)
        longest = expected[i];
    end
    cycles = 2 * longest + MIN_COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $error("chains too long");
      $finish;
    end
  end

  // A maximal-length sequence of its own for each chain (x^31 + x^28 + 1)
  logic [30:0] lfsr [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Shift, sampling scan_out and changing scan_in at each falling edge
  initial begin
    int failures;
    int length;
    int compared;
    bit match;
    #1;
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 31'h1357_9BDF ^ 31'(i * 32'h0111_1111);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        pattern[i][t] = lfsr[i][30];
        scan_in[i] = lfsr[i][30];
        lfsr[i] = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
      end
    end

    // Length, the first delay at which the rest of the output repeats the input
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length = -1;
      for (int d = 1; d <= cycles - MIN_COMPARED && length < 0; d++) begin
        match = 1'b1;
        for (int t = d; t < cycles && match; t++)
          if (seen[i][t] !== (pattern[i][t - d] ^ inverted[i]))
            match = 1'b0;
        if (match)
          length = d;
      end
      compared = length < 0 ? 0 : cycles - length;
      if (length == expected[i]) begin
        $display("SCAN chain %0d: %0d flops, %0d pattern bits came out intact", i, length, compared);
      end else begin
        failures++;
        if (length < 0)
          $display("SCAN chain %0d: pattern never came out (%0d flops expected)", i, expected[i]);
        else
          $display("SCAN chain %0d: pattern came out after %0d shifts, %0d flops expected", i, length,
                   expected[i]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
