// Toggle handshake that carries a held word from src_clk to dst_clk. A load copies src_data into the holding
// register and toggles the request, and the destination takes the word (dst_valid) when the synchronized request
// differs from its acknowledge. No new load is accepted until the acknowledge has come back, so the word has been
// stable for two destination periods when it is taken. While dst_flush is high the destination acknowledges
// without taking the word.
module srg_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic [WIDTH-1:0] held,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_flush,
  output logic             dst_valid
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic change;

  // source side
  assign src_busy = request != acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_load && !src_busy) begin
      request <= !request;
    end
  end

  // The holding register has no reset. A source reset toggles the request back to 0, and the destination may
  // take the word after that, so the word must stay as it was.
  always_ff @(posedge src_clk) begin
    if (src_load && !src_busy) begin
      held <= src_data;
    end
  end

  srg_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // destination side
  srg_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign change = request_sync != acknowledge;
  assign dst_valid = change && !dst_flush;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (change) begin
      acknowledge <= request_sync;
    end
  end

endmodule
