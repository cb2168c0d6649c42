// Order bits of one level, where a set bit means that the right child of the pair
// is the smaller one. The lookup for an op takes the bit of the pair that it will
// descend into, or the bit that the op ahead writes to that pair in the same cycle.
// Updates are applied a cycle late from a holding register, which keeps the late
// update bit off the array's fanout, and the next lookup is still a cycle away then.

module srg_order_bits #(
  parameter int PAIRS   = 1,
  parameter int INDEX   = 1,
  parameter bit ONE_HOT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clr,
  input  logic [INDEX-1:0] look_pair,
  input  logic [PAIRS-1:0] look_select,
  input  logic             update,
  input  logic [INDEX-1:0] update_pair,
  input  logic             update_right,
  output logic             look_right
);

  logic [PAIRS-1:0] order_q;

  // Pending update
  logic             held_q;
  logic [INDEX-1:0] held_pair_q;
  logic             held_right_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= update & ~clr;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      held_pair_q <= update_pair;
      held_right_q <= update_right;
    end
  end

  // Storage
  for (genvar p = 0; p < PAIRS; p++) begin : g_bit
    logic write;
    logic right_q;

    assign write = held_q & (held_pair_q == INDEX'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        right_q <= 1'b0;
      end else if (clr) begin
        right_q <= 1'b0;
      end else if (write) begin
        right_q <= held_right_q;
      end
    end

    assign order_q[p] = right_q;
  end

  // Stored bit of the looked-up pair
  logic stored;

  if (ONE_HOT) begin : g_one_hot
    assign stored = |(order_q & look_select);
  end else begin : g_binary
    assign stored = order_q[look_pair];
  end

  // Same-cycle update by the op ahead
  logic bypass;

  assign bypass = update & (update_pair == look_pair);
  assign look_right = bypass ? update_right : stored;

endmodule
