// PHY code port

module code_port
  import bmm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sweep_active,
  input  logic       mbist_active,
  input  logic       sweep_offer,
  input  logic [5:0] sweep_timing,
  input  logic [2:0] sweep_vref,
  input  logic       mission_valid,
  output logic       mission_ready,
  input  logic [6:0] mission_pad,
  input  logic [5:0] mission_timing,
  input  logic [2:0] mission_vref,
  output logic       phy_code_valid,
  input  logic       phy_code_ready,
  output logic       phy_code_mission,
  output logic [6:0] phy_code_pad,
  output logic [5:0] phy_code_timing,
  output logic [2:0] phy_code_vref,
  output logic       sweep_pending,
  output logic       sweep_accepted
);

  logic mission_take;

  // Mission codes wait while a sweep is active, so the two kinds never meet in
  // one cycle, and none is taken in BIST, whose first cycle still sees the
  // edge finder's last code. The code registers load only while nothing is
  // offered, which keeps phy_code_ready to the valid and acceptance flops alone.
  assign mission_ready = rst_n && !phy_code_valid && !sweep_active && !mbist_active;
  assign mission_take = mission_valid && mission_ready;
  assign sweep_pending = phy_code_valid && !phy_code_mission;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_code_valid <= 1'b0;
      phy_code_mission <= 1'b0;
      phy_code_pad <= '0;
      phy_code_timing <= '0;
      phy_code_vref <= '0;
      sweep_accepted <= 1'b0;
    end else begin
      sweep_accepted <= sweep_pending && phy_code_ready;
      if (phy_code_valid) begin
        if (phy_code_ready) begin
          phy_code_valid <= 1'b0;
        end
      end else if (sweep_offer) begin
        phy_code_valid <= 1'b1;
        phy_code_mission <= 1'b0;
        phy_code_pad <= ALL_PADS;
        phy_code_timing <= sweep_timing;
        phy_code_vref <= sweep_vref;
      end else if (mission_take) begin
        phy_code_valid <= 1'b1;
        phy_code_mission <= 1'b1;
        phy_code_pad <= mission_pad;
        phy_code_timing <= mission_timing;
        phy_code_vref <= mission_vref;
      end
    end
  end

endmodule
