// Phase, issue slots and credit for the heap. After reset and after every flush the heap is cleared for 512
// cycles, then input records are issued until the one with TLAST, then 1,023 empty-high records push the heap
// out, and the last of them is given ten cycles to finish its level-9 step before the next clear. An op is issued
// only while the credit shows a free egress FIFO entry for its emission, so the heap never has to stall.
module srg_sequencer #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       phase,
  output logic       clr,
  output logic [8:0] clr_addr,
  output logic       accept_en,
  output logic       take,
  output logic       flush_op,
  output logic [1:0] state,
  input  logic       head_valid,
  input  logic       head_last,
  input  logic       emit_valid,
  input  logic       pop
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  localparam logic [9:0] CLEAR_LAST = 10'd511;
  localparam logic [9:0] FLUSH_LAST = 10'd1022;
  localparam logic [9:0] DRAIN_LAST = 10'd9;

  localparam int CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic [9:0] count;
  logic [CREDIT_WIDTH-1:0] credit;
  logic issued;
  logic issue;
  logic can_issue;
  logic refund;

  // issue in the cycle before a slot
  assign can_issue = !phase && (credit != '0);
  assign take = (state == RUN) && can_issue && head_valid;
  assign flush_op = (state == FLUSH) && can_issue;
  assign issue = take || flush_op;

  assign accept_en = state == RUN;
  assign clr = state == CLEAR;
  assign clr_addr = count[8:0];

  // A slot whose op left an empty root gives its reserved entry back
  assign refund = issued && !emit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      issued <= 1'b0;
      credit <= CREDIT_WIDTH'(FIFO_DEPTH);
    end else begin
      phase <= !phase;
      issued <= issue;
      credit <= credit - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(refund) + CREDIT_WIDTH'(pop);
    end
  end

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= '0;
    end else begin
      case (state)
        CLEAR: begin
          if (count == CLEAR_LAST) begin
            state <= RUN;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
        RUN: begin
          if (take && head_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_op && (count == FLUSH_LAST)) begin
            state <= DRAIN;
            count <= '0;
          end else if (flush_op) begin
            count <= count + 10'd1;
          end
        end
        default: begin
          if (count == DRAIN_LAST) begin
            state <= CLEAR;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
      endcase
    end
  end

endmodule
