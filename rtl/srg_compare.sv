// Record order: class, then key, as one 34-bit unsigned compare

module srg_compare (
  input  logic [61:0] a,
  input  logic [61:0] b,
  input  logic        run,
  output logic        less
);

  // Classes (0 empty-low, 1 current run, 2 next run, 3 empty-high)
  logic [1:0] class_a;
  logic [1:0] class_b;

  assign class_a = a[61] ? {a[60] ^ run, ~(a[60] ^ run)} : {2{a[60]}};
  assign class_b = b[61] ? {b[60] ^ run, ~(b[60] ^ run)} : {2{b[60]}};

  // Bitwise less and equal of the keys
  logic [31:0] lt0;
  logic [31:0] eq0;

  assign lt0 = ~a[59:28] & b[59:28];
  assign eq0 = ~(a[59:28] ^ b[59:28]);

  // Binary tree of (less, equal) pairs, upper half first
  logic [15:0] lt1;
  logic [15:0] eq1;
  logic [7:0]  lt2;
  logic [7:0]  eq2;
  logic [3:0]  lt3;
  logic [3:0]  eq3;
  logic [1:0]  lt4;
  logic [1:0]  eq4;
  logic        lt5;

  for (genvar i = 0; i < 16; i++) begin : g_tree1
    assign lt1[i] = lt0[2*i+1] | (eq0[2*i+1] & lt0[2*i]);
    assign eq1[i] = eq0[2*i+1] & eq0[2*i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_tree2
    assign lt2[i] = lt1[2*i+1] | (eq1[2*i+1] & lt1[2*i]);
    assign eq2[i] = eq1[2*i+1] & eq1[2*i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_tree3
    assign lt3[i] = lt2[2*i+1] | (eq2[2*i+1] & lt2[2*i]);
    assign eq3[i] = eq2[2*i+1] & eq2[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_tree4
    assign lt4[i] = lt3[2*i+1] | (eq3[2*i+1] & lt3[2*i]);
    assign eq4[i] = eq3[2*i+1] & eq3[2*i];
  end

  assign lt5 = lt4[1] | (eq4[1] & lt4[0]);

  // Class decides unless equal
  logic class_lt;
  logic class_eq;

  assign class_lt = class_a < class_b;
  assign class_eq = class_a == class_b;
  assign less = class_lt | (class_eq & lt5);

endmodule
