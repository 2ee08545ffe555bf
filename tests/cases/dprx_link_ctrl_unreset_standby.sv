// Link standby control with an unreset standby flag

module dprx_link_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic replay_request,
  input  logic in_vblank,
  input  logic wake,
  input  logic relock_request,
  output logic phy_standby,
  output logic replay_requested,
  output logic relock
);

  // Hold the replay request until a wake
  // Both flags are left without a reset, so they stay unknown until the
  // first wake.
  always_ff @(posedge clk) begin
    if (wake) begin
      replay_requested <= 1'b0;
      phy_standby      <= 1'b0;
    end else begin
      if (replay_request) begin
        replay_requested <= 1'b1;
      end
      if (replay_requested && in_vblank) begin
        phy_standby <= 1'b1;
      end
    end
  end

  // Pulse relock to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relock <= 1'b0;
    end else begin
      relock <= wake || relock_request;
    end
  end

endmodule
