// APB registers with the event counters and parity status behind them. The counters and the parity status are
// kept in clk and posted to pclk as one snapshot through a toggle handshake, again as soon as the previous one
// has been taken, and reads return the pclk copy. A parity injection request crosses the other way as a level
// number in a held register, and the core arms that level when it sees the request. The pclk side accepts a
// request only while it sees the core out of reset and past its start cycles, so every accepted request is armed
// unless a later core reset cancels it.
module srg_apb_regs #(
  parameter int FLOP_LEVELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        core_rst_pclk_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        ev_rec_in,
  input  logic        ev_rec_out,
  input  logic        ev_run_end,
  input  logic [1:0]  state,
  input  logic [9:0]  par_err,
  input  logic [89:0] par_addr,
  output logic [9:0]  inj_arm,
  input  logic [9:0]  inj_take
);

  localparam logic [31:0] ID_VALUE = 32'h5352_4701;
  localparam int SNAPSHOT_WIDTH = 120;
  localparam logic [2:0] START_CYCLES = 3'd4;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] PARITY = 3'd3;
  localparam logic [2:0] RECORDS_IN = 3'd4;
  localparam logic [2:0] RECORDS_OUT = 3'd5;
  localparam logic [2:0] RUNS = 3'd6;
  localparam logic [2:0] INJECT = 3'd7;

  // core side
  logic rec_in_event;
  logic rec_out_event;
  logic run_end_event;
  logic [31:0] rec_in_count;
  logic [31:0] rec_out_count;
  logic [31:0] run_count;
  logic [9:0] error_seen;
  logic [8:0] error_addr [10];
  logic [3:0] error_total;
  logic [3:0] error_first;
  logic [8:0] error_first_addr;
  logic [7:0] error_count;
  logic [3:0] error_level;
  logic [8:0] error_node;
  logic [2:0] start_count;
  logic started;
  logic fresh;
  logic snapshot_busy;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_core;
  logic inject_valid;
  logic inject_seen;
  logic inject_seen_enable;
  logic [3:0] inject_seen_level;

  // pclk side
  logic ready;
  logic core_ready;
  logic snapshot_valid;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;
  logic shadow_fresh;
  logic [7:0] previous_error_count;
  logic compare;
  logic [31:0] shadow_rec_in;
  logic [31:0] shadow_rec_out;
  logic [31:0] shadow_runs;
  logic [7:0] shadow_error_count;
  logic [3:0] shadow_error_level;
  logic [8:0] shadow_error_node;
  logic [1:0] shadow_state;
  logic loaded;
  logic error_flag;
  logic error_flag_next;
  logic error_set;
  logic irq_enable;
  logic inject_enable;
  logic inject_pending;
  logic [3:0] inject_level;
  logic [2:0] index;
  logic address_ok;
  logic level_ok;
  logic bus_error;
  logic capture;
  logic complete;
  logic write_done;
  logic ctrl_write;
  logic parity_clear;
  logic inject_write;
  logic [31:0] read_data;
  logic [31:0] read_capture;

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_in_event <= 1'b0;
      rec_out_event <= 1'b0;
      run_end_event <= 1'b0;
      rec_in_count <= '0;
      rec_out_count <= '0;
      run_count <= '0;
    end else begin
      rec_in_event <= ev_rec_in;
      rec_out_event <= ev_rec_out;
      run_end_event <= ev_run_end;
      if (rec_in_event) begin
        rec_in_count <= rec_in_count + 32'd1;
      end
      if (rec_out_event) begin
        rec_out_count <= rec_out_count + 32'd1;
      end
      if (run_end_event) begin
        run_count <= run_count + 32'd1;
      end
    end
  end

  // parity reports, registered for the SRAM levels only
  for (genvar level = 0; level < 10; level++) begin : g_parity
    if (level >= FLOP_LEVELS) begin : g_sram
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          error_seen[level] <= 1'b0;
        end else begin
          error_seen[level] <= par_err[level];
        end
      end

      always_ff @(posedge clk) begin
        error_addr[level] <= par_addr[9 * level +: 9];
      end
    end else begin : g_flop
      assign error_seen[level] = 1'b0;
      assign error_addr[level] = '0;
    end
  end

  // Several levels can report in one cycle: all are counted, the lowest is recorded
  always_comb begin
    error_total = '0;
    error_first = '0;
    error_first_addr = '0;
    for (int level = 9; level >= 0; level--) begin
      error_total = error_total + 4'(error_seen[level]);
      if (error_seen[level]) begin
        error_first = 4'(level);
        error_first_addr = error_addr[level];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      error_level <= '0;
      error_node <= '0;
    end else if (|error_seen) begin
      error_count <= error_count + {4'd0, error_total};
      error_level <= error_first;
      error_node <= error_first_addr;
    end
  end

  // Hold back the crossings for a few cycles after a core reset, until the synchronizers show the pclk side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 3'd1;
    end
  end

  assign started = start_count == START_CYCLES;

  // The core's start state in pclk. start_count stops at START_CYCLES = 4, so its bit 2 is `started` straight from
  // a register. The core reset clears both stages as it is asserted; u_rst_sync_core_pclk releases them at the
  // second pclk edge after rst_n rises, and the core starts at the sixth clk edge. core_ready is 0 from the fall of
  // rst_n until two pclk edges after the later of that release and the core's start.
  srg_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (start_count[2]),
    .q     (core_ready)
  );

  // snapshot to pclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (started && !snapshot_busy) begin
      fresh <= 1'b0;
    end
  end

  assign snapshot_core = {fresh, state, error_node, error_level, error_count, run_count, rec_out_count, rec_in_count};

  srg_cdc_handshake #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_snapshot (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_load  (started),
    .src_data  (snapshot_core),
    .src_busy  (snapshot_busy),
    .held      (snapshot),
    .dst_clk   (pclk),
    .dst_rst_n (presetn),
    .dst_flush (1'b0),
    .dst_valid (snapshot_valid)
  );

  // injection request from pclk
  srg_cdc_handshake #(
    .WIDTH (4)
  ) u_inject (
    .src_clk   (pclk),
    .src_rst_n (presetn),
    .src_load  (inject_write),
    .src_data  (pwdata[4:1]),
    .src_busy  (inject_pending),
    .held      (inject_level),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_flush (!started),
    .dst_valid (inject_valid)
  );

  // The enable bit is cleared by presetn at any time, so it is taken into a register and used one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_seen <= 1'b0;
      inject_seen_enable <= 1'b0;
      inject_seen_level <= '0;
    end else begin
      inject_seen <= inject_valid;
      if (inject_valid) begin
        inject_seen_enable <= inject_enable;
        inject_seen_level <= inject_level;
      end
    end
  end

  // A request armed in the cycle of a take stays armed for the next write
  for (genvar level = 0; level < 10; level++) begin : g_arm
    if (level >= FLOP_LEVELS) begin : g_sram
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          inj_arm[level] <= 1'b0;
        end else if (inject_seen && inject_seen_enable && (inject_seen_level == 4'(level))) begin
          inj_arm[level] <= 1'b1;
        end else if (inj_take[level]) begin
          inj_arm[level] <= 1'b0;
        end
      end
    end else begin : g_flop
      assign inj_arm[level] = 1'b0;
    end
  end

  // snapshot fields in pclk
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      shadow_rec_in <= '0;
      shadow_rec_out <= '0;
      shadow_runs <= '0;
      shadow_error_count <= '0;
      shadow_error_level <= '0;
      shadow_error_node <= '0;
      shadow_state <= '0;
      shadow_fresh <= 1'b0;
      previous_error_count <= '0;
      loaded <= 1'b0;
      compare <= 1'b0;
    end else begin
      compare <= snapshot_valid && loaded;
      if (snapshot_valid) begin
        shadow_rec_in <= snapshot[31:0];
        shadow_rec_out <= snapshot[63:32];
        shadow_runs <= snapshot[95:64];
        shadow_error_count <= snapshot[103:96];
        shadow_error_level <= snapshot[107:104];
        shadow_error_node <= snapshot[116:108];
        shadow_state <= snapshot[118:117];
        shadow_fresh <= snapshot[119];
        previous_error_count <= shadow_error_count;
        loaded <= 1'b1;
      end
    end
  end

  // address decode
  assign index = paddr[4:2];
  assign address_ok = (paddr[11:5] == 7'd0) && (paddr[1:0] == 2'd0);
  assign level_ok = (pwdata[4:1] >= 4'(FLOP_LEVELS)) && (pwdata[4:1] <= 4'd9);
  assign bus_error = !address_ok ||
                     (pwrite && (index == INJECT) && pwdata[0] && (inject_pending || !core_ready || !level_ok));

  // Read data and the error response are taken at the end of the setup phase and held through the access
  // phase, so no APB input reaches an APB output in the same cycle.
  assign capture = psel && !(penable && ready);
  assign complete = psel && penable && ready;
  assign write_done = complete && pwrite && !pslverr;
  assign ctrl_write = write_done && (index == CTRL);
  assign parity_clear = write_done && (index == PARITY) && pwdata[0];
  assign inject_write = write_done && (index == INJECT) && pwdata[0];

  always_comb begin
    case (index)
      ID: read_data = ID_VALUE;
      CTRL: read_data = {31'd0, irq_enable};
      STATUS: read_data = {23'd0, inject_pending, 6'd0, shadow_state};
      PARITY: read_data = {8'd0, shadow_error_count, 2'd0, shadow_error_node, shadow_error_level, error_flag};
      RECORDS_IN: read_data = shadow_rec_in;
      RECORDS_OUT: read_data = shadow_rec_out;
      RUNS: read_data = shadow_runs;
      default: read_data = {27'd0, inject_level & {4{inject_enable}}, inject_pending};
    endcase
  end

  assign read_capture = (address_ok && !pwrite) ? read_data : 32'd0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (capture) begin
        prdata <= read_capture;
        pslverr <= bus_error;
      end else if (complete) begin
        pslverr <= 1'b0;
      end
    end
  end

  assign pready = ready;

  // Parity flag: a count change sets it in the cycle after the snapshot is taken, except on the first snapshot
  // after either reset, and a set wins over a clear in the same cycle. The compare uses only pclk registers, so
  // the held word reaches nothing but the shadow.
  assign error_set = compare && !shadow_fresh && (shadow_error_count != previous_error_count);
  assign error_flag_next = error_set || (error_flag && !parity_clear);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      error_flag <= 1'b0;
      irq_enable <= 1'b0;
      irq <= 1'b0;
      inject_enable <= 1'b0;
    end else begin
      error_flag <= error_flag_next;
      if (ctrl_write) begin
        irq_enable <= pwdata[0];
      end
      irq <= error_flag && irq_enable;
      if (inject_write && !inject_pending) begin
        inject_enable <= 1'b1;
      end
    end
  end

endmodule
