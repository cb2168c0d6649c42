// Input side of the heap: a two-entry buffer behind s_axis, the run tagger and the issue register. The tagger
// ranks the head record against the root that its op will replace, one cycle before the slot, while the root is
// stable. Once a record with TLAST is accepted, s_axis_tready stays low until the heap has been cleared again.
module srg_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        accept_en,
  input  logic        take,
  input  logic        flush_op,
  input  logic [61:0] root_q,
  input  logic        run_q,
  output logic        head_valid,
  output logic        head_last,
  output logic        issue_valid,
  output logic [61:0] issue_rec,
  output logic        rec_accepted
);

  localparam logic [61:0] EMPTY_HIGH = {1'b0, 1'b1, 60'd0};

  logic [59:0] entry_record [2];
  logic [1:0] entry_last;
  logic [1:0] entry_valid;
  logic [1:0] entry_valid_next;
  logic write_pointer;
  logic read_pointer;
  logic ready;
  logic closed;
  logic closed_next;
  logic accept;
  logic [59:0] head_record;
  logic [31:0] head_key;
  logic [31:0] root_key;
  logic head_tag;

  // buffer
  assign accept = s_axis_tvalid && ready;
  assign s_axis_tready = ready;
  assign rec_accepted = accept;

  assign head_valid = entry_valid[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_record = entry_record[read_pointer];

  always_comb begin
    entry_valid_next = entry_valid;
    if (take) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  assign closed_next = accept_en && (closed || (accept && s_axis_tlast));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_last <= 2'b00;
      closed <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      closed <= closed_next;
      ready <= accept_en && !closed_next && !(&entry_valid_next);
      if (accept) begin
        entry_last[write_pointer] <= s_axis_tlast;
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Records are stored as key and row ID, the reserved bits are dropped
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_record[write_pointer] <= {s_axis_tdata[31:0], s_axis_tdata[59:32]};
    end
  end

  // run tagger
  assign head_key = head_record[59:28];
  assign root_key = root_q[59:28];

  always_comb begin
    if (!root_q[61]) begin
      head_tag = run_q;
    end else if (head_key < root_key) begin
      head_tag = !root_q[60];
    end else begin
      head_tag = root_q[60];
    end
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take || flush_op;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_op) begin
      issue_rec <= EMPTY_HIGH;
    end else if (take) begin
      issue_rec <= {1'b1, head_tag, head_record};
    end
  end

endmodule
