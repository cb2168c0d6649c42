// 512x32 1RW+1R macro with a buffer at every input pin

module srg_sram_512x32 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        csb0_pin;
  logic        web0_pin;
  logic [8:0]  addr0_pin;
  logic [31:0] din0_pin;
  logic        csb1_pin;
  logic [8:0]  addr1_pin;

  // The macro's own slew limit on these pins is below what a routed net can give,
  // so each pin has a driver of its own. Layout replaces these buffers with its own,
  // placed beside the pins.
  sky130_fd_sc_hd__buf_2 u_pin_csb0 (
    .A (csb0),
    .X (csb0_pin)
  );

  sky130_fd_sc_hd__buf_2 u_pin_web0 (
    .A (web0),
    .X (web0_pin)
  );

  sky130_fd_sc_hd__buf_2 u_pin_addr0 [8:0] (
    .A (addr0),
    .X (addr0_pin)
  );

  sky130_fd_sc_hd__buf_2 u_pin_din0 [31:0] (
    .A (din0),
    .X (din0_pin)
  );

  sky130_fd_sc_hd__buf_2 u_pin_csb1 (
    .A (csb1),
    .X (csb1_pin)
  );

  sky130_fd_sc_hd__buf_2 u_pin_addr1 [8:0] (
    .A (addr1),
    .X (addr1_pin)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_pin),
    .web0   (web0_pin),
    .wmask0 (4'b1111),
    .addr0  (addr0_pin),
    .din0   (din0_pin),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_pin),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

endmodule
