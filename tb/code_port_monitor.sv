// Code port monitor

module code_port_monitor (
  input  logic       clk,
  input  longint     cycle,
  input  logic       checking,
  input  int         channel,
  input  logic       phy_own,
  input  logic       code_valid,
  input  logic       code_ready,
  input  logic       code_mission,
  input  logic [6:0] code_pad,
  input  logic [5:0] code_timing,
  input  logic [2:0] code_vref,
  input  int         spacing_low,
  input  int         spacing_high,
  output int         sweep_codes,
  output int         mission_codes,
  output int         spacings,
  output int         last_spacing,
  output int         last_point,
  output int         slice_points,
  output longint     mission_offer_cycle,
  output int         failures
);

  // a first code taken this many cycles before phy_own rises belongs to the slice
  localparam int EARLY_LIMIT = 4;

  logic offered;
  logic [16:0] offered_code;
  logic [16:0] code;
  logic own_last;
  logic own_since_acceptance;
  longint acceptance_cycle;
  longint early_cycle;
  logic valid_last;
  logic ready_last;
  logic mission_reported;

  logic [16:0] case_codes [72];
  logic [16:0] expected_missions [$];
  int mission_index;

  assign code = {code_mission, code_pad, code_timing, code_vref};

  initial begin
    offered = 1'b0;
    offered_code = '0;
    own_last = 1'b0;
    own_since_acceptance = 1'b0;
    acceptance_cycle = 0;
    early_cycle = -100;
    valid_last = 1'b0;
    ready_last = 1'b0;
    mission_reported = 1'b0;
    mission_offer_cycle = -100;
    slice_points = 0;
    mission_index = 0;
    sweep_codes = 0;
    mission_codes = 0;
    spacings = 0;
    last_spacing = 0;
    last_point = -1;
    failures = 0;
  end

  // trained codes of a case, expected again after every sweep
  task automatic load_codes(input string folder);
    $readmemh({folder, "/codes.memh"}, case_codes);
    expected_missions.delete();
    mission_index = 0;
    for (int p = 0; p < 72; p++) begin
      if (case_codes[p][16])
        expected_missions.push_back({1'b1, case_codes[p][15:0]});
    end
    $display("[%0d] code port %0d: %0d trained codes expected a sweep", cycle, channel, expected_missions.size());
  endtask

  always @(posedge clk) begin
    // offer stability
    if (checking && offered) begin
      if (!code_valid) begin
        failures++;
        $display("[%0d] FAIL code port %0d: phy_code_valid withdrawn before a transfer", cycle, channel);
      end
      else if (code != offered_code) begin
        failures++;
        $display("[%0d] FAIL code port %0d: code changed from %05h to %05h before a transfer", cycle, channel, offered_code, code);
      end
    end
    offered <= checking && code_valid && !code_ready;
    offered_code <= code;

    // mission codes only between slices
    if (code_valid && code_mission && (!valid_last || ready_last))
      mission_offer_cycle = cycle;
    if (checking && code_valid && code_mission && phy_own) begin
      if (!mission_reported) begin
        failures++;
        $display("[%0d] FAIL code port %0d: mission code for pad %0d offered while the channel is owned", cycle, channel, code_pad);
      end
      mission_reported = 1'b1;
    end
    else begin
      mission_reported = 1'b0;
    end
    valid_last <= code_valid;
    ready_last <= code_ready;

    // slice boundaries, each slice opening with its first sweep code
    if (phy_own && !own_last)
      slice_points = (cycle - early_cycle <= EARLY_LIMIT) ? 1 : 0;
    if (checking && phy_own && !own_last && !(code_valid && !code_mission) && cycle - early_cycle > EARLY_LIMIT) begin
      failures++;
      $display("[%0d] FAIL code port %0d: channel owned with no sweep code at the port, phy_code_valid %0b mission %0b pad %0d", cycle, channel, code_valid, code_mission, code_pad);
    end
    if (!phy_own)
      own_since_acceptance <= 1'b0;

    if (checking && code_valid && code_ready) begin
      if (code_mission) begin
        mission_codes++;
        if (phy_own) begin
          failures++;
          $display("[%0d] FAIL code port %0d: mission code for pad %0d taken while the channel is owned", cycle, channel, code_pad);
        end
        if (expected_missions.size() > 0) begin
          if (code != expected_missions[mission_index % expected_missions.size()]) begin
            failures++;
            $display("[%0d] FAIL code port %0d: trained code %05h, expected %05h", cycle, channel, code, expected_missions[mission_index % expected_missions.size()]);
          end
          mission_index++;
        end
        else if (code_pad > 7'd71) begin
          failures++;
          $display("[%0d] FAIL code port %0d: mission code for pad %0d", cycle, channel, code_pad);
        end
      end
      else begin
        sweep_codes++;
        if (code_pad != 7'd127) begin
          failures++;
          $display("[%0d] FAIL code port %0d: sweep code with pad field %0d", cycle, channel, code_pad);
        end

        if (phy_own)
          slice_points++;
        else
          early_cycle = cycle;

        // spacing within one slice
        if (phy_own && own_since_acceptance) begin
          spacings++;
          last_spacing = int'(cycle - acceptance_cycle);
          if (last_spacing < spacing_low || (spacing_high > 0 && last_spacing > spacing_high)) begin
            failures++;
            $display("[%0d] FAIL code port %0d: sweep codes taken %0d cycles apart, expected %0d to %0d", cycle, channel, last_spacing, spacing_low, spacing_high);
          end
        end
        last_point = 64 * int'(code_vref) + int'(code_timing);
        acceptance_cycle = cycle;
        own_since_acceptance <= phy_own;
      end
    end

    own_last <= phy_own;
  end

endmodule
