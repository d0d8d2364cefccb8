// Edge finder

module edge_finder
  import bmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        abort,

  // control
  input  logic        start,
  input  logic [8:0]  window_first,
  input  logic [8:0]  window_last,
  input  logic        train,
  output logic        busy,
  output logic        done,

  // map access
  output logic        map_read,
  output logic [8:0]  map_read_point,
  output logic        map_write,
  output logic [6:0]  map_write_pad,
  output logic [31:0] map_write_data,
  input  logic [63:0] dq_low_data,
  input  logic [63:0] dq_high_data,
  input  logic [31:0] ecc_data,

  // mission codes
  output logic        mission_valid,
  input  logic        mission_ready,
  output logic [6:0]  mission_pad,
  output logic [5:0]  mission_timing,
  output logic [2:0]  mission_vref,

  // edge records
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [31:0] edge_data
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    FIRST_PASS,
    SECOND_PASS,
    DRAIN,
    RECORDS,
    FLUSH
  } phase_t;

  // Reads reach the per-pad update three cycles after the request: map_store register, macro, wrapper register.
  localparam int READ_LATENCY = 3;
  localparam logic [6:0] LAST_PAD = 7'(PADS - 1);

  // Wait for the last update and the best-run compare after it before the records read the pad state.
  localparam logic [6:0] DRAIN_CYCLES = 7'(READ_LATENCY + 1);

  phase_t     phase;
  logic       pad_clock_enable;
  logic       clear_pads;
  logic       pad_clock;
  logic [8:0] first_point;
  logic [8:0] last_point;
  logic       train_latched;
  logic [8:0] point;
  logic [6:0] pad;

  // read pipeline
  logic [READ_LATENCY-1:0] read_valid;
  logic [READ_LATENCY-1:0] read_second;
  logic [8:0]              read_point [READ_LATENCY];
  logic [PADS-1:0]         pass;
  logic [2:0]              data_vref;
  logic [5:0]              data_timing;
  logic [5:0]              previous_timing;
  logic                    update_first;
  logic                    update_second;

  // per-pad state
  logic [PADS-1:0] seen;
  logic [2:0]      vref_low [PADS];
  logic [2:0]      vref_high [PADS];
  logic [2:0]      vref_mid [PADS];
  logic [PADS-1:0] row_match;
  logic [PADS-1:0] run_open;
  logic [5:0]      run_extra [PADS];
  logic [PADS-1:0] best_open;
  logic [5:0]      best_end [PADS];
  logic [5:0]      best_extra [PADS];

  // fetch stage
  logic       fetch_current;
  logic       fetch_seen;
  logic [2:0] fetch_low;
  logic [2:0] fetch_high;
  logic       fetch_open;
  logic [5:0] fetch_end;
  logic [5:0] fetch_extra;
  logic [PADS-1:0] pad_select;
  logic       selected_seen;
  logic [2:0] selected_low;
  logic [2:0] selected_high;
  logic       selected_open;
  logic [5:0] selected_end;
  logic [5:0] selected_extra;

  // record stage
  logic       record_valid;
  logic [6:0] record_pad;
  logic       record_seen;
  logic [2:0] record_low;
  logic [2:0] record_high;
  logic       record_open;
  logic [5:0] record_end;
  logic [5:0] record_extra;
  logic       record_load;
  logic       record_take;
  logic       record_advance;
  logic       code_needed;
  logic [2:0] low;
  logic [2:0] high;
  logic [2:0] mid;
  logic [5:0] left;
  logic [5:0] right;
  logic [5:0] timing_mid;
  logic [31:0] record;

  // output buffers
  logic       edge_in_valid;
  logic       edge_in_ready;
  logic       edge_pending;
  logic       mission_in_valid;
  logic       mission_in_ready;
  logic       mission_pending;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= IDLE;
      pad_clock_enable <= 1'b0;
      clear_pads <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      clear_pads <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
            pad_clock_enable <= 1'b1;
            clear_pads <= 1'b1;
          end
        end
        CLEAR: begin
          if (last_point < first_point) begin
            phase <= RECORDS;
            pad_clock_enable <= 1'b0;
          end else begin
            phase <= FIRST_PASS;
          end
        end
        FIRST_PASS: begin
          if (point == last_point) begin
            phase <= SECOND_PASS;
          end
        end
        SECOND_PASS: begin
          if (point == last_point) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pad == DRAIN_CYCLES - 7'd1) begin
            phase <= RECORDS;
            pad_clock_enable <= 1'b0;
          end
        end
        RECORDS: begin
          if (record_take & (pad == LAST_PAD)) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (~record_valid & ~edge_pending & ~mission_pending) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // window and counters
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      first_point <= window_first;
      last_point <= window_last;
      train_latched <= train;
    end

    if (phase == CLEAR || (map_read && point == last_point)) begin
      point <= first_point;
    end else if (map_read) begin
      point <= point + 9'd1;
    end

    if (phase == SECOND_PASS || (phase == DRAIN && pad == DRAIN_CYCLES - 7'd1) || phase == CLEAR) begin
      pad <= 7'd0;
      pad_select <= PADS'(1);
    end else if (phase == DRAIN || (phase == RECORDS && record_take)) begin
      pad <= pad + 7'd1;
      pad_select <= pad_select << 1;
    end
  end

  assign busy = (phase != IDLE) | edge_pending | mission_pending;
  assign map_read = (phase == FIRST_PASS) | (phase == SECOND_PASS);
  assign map_read_point = point;

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], map_read};
    end
  end

  always_ff @(posedge clk) begin
    read_second <= {read_second[READ_LATENCY-2:0], phase == SECOND_PASS};
    read_point[0] <= point;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_point[stage] <= read_point[stage-1];
    end
    previous_timing <= data_timing;
  end

  // Point p = 64 * vref + timing, so bit 8 picks the DQ SRAM and bits 1:0 the ECC byte.
  assign data_vref = read_point[READ_LATENCY-1][8:6];
  assign data_timing = read_point[READ_LATENCY-1][5:0];
  assign pass[DQ_PADS-1:0] = data_vref[2] ? dq_high_data : dq_low_data;
  assign pass[PADS-1:DQ_PADS] = ecc_data[8*data_timing[1:0] +: ECC_PADS];
  assign update_first = read_valid[READ_LATENCY-1] & ~read_second[READ_LATENCY-1];
  assign update_second = read_valid[READ_LATENCY-1] & read_second[READ_LATENCY-1];

  // per-pad state clock
  clock_gate pad_clock_gate (
    .clk       (clk),
    .enable    (pad_clock_enable),
    .test_mode (test_mode),
    .gated_clk (pad_clock)
  );

  // match the centre row of each pad
  always_comb begin
    for (int i = 0; i < PADS; i++) begin
      row_match[i] = seen[i] & (vref_mid[i] == data_vref);
    end
  end

  // The best run is compared one cycle after the run grows, so its end is the previous point's timing code
  // and the compare needs one extra clock after the last update.
  // Runs keep their length less one, so that a run of all 64 codes fits six bits.
  // The clear has a register of its own, high exactly in the clear phase,
  // because it reaches every per-pad register.
  always_ff @(posedge pad_clock) begin
    for (int i = 0; i < PADS; i++) begin
      if (clear_pads) begin
        seen[i] <= 1'b0;
        run_open[i] <= 1'b0;
        best_open[i] <= 1'b0;
      end else begin
        // vref range and centre row
        // The centre row is a register of its own, because the run update
        // compares it with every second-pass point and has no time for the add.
        if (update_first & pass[i]) begin
          seen[i] <= 1'b1;
          vref_high[i] <= data_vref;
          if (~seen[i]) begin
            vref_low[i] <= data_vref;
            vref_mid[i] <= data_vref;
          end else begin
            vref_mid[i] <= 3'((4'(vref_low[i]) + 4'(data_vref)) >> 1);
          end
        end

        // run in the centre row
        if (update_second & row_match[i]) begin
          run_open[i] <= pass[i];
          if (pass[i] & run_open[i]) begin
            run_extra[i] <= run_extra[i] + 6'd1;
          end else if (pass[i]) begin
            run_extra[i] <= 6'd0;
          end
        end

        // longest run, lowest on a tie
        if (run_open[i] & (~best_open[i] | (run_extra[i] > best_extra[i]))) begin
          best_open[i] <= 1'b1;
          best_end[i] <= previous_timing;
          best_extra[i] <= run_extra[i];
        end
      end
    end
  end

  // select the pad's state
  // A one-hot copy of the pad count drives the 72-way select, because the
  // binary count alone would fan out to every select input.
  always_comb begin
    selected_seen = |(seen & pad_select);
    selected_open = |(best_open & pad_select);
    selected_low = '0;
    selected_high = '0;
    selected_end = '0;
    selected_extra = '0;
    for (int index = 0; index < PADS; index++) begin
      selected_low = selected_low | (vref_low[index] & {3{pad_select[index]}});
      selected_high = selected_high | (vref_high[index] & {3{pad_select[index]}});
      selected_end = selected_end | (best_end[index] & {6{pad_select[index]}});
      selected_extra = selected_extra | (best_extra[index] & {6{pad_select[index]}});
    end
  end

  // fetch the pad's state a cycle ahead of the record
  // The select takes most of a cycle, so it has a register of its own. The
  // fetch is current once the pad has held for a cycle of the record phase,
  // which gives at most one record every other cycle.
  always_ff @(posedge clk) begin
    fetch_current <= (phase == RECORDS) & ~record_take;
    fetch_seen <= selected_seen;
    fetch_low <= selected_low;
    fetch_high <= selected_high;
    fetch_open <= selected_open;
    fetch_end <= selected_end;
    fetch_extra <= selected_extra;
  end

  // record stage
  assign code_needed = train_latched & record_open;
  assign record_advance = record_valid & edge_in_ready & (~code_needed | mission_in_ready);
  assign record_load = ~record_valid | record_advance;
  assign record_take = record_load & fetch_current;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= (phase == RECORDS) & fetch_current;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      record_pad <= pad;
      record_seen <= fetch_seen;
      record_low <= fetch_low;
      record_high <= fetch_high;
      record_open <= fetch_open;
      record_end <= fetch_end;
      record_extra <= fetch_extra;
    end
  end

  // record fields, zero where the pad has no passing point or no run
  assign low = record_seen ? record_low : 3'd0;
  assign high = record_seen ? record_high : 3'd0;
  assign mid = 3'((4'(low) + 4'(high)) >> 1);
  assign left = record_open ? record_end - record_extra : 6'd0;
  assign right = record_open ? record_end : 6'd0;
  assign timing_mid = record_end - 6'((7'(record_extra) + 7'd1) >> 1);
  assign record = {record_open, record_pad, left, right, low, high, mid, 3'b000};

  assign map_write = record_advance;
  assign map_write_pad = record_pad;
  assign map_write_data = record;

  // outputs
  assign edge_in_valid = record_valid & (~code_needed | mission_in_ready);
  assign mission_in_valid = record_valid & code_needed & edge_in_ready;

  edge_skid_buffer #(
    .WIDTH        (32),
    .OUTPUT_OFFER (1'b1)
  ) edge_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .discard   (abort),
    .in_valid  (edge_in_valid),
    .in_ready  (edge_in_ready),
    .in_data   (record),
    .out_valid (edge_valid),
    .out_ready (edge_ready),
    .out_data  (edge_data),
    .pending   (edge_pending)
  );

  // The mission buffer feeds the code port, so its output is not yet an offer.
  edge_skid_buffer #(
    .WIDTH        (16),
    .OUTPUT_OFFER (1'b0)
  ) mission_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .discard   (abort),
    .in_valid  (mission_in_valid),
    .in_ready  (mission_in_ready),
    .in_data   ({record_pad, timing_mid, mid}),
    .out_valid (mission_valid),
    .out_ready (mission_ready),
    .out_data  ({mission_pad, mission_timing, mission_vref}),
    .pending   (mission_pending)
  );

endmodule
