// Request and acknowledge crossing

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  output logic [WIDTH-1:0] src_held,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic [WIDTH-1:0] held_data;

  // Source side: hold the data and toggle the request
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request   <= 1'b0;
      held_data <= '0;
    end else if (src_valid && src_ready) begin
      request   <= ~request;
      held_data <= src_data;
    end
  end

  sync_2ff u_ack_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign src_ready = (acknowledge_sync == request);
  assign src_held  = held_data;

  // Destination side: take the held data on each request edge
  sync_2ff u_req_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= (request_sync != acknowledge);
      if (request_sync != acknowledge) begin
        acknowledge <= request_sync;
        dst_data    <= held_data;
      end
    end
  end

endmodule
