// Sweep sequencer

module sweep_seq
  import bmm_pkg::*;
#(
  localparam int SELECT_BITS = (PADS_PER_SLICE > 2) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // register copies
  input  logic                   sweep_enable,
  input  logic                   pattern_setting,
  input  logic                   aggressor_setting,
  input  logic                   edge_setting,
  input  logic                   train_setting,
  input  logic [15:0]            dwell_setting,
  input  logic [7:0]             settle_setting,
  input  logic [POINT_BITS-1:0]  first_setting,
  input  logic [POINT_BITS-1:0]  last_setting,
  input  logic                   replay_done,
  input  logic                   mbist_active,

  // slice control
  input  logic                   owned,
  output logic                   sweep_want,
  output logic [17:0]            point_cycles,
  output logic                   offer_request,
  output logic                   offer_finish,
  output logic [5:0]             offer_timing,
  output logic [2:0]             offer_vref,

  // code port
  input  logic                   code_busy,
  input  logic                   sweep_pending,
  input  logic                   sweep_accepted,

  // checker bank
  input  logic                   read_valid,
  input  logic [PADS-1:0]        pad_pass,
  output logic                   pattern,
  output logic                   aggressor_phase,
  output logic [SELECT_BITS-1:0] check_select,
  output logic                   check_take,
  output logic                   check_restart,
  output logic                   check_capture,

  // map writes
  output logic                   sweep_dq_write,
  output logic [POINT_BITS-1:0]  sweep_point,
  output logic [DQ_PADS-1:0]     sweep_dq_data,
  output logic                   sweep_ecc_write,
  output logic [6:0]             sweep_ecc_word,
  output logic [31:0]            sweep_ecc_data,

  // edge finder
  output logic                   edge_start,
  output logic [POINT_BITS-1:0]  edge_win_first,
  output logic [POINT_BITS-1:0]  edge_win_last,
  output logic                   edge_train,
  input  logic                   edge_busy,
  input  logic                   edge_done,

  // status
  output logic                   sweeping,
  output logic                   map_valid,
  output logic                   edges_valid
);

  localparam logic [SELECT_BITS-1:0] LAST_PAD = SELECT_BITS'(PADS_PER_SLICE - 1);

  // sweep settings
  logic [15:0]            dwell;
  logic [15:0]            dwell_reload;
  logic [7:0]             settle;
  logic                   edge_enable;
  logic                   window_empty;
  logic                   active;
  logic                   settled;
  logic                   edge_wait;

  // point state
  logic [POINT_BITS-1:0]  offer_point;
  logic                   all_offered;
  logic                   measuring;
  logic [POINT_BITS-1:0]  measure_point;
  logic                   measure_last;
  logic [SELECT_BITS-1:0] pad;
  logic [15:0]            dwell_left;
  logic [7:0]             settle_left;
  logic                   pad_start;
  logic                   owned_last;
  logic                   stale;
  logic                   check_finish;

  // map write state
  logic [1:0]             completion;
  logic                   write_strobe;
  logic [POINT_BITS-1:0]  write_point;
  logic                   write_last;
  logic [31:0]            ecc_buffer;
  logic [31:0]            ecc_merged;
  logic                   ecc_flush;

  // per-cycle decisions
  logic                   sweep_begin;
  logic                   sweep_finish;
  logic                   live;
  logic                   in_point;
  logic                   advance;
  logic                   cut;
  logic                   pad_end;
  logic                   last_pad;
  logic                   point_end;
  logic                   point_done;
  logic                   offer_due;
  logic                   offer_last;
  logic [SELECT_BITS-1:0] current_pad;
  logic [15:0]            current_dwell;
  logic [7:0]             current_settle;
  logic                   collect;

  // start and finish a sweep
  // A code left on the port by the edge finder or before BIST must be taken
  // first, or the slice's first code would wait behind it while phy_own is high.
  assign sweep_begin = !active && !edge_wait && !edge_busy && !code_busy && sweep_enable && replay_done && !mbist_active;
  assign sweep_finish = active && !mbist_active && ((write_strobe && write_last) || (settled && window_empty));

  // The settings follow the registers while no sweep or edge finding holds
  // them, so the values of the cycle in which a sweep begins stay latched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell <= 16'h0100;
      settle <= 8'h10;
      edge_win_first <= '0;
      edge_win_last <= '1;
      pattern <= 1'b0;
      aggressor_phase <= 1'b0;
      edge_enable <= 1'b0;
      edge_train <= 1'b0;
    end else if (!active && !edge_wait) begin
      dwell <= (dwell_setting[15:3] == 13'd0) ? 16'd8 : dwell_setting;
      settle <= settle_setting;
      edge_win_first <= first_setting;
      edge_win_last <= last_setting;
      pattern <= pattern_setting;
      aggressor_phase <= aggressor_setting;
      edge_enable <= edge_setting;
      edge_train <= train_setting;
    end
  end

  // derive point length and window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_reload <= 16'h00FF;
      point_cycles <= '0;
      window_empty <= 1'b0;
    end else begin
      dwell_reload <= dwell - 16'd1;
      point_cycles <= ((PADS_PER_SLICE >= 2) ? {1'b0, dwell, 1'b0} : 18'd0)
                    + ((PADS_PER_SLICE != 2) ? {2'b00, dwell} : 18'd0);
      window_empty <= edge_win_last < edge_win_first;
    end
  end

  // sch_want rises two cycles after a sweep begins, once the point length and
  // window state derived from the latched settings are valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      settled <= 1'b0;
      sweep_want <= 1'b0;
    end else begin
      if (mbist_active || sweep_finish) begin
        active <= 1'b0;
      end else if (sweep_begin) begin
        active <= 1'b1;
      end
      settled <= active;
      sweep_want <= active && settled && !window_empty && !all_offered && !mbist_active;
    end
  end

  assign sweeping = active;

  // A release drops the slice while a code may still be offered. The PHY can
  // take that code later, even after a new slice has raised phy_own, so its
  // acceptance must not start a point.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_last <= 1'b0;
      stale <= 1'b0;
    end else begin
      owned_last <= owned;
      stale <= !sweep_accepted && (stale || (sweep_pending && !owned));
    end
  end

  // describe the point cycle in the read data register
  assign live = sweep_accepted && !stale;
  assign in_point = live || measuring;
  assign advance = in_point && owned_last;
  assign cut = in_point && !owned_last;
  assign last_pad = pad == LAST_PAD;
  assign pad_end = measuring && dwell_left == 16'd0;
  assign point_end = pad_end && last_pad;
  assign point_done = advance && point_end;
  assign current_pad = live ? '0 : pad;
  assign current_dwell = live ? dwell_reload : dwell_left;
  assign current_settle = live ? settle : settle_left;
  assign collect = current_pad != '0 || current_settle == 8'd0;
  assign offer_last = offer_point == edge_win_last;

  // offer the next point
  assign offer_due = measuring && owned_last && last_pad && dwell_left == 16'd1;
  assign offer_request = (active && settled && !window_empty && !all_offered && !measuring && !code_busy && !sweep_accepted)
                      || (offer_due && !all_offered);
  assign offer_finish = offer_due && all_offered;
  assign offer_timing = offer_point[5:0];
  assign offer_vref = offer_point[8:6];

  // step the points of the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_point <= '0;
      all_offered <= 1'b0;
      measuring <= 1'b0;
      measure_point <= '0;
      measure_last <= 1'b0;
    end else if (!active) begin
      offer_point <= first_setting;
      all_offered <= 1'b0;
      measuring <= 1'b0;
    end else if (cut) begin
      measuring <= 1'b0;
      if (measuring) begin
        offer_point <= measure_point;
        all_offered <= 1'b0;
      end
    end else if (live) begin
      measuring <= 1'b1;
      measure_point <= offer_point;
      measure_last <= offer_last;
      if (offer_last) begin
        all_offered <= 1'b1;
      end else begin
        offer_point <= offer_point + 1'b1;
      end
    end else if (point_done) begin
      measuring <= 1'b0;
    end
  end

  // count dwell, pads and settle time
  always_ff @(posedge clk) begin
    if (advance) begin
      if (current_dwell == 16'd0) begin
        dwell_left <= dwell_reload;
        pad <= pad + 1'b1;
      end else begin
        dwell_left <= current_dwell - 16'd1;
        pad <= current_pad;
      end
      settle_left <= (current_settle == 8'd0) ? 8'd0 : current_settle - 8'd1;
    end
  end

  // drive the checker bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_start <= 1'b0;
      check_select <= '0;
      check_take <= 1'b0;
      check_restart <= 1'b0;
      check_finish <= 1'b0;
      check_capture <= 1'b0;
    end else begin
      pad_start <= advance && pad_end && !last_pad;
      if (advance && !point_end) begin
        check_select <= pad_end ? pad + 1'b1 : current_pad;
      end else begin
        check_select <= '0;
      end
      check_take <= advance && collect && read_valid;
      check_restart <= advance && (live || pad_start);
      check_finish <= advance && pad_end;
      check_capture <= check_finish;
    end
  end

  // The pass bits of the last pad reach the checker results three cycles
  // after the point's last cycle leaves the read data register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion <= '0;
      write_strobe <= 1'b0;
      write_point <= '0;
      write_last <= 1'b0;
    end else begin
      completion <= mbist_active ? 2'b00 : {completion[0], point_done};
      write_strobe <= completion[1] && !mbist_active;
      if (point_done) begin
        write_point <= measure_point;
        write_last <= measure_last;
      end
    end
  end

  // pack four points into each ECC word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (write_point[1:0] == 2'(j)) begin
        ecc_merged[8*j+:8] = pad_pass[PADS-1:DQ_PADS];
      end else begin
        ecc_merged[8*j+:8] = ecc_buffer[8*j+:8];
      end
    end
  end

  assign ecc_flush = write_strobe && (write_point[1:0] == 2'd3 || write_last);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      ecc_buffer <= '0;
    end else if (write_strobe) begin
      ecc_buffer <= ecc_flush ? 32'd0 : ecc_merged;
    end
  end

  // write the map
  assign sweep_dq_write = write_strobe && !mbist_active;
  assign sweep_point = write_point;
  assign sweep_dq_data = pad_pass[DQ_PADS-1:0];
  assign sweep_ecc_write = ecc_flush && !mbist_active;
  assign sweep_ecc_word = write_point[8:2];
  assign sweep_ecc_data = ecc_merged;

  // hand the map to the edge finder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_start <= 1'b0;
      edge_wait <= 1'b0;
      map_valid <= 1'b0;
      edges_valid <= 1'b0;
    end else begin
      edge_start <= sweep_finish && edge_enable;
      if (mbist_active || edge_done) begin
        edge_wait <= 1'b0;
      end else if (sweep_finish && edge_enable) begin
        edge_wait <= 1'b1;
      end
      if (mbist_active || sweep_begin) begin
        map_valid <= 1'b0;
      end else if (sweep_finish) begin
        map_valid <= 1'b1;
      end
      if (mbist_active || edge_start) begin
        edges_valid <= 1'b0;
      end else if (edge_done) begin
        edges_valid <= 1'b1;
      end
    end
  end

endmodule
