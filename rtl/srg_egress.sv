// Output FIFO between the root and m_axis. Entries shift toward entry 0, whose flip-flops drive m_axis
// directly, and an emitted record is written into the first entry that is free after this cycle's shift. The
// sequencer's credit keeps the FIFO from overflowing, so a push always finds an entry.
module srg_egress #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        emit_valid,
  input  logic [61:0] emit_rec,
  input  logic        emit_last,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        pop
);

  logic [59:0] entry_record [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] write_slot;

  assign pop = entry_valid[0] && m_axis_tready;

  // shift, then fill the first free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!pop) begin
        shifted_valid[i] = entry_valid[i];
      end else if (i == DEPTH - 1) begin
        shifted_valid[i] = 1'b0;
      end else begin
        shifted_valid[i] = entry_valid[i + 1];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = emit_valid && !shifted_valid[i];
      end else begin
        write_slot[i] = emit_valid && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last <= '0;
    end else begin
      // credit makes a push into a full FIFO impossible
      assert (!(emit_valid && (&entry_valid) && !pop));
      entry_valid <= shifted_valid | write_slot;
      for (int i = 0; i < DEPTH; i++) begin
        if (write_slot[i]) begin
          entry_last[i] <= emit_last;
        end else if (pop && (i < DEPTH - 1)) begin
          entry_last[i] <= entry_last[(i + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        entry_record[i] <= emit_rec[59:0];
      end else if (pop && (i < DEPTH - 1)) begin
        entry_record[i] <= entry_record[(i + 1) % DEPTH];
      end
    end
  end

  // stream outputs
  assign m_axis_tvalid = entry_valid[0];
  assign m_axis_tlast = entry_last[0];
  assign m_axis_tdata = {4'd0, entry_record[0][27:0], entry_record[0][59:28]};

endmodule
