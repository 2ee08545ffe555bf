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

  logic             src_open;
  logic             src_cleared;
  logic             open_seen;
  logic             open_echo;
  logic             dst_hold;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic [WIDTH-1:0] held_data;

  // Close the source end for a reset of either side
  // The request and the held data are cleared only once the destination has
  // seen the source end closed, which holds the destination in reset, so it
  // never takes a cleared word. The end opens again only after that clear.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      src_open <= 1'b0;
    else if (src_cleared)
      src_open <= 1'b1;
  end

  always_ff @(posedge src_clk) begin
    if (src_open)
      src_cleared <= 1'b0;
    else if (!open_echo)
      src_cleared <= 1'b1;
  end

  sync_2ff u_open_sync (
    .clk (dst_clk),
    .d   (src_open),
    .q   (open_seen)
  );

  sync_2ff u_open_echo (
    .clk (src_clk),
    .d   (open_seen),
    .q   (open_echo)
  );

  // Source side: hold the data and toggle the request
  always_ff @(posedge src_clk) begin
    if (!src_open && !open_echo) begin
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

  // Send only once the destination has seen the end open, so that a close
  // before then finds nothing to clear
  assign src_ready = src_open && open_echo && src_rst_n && (acknowledge_sync == request);
  assign src_held  = held_data;

  // Destination side: take the held data on each request edge
  sync_2ff u_req_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign dst_hold = !dst_rst_n || !open_seen;

  always_ff @(posedge dst_clk) begin
    if (dst_hold) begin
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
