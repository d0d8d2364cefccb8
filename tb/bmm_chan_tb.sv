// Channel partition testbench

`timescale 1ns / 1ps

module bmm_chan_tb;
  import bmm_pkg::*;

  localparam int K = PADS_PER_SLICE;
  localparam int NO_POINT = -1;
  localparam int WIDE_WINDOW = 65535;

  // CTRL bits
  localparam logic [7:0] CTRL_SWEEP = 8'h01;
  localparam logic [7:0] CTRL_AGGRESSOR = 8'h02;
  localparam logic [7:0] CTRL_PHASE = 8'h04;
  localparam logic [7:0] CTRL_EDGES = 8'h08;
  localparam logic [7:0] CTRL_TRAIN = 8'h10;

  // STATUS bits
  localparam int STATUS_OWNED = 0;
  localparam int STATUS_SWEEPING = 1;
  localparam int STATUS_MAP_VALID = 2;
  localparam int STATUS_EDGES_VALID = 3;
  localparam int STATUS_EDGE_BUSY = 4;
  localparam int STATUS_MBIST_DONE = 5;
  localparam int STATUS_MBIST_FAIL = 6;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.941;
  int   period_ps;

  // Stimulus changes on drive_clk, 100 ps after each rising edge of clk, because Verilator runs a
  // non-blocking assignment in a task as a blocking one and the design would see it in the same edge.
  logic drive_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #0.1;
      drive_clk = 1'b1;
      #(real'(period_ps / 2 - 100) / 1000.0);
      clk = 1'b0;
      drive_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk.
  initial begin
    #3.217;
    forever begin
      #4.0;
      ring_clk = ~ring_clk;
    end
  end

  // partition ports
  logic                   rst_n;
  logic                   ring_rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [CHAN_CHAINS-1:0] scan_in;
  logic [CHAN_CHAINS-1:0] scan_out;
  logic                   mbist_mode;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic                   phy_own;
  logic [DATA_BITS-1:0]   phy_wdata;
  logic                   phy_wvalid;
  logic [DATA_BITS-1:0]   phy_rdata;
  logic                   phy_rvalid;
  logic                   phy_code_valid;
  logic                   phy_code_ready;
  logic                   phy_code_mission;
  logic [6:0]             phy_code_pad;
  logic [5:0]             phy_code_timing;
  logic [2:0]             phy_code_vref;
  logic                   sch_start;
  logic [15:0]            sch_window;
  logic                   sch_release;
  logic                   sch_owned;
  logic                   sch_done;
  logic                   sch_want;
  logic [15:0]            sch_point_cycles;
  logic                   edge_valid;
  logic                   edge_ready;
  logic [31:0]            edge_data;
  logic [7:0]             ring_in_data;
  logic                   ring_in_frame;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;

  // PHY model settings
  logic [5:0]             phy_latency;
  logic [15:0]            phy_dwell;
  logic [31:0]            code_ready_pattern;
  logic                   check_complement;
  logic [PADS-1:0]        expected_complement;
  logic [31:0]            edge_ready_pattern;
  logic [PADS-1:0]        held_pads;
  int                     hold_cycles;

  bmm_chan dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_mode       (mbist_mode),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .phy_own          (phy_own),
    .phy_wdata        (phy_wdata),
    .phy_wvalid       (phy_wvalid),
    .phy_rdata        (phy_rdata),
    .phy_rvalid       (phy_rvalid),
    .phy_code_valid   (phy_code_valid),
    .phy_code_ready   (phy_code_ready),
    .phy_code_mission (phy_code_mission),
    .phy_code_pad     (phy_code_pad),
    .phy_code_timing  (phy_code_timing),
    .phy_code_vref    (phy_code_vref),
    .sch_start        (sch_start),
    .sch_window       (sch_window),
    .sch_release      (sch_release),
    .sch_owned        (sch_owned),
    .sch_done         (sch_done),
    .sch_want         (sch_want),
    .sch_point_cycles (sch_point_cycles),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_data        (edge_data),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  phy_model phy (
    .clk                 (clk),
    .core_rst_n          (rst_n),
    .phy_own             (phy_own),
    .phy_wdata           (phy_wdata),
    .phy_wvalid          (phy_wvalid),
    .phy_rdata           (phy_rdata),
    .phy_rvalid          (phy_rvalid),
    .phy_code_valid      (phy_code_valid),
    .phy_code_ready      (phy_code_ready),
    .phy_code_mission    (phy_code_mission),
    .phy_code_pad        (phy_code_pad),
    .phy_code_timing     (phy_code_timing),
    .phy_code_vref       (phy_code_vref),
    .loop_latency        (phy_latency),
    .dwell               (phy_dwell),
    .ready_pattern       (code_ready_pattern),
    .held_pads           (held_pads),
    .hold_cycles         (hold_cycles),
    .check_complement    (check_complement),
    .expected_complement (expected_complement)
  );

  ring_host ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .to_ring_data    (ring_in_data),
    .to_ring_frame   (ring_in_frame),
    .from_ring_data  (ring_out_data),
    .from_ring_frame (ring_out_frame)
  );

  // bench state
  string   test_name;
  longint  cycle;
  longint  watchdog_limit;
  logic    reset_seen;
  int      reset_run;
  int      release_run;
  int      settled_cycles;

  // sweep expectations
  int      sweep_first;
  int      sweep_last;
  int      sweep_dwell;
  int      expected_point_cycles;
  int      expected_point;
  int      repeat_point;

  // slice tracking
  int      starts_pending;
  logic    slice_open;
  logic    slice_released;
  longint  slice_deadline;
  longint  start_cycle;
  int      slice_acceptances;
  longint  last_acceptance;
  int      last_point;
  logic    ready_while_due;
  int      points_accepted;
  int      ignored_acceptances;
  int      spacings [$];
  int      spacing_points [$];
  longint  slice_first_acceptance;
  longint  own_rise_cycle;
  longint  own_fall_cycle;
  realtime own_rise_time;
  realtime own_fall_time;
  longint  done_cycle;
  int      done_count;
  logic    start_code_valid;
  logic    start_code_mission;
  logic    own_rise_unjudged;

  // edge and mission traffic
  logic [31:0] records [$];
  logic [15:0] mission_codes [$];
  longint  edge_offer_cycle;
  longint  mission_offer_cycle;
  longint  last_record_cycle;
  longint  last_mission_cycle;
  longint  sweep_begin_cycle;

  // write valid delay
  logic [7:0] own_line;
  logic    own_previous;
  int      wvalid_delay;

  // slice agent
  logic    agent_enable;
  int      agent_window;

  // case files
  logic [31:0] case_config [12];
  logic [31:0] case_edges [PADS];
  logic [19:0] case_codes [PADS];
  logic [31:0] expected_records [PADS];
  logic [16:0] expected_codes [PADS];

  // progress
  task automatic note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  task automatic stop_with_failure(input string message);
    $error("%s", message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge drive_clk);
  endtask

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // ready patterns
  always @(posedge clk) begin
    edge_ready <= edge_ready_pattern[(cycle + 1) % 32];
  end

  // ports in reset, judged once the reset has acted
  // The boundary reset register and the output registers take one edge each.
  always @(posedge clk) begin
    reset_run = rst_n ? 0 : reset_run + 1;
    if (reset_run >= 3) begin
      reset_seen = 1'b1;
    end
    if (!rst_n) begin
      settled_cycles = 0;
    end else begin
      settled_cycles = settled_cycles + 1;
    end
    if (reset_run >= 3) begin
      if (phy_own || phy_wvalid || phy_code_valid || edge_valid || sch_done || sch_owned) begin
        $error("output active in core reset at cycle %0d: own %0b wvalid %0b code_valid %0b edge_valid %0b done %0b owned %0b",
               cycle, phy_own, phy_wvalid, phy_code_valid, edge_valid, sch_done, sch_owned);
      end
    end
  end

  // ownership invariants
  always @(posedge clk) begin
    if (reset_seen) begin
      if (sch_owned !== phy_own) begin
        $error("sch_owned %0b differs from phy_own %0b at cycle %0d", sch_owned, phy_own, cycle);
      end
      // The input register takes one cycle and phy_own may take two more, so it must be low in the fourth cycle of a release.
      release_run = sch_release ? release_run + 1 : 0;
      if (release_run >= 4 && phy_own) begin
        $error("phy_own high with sch_release high for %0d cycles at cycle %0d", release_run, cycle);
      end
    end
  end

  // phy_wvalid follows phy_own through a fixed delay
  always @(posedge clk) begin
    own_line = {own_line[6:0], phy_own};
    if (reset_seen && settled_cycles > 8) begin
      if (wvalid_delay < 0) begin
        if (phy_wvalid) begin
          for (int d = 0; d < 5; d++) begin
            if (wvalid_delay < 0 && own_line[d] && !own_line[d+1]) begin
              wvalid_delay = d;
            end
          end
          if (wvalid_delay < 0) begin
            $error("phy_wvalid rose without a phy_own rise in the last 4 cycles at cycle %0d", cycle);
          end else begin
            note($sformatf("phy_wvalid follows phy_own by %0d cycles", wvalid_delay));
          end
        end
      end else if (phy_wvalid !== own_line[wvalid_delay]) begin
        $error("phy_wvalid %0b while phy_own %0d cycles earlier was %0b at cycle %0d",
               phy_wvalid, wvalid_delay, own_line[wvalid_delay], cycle);
      end
    end
  end

  // sweep code acceptances, releases, starts and dones in one process, in that order
  always @(posedge clk) begin
    int point;
    int spacing;
    longint nominal_end;
    if (!rst_n || mbist_mode) begin
      expected_point = sweep_first;
      repeat_point = NO_POINT;
    end
    if (rst_n && phy_code_valid && phy_code_ready && !phy_code_mission) begin
      point = {phy_code_vref, phy_code_timing};
      if (slice_open && !slice_released) begin
        if (expected_point != NO_POINT && point != expected_point && point != repeat_point) begin
          $error("sweep code for point %0d accepted at cycle %0d, expected point %0d%s", point, cycle, expected_point,
                 repeat_point == NO_POINT ? "" : $sformatf(" or %0d", repeat_point));
        end
        if (slice_acceptances > 0) begin
          spacing = int'(cycle - last_acceptance);
          spacings.push_back(spacing);
          spacing_points.push_back(point);
          if (expected_point_cycles > 0 && spacing < expected_point_cycles) begin
            $error("code acceptances %0d cycles apart at cycle %0d, expected %0d", spacing, cycle, expected_point_cycles);
          end
          if (expected_point_cycles > 0 && spacing > expected_point_cycles && ready_while_due) begin
            $error("code acceptances %0d cycles apart at cycle %0d though the PHY was ready after %0d",
                   spacing, cycle, expected_point_cycles);
          end
        end
        last_acceptance = cycle;
        last_point = point;
        if (slice_acceptances == 0) begin
          slice_first_acceptance = cycle;
        end
        if (point == sweep_first && expected_point == sweep_first) begin
          sweep_begin_cycle = cycle;
        end
        slice_acceptances = slice_acceptances + 1;
        points_accepted = points_accepted + 1;
        expected_point = (point == sweep_last) ? sweep_first : point + 1;
        repeat_point = NO_POINT;
        ready_while_due = 1'b0;
      end else begin
        ignored_acceptances = ignored_acceptances + 1;
      end
    end else if (slice_open && !slice_released && slice_acceptances > 0 && expected_point_cycles > 0 &&
                 cycle >= last_acceptance + expected_point_cycles && phy_code_ready) begin
      ready_while_due = 1'b1;
    end

    // a release drops the point in progress
    if (rst_n && sch_release && slice_open && !slice_released) begin
      slice_released = 1'b1;
      if (slice_acceptances > 0) begin
        nominal_end = last_acceptance + expected_point_cycles - 1;
        if (expected_point_cycles > 0 && cycle + 3 < nominal_end) begin
          expected_point = last_point;
          repeat_point = NO_POINT;
        end else if (expected_point_cycles == 0 || cycle <= nominal_end + 2) begin
          repeat_point = last_point;
        end
      end
    end
    if (mbist_mode && slice_open) begin
      slice_released = 1'b1;
    end

    // starts and dones
    if (!rst_n) begin
      starts_pending = 0;
      slice_open = 1'b0;
    end else begin
      if (sch_done) begin
        done_cycle = cycle;
        done_count = done_count + 1;
        if (starts_pending == 0) begin
          $error("sch_done without a pending sch_start at cycle %0d", cycle);
        end else begin
          starts_pending = starts_pending - 1;
        end
        if (starts_pending == 0) begin
          slice_open = 1'b0;
        end
      end
      if (sch_start) begin
        starts_pending = starts_pending + 1;
        start_cycle = cycle;
        slice_open = 1'b1;
        slice_released = sch_release || mbist_mode;
        slice_deadline = cycle + longint'(sch_window);
        slice_acceptances = 0;
        ready_while_due = 1'b0;
      end
    end
    if (phy_own && slice_deadline > 0 && cycle >= slice_deadline) begin
      $error("phy_own still high %0d cycles after the start, past its window", cycle - start_cycle);
      slice_deadline = 0;
    end
    if (done_cycle > 0 && cycle == done_cycle + 2 && phy_own) begin
      $error("phy_own high two cycles after sch_done at cycle %0d", cycle);
    end
    if (phy_own && !own_previous) begin
      own_rise_cycle = cycle;
      own_rise_time = $realtime;
      own_rise_unjudged = 1'b1;
    end

    // first code of a slice, two cycles after its start
    if (cycle == start_cycle + 2) begin
      start_code_valid = phy_code_valid;
      start_code_mission = phy_code_mission;
    end
    if (!rst_n) begin
      own_rise_unjudged = 1'b0;
    end else if (own_rise_unjudged && cycle >= start_cycle + 2) begin
      own_rise_unjudged = 1'b0;
      if (!start_code_valid || start_code_mission) begin
        $error("slice started at cycle %0d has no sweep code at the port two cycles later: phy_code_valid %0b, mission %0b",
               start_cycle, start_code_valid, start_code_mission);
      end
    end
    if (!phy_own && own_previous) begin
      own_fall_cycle = cycle;
      own_fall_time = $realtime;
    end
    own_previous = phy_own;
  end

  // edge port and mission codes
  logic        edge_previous_valid;
  logic        edge_previous_ready;
  logic [31:0] edge_previous_data;
  logic        edge_previous_rst_n;
  logic        code_previous_valid;
  logic        code_previous_ready;

  always @(posedge clk) begin
    if (rst_n && edge_previous_rst_n && edge_previous_valid && !edge_previous_ready) begin
      if (!edge_valid) begin
        $error("edge record withdrawn at cycle %0d", cycle);
      end else if (edge_data !== edge_previous_data) begin
        $error("edge record changed from %08h to %08h while offered at cycle %0d", edge_previous_data, edge_data, cycle);
      end
    end
    if (edge_valid && (!edge_previous_valid || edge_previous_ready)) begin
      edge_offer_cycle = cycle;
    end
    if (phy_code_valid && phy_code_mission && (!code_previous_valid || code_previous_ready)) begin
      mission_offer_cycle = cycle;
    end
    if (rst_n && edge_valid && edge_ready) begin
      records.push_back(edge_data);
      last_record_cycle = cycle;
    end
    if (rst_n && phy_code_valid && phy_code_ready && phy_code_mission) begin
      mission_codes.push_back({phy_code_pad, phy_code_timing, phy_code_vref});
      last_mission_cycle = cycle;
    end
    edge_previous_valid = edge_valid;
    edge_previous_ready = edge_ready;
    edge_previous_data = edge_data;
    edge_previous_rst_n = rst_n;
    code_previous_valid = phy_code_valid;
    code_previous_ready = phy_code_ready;
  end

  // trained codes only between sweeps
  logic trained_code_reported;

  always @(posedge clk) begin
    if (reset_seen && rst_n && phy_code_valid && phy_code_mission && (phy_own || sch_want)) begin
      if (!trained_code_reported) begin
        $error("trained code for pad %0d on the code port with phy_own %0b and sch_want %0b at cycle %0d", phy_code_pad,
               phy_own, sch_want, cycle);
      end
      trained_code_reported = 1'b1;
    end else begin
      trained_code_reported = 1'b0;
    end
  end

  // slice agent
  task automatic issue_start(input int window);
    sch_start = 1'b1;
    sch_window = 16'(window);
    @(posedge drive_clk);
    sch_start = 1'b0;
    sch_window = 16'd0;
  endtask

  initial begin
    forever begin
      @(posedge drive_clk);
      if (agent_enable && rst_n && sch_want && !phy_own && starts_pending == 0 && !sch_release && !mbist_mode) begin
        issue_start(agent_window);
      end
    end
  end

  // resets
  task automatic pulse_core_reset(input int cycles);
    @(posedge drive_clk);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  // registers
  task automatic write_register(input logic [7:0] address, input logic [7:0] data);
    ring.write_register(4'd0, address, data, 1'b1);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] data);
    ring.read_register(4'd0, address, data, 1'b1);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] data;
    read_register(address, data);
    if (data !== value) begin
      $error("register 0x%02h reads %02h, expected %02h", address, data, value);
    end
  endtask

  task automatic read_status(output logic [7:0] status);
    read_register(REG_STATUS, status);
    note($sformatf("STATUS %02h", status));
  endtask

  // The dwell and window take effect at the next sweep start, so the bench expectations follow them there.
  task automatic expect_sweep(input int dwell, input int first, input int last, input logic [7:0] control);
    sweep_dwell = dwell < 8 ? 8 : dwell;
    expected_point_cycles = K * sweep_dwell;
    phy_dwell = 16'(sweep_dwell);
    sweep_first = first;
    sweep_last = last;
    expected_point = first;
    repeat_point = NO_POINT;
    for (int p = 0; p < PADS; p++) begin
      expected_complement[p] = control[1] && ((p % 2) == int'(control[2]));
    end
    check_complement = 1'b1;
  endtask

  task automatic program_sweep(input int dwell, input int settle, input int first, input int last,
                               input logic [7:0] control);
    note($sformatf("program dwell %0d, settle %0d, window %0d to %0d, CTRL %02h", dwell, settle, first, last, control));
    write_register(REG_DWELL_LO, 8'(dwell));
    write_register(REG_DWELL_HI, 8'(dwell >> 8));
    write_register(REG_SETTLE, 8'(settle));
    write_register(REG_WIN_FIRST_LO, 8'(first));
    write_register(REG_WIN_FIRST_HI, 8'(first >> 8));
    write_register(REG_WIN_LAST_LO, 8'(last));
    write_register(REG_WIN_LAST_HI, 8'(last >> 8));
    expect_sweep(dwell, first, last, control);
    write_register(REG_CTRL, control);
  endtask

  // waits
  task automatic wait_want(input logic level, input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (sch_want === level) begin
        return;
      end
    end
    stop_with_failure($sformatf("sch_want not %0b within %0d cycles", level, timeout));
  endtask

  task automatic wait_points(input int count, input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (points_accepted >= count) begin
        return;
      end
    end
    stop_with_failure($sformatf("%0d points accepted within %0d cycles, expected %0d", points_accepted, timeout, count));
  endtask

  task automatic wait_idle(input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (!sch_want && !phy_own && starts_pending == 0) begin
        return;
      end
    end
    stop_with_failure($sformatf("sweep not finished within %0d cycles", timeout));
  endtask

  task automatic wait_records(input int count, input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (records.size() >= count) begin
        return;
      end
    end
    stop_with_failure($sformatf("%0d edge records within %0d cycles, expected %0d", records.size(), timeout, count));
  endtask

  task automatic wait_owned(input logic level, input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (phy_own === level) begin
        return;
      end
    end
    stop_with_failure($sformatf("phy_own not %0b within %0d cycles", level, timeout));
  endtask

  // a start that the partition must refuse, issued in the current cycle
  task automatic expect_refused_start(input logic with_release, input string why);
    longint issued;
    logic answered;
    sch_start = 1'b1;
    sch_window = 16'(WIDE_WINDOW);
    if (with_release) begin
      sch_release = 1'b1;
    end
    issued = cycle;
    @(posedge drive_clk);
    sch_start = 1'b0;
    sch_window = 16'd0;
    if (with_release) begin
      sch_release = 1'b0;
    end
    answered = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      @(posedge drive_clk);
      if (i <= 3 && sch_done) begin
        answered = 1'b1;
      end
      if (phy_own) begin
        $error("phy_own rose after a start that must be refused (%s) at cycle %0d", why, cycle);
      end
    end
    if (!answered) begin
      $error("no sch_done within 3 cycles of a start that must be refused (%s), issued at cycle %0d", why, issued);
    end
  endtask

  // reference edges from the eye in the PHY model
  // The pass map is copied once a pad, because Verilator inlines this function at every call and unrolls its loops.
  function automatic logic [31:0] reference_record(input int pad, input int first, input int last);
    logic [POINTS-1:0] pass;
    logic [TIMING_CODES-1:0] row;
    int low;
    int high;
    int middle;
    int best_left;
    int best_length;
    int run_left;
    int run_length;
    logic open;
    logic [5:0] left;
    logic [5:0] right;

    // passing points inside the window
    pass = (phy.fault[pad] == 4'd0) ? phy.eye[pad] : '0;
    for (int p = 0; p < POINTS; p++) begin
      if (p < first || p > last) begin
        pass[p] = 1'b0;
      end
    end

    // vref range
    low = -1;
    high = -1;
    for (int v = 0; v < VREF_CODES; v++) begin
      if (pass[TIMING_CODES * v +: TIMING_CODES] != '0) begin
        if (low < 0) begin
          low = v;
        end
        high = v;
      end
    end
    if (low < 0) begin
      return {1'b0, 7'(pad), 24'd0};
    end

    // longest run in the centre row, lowest on a tie
    middle = (low + high) >> 1;
    row = pass[TIMING_CODES * middle +: TIMING_CODES];
    best_length = 0;
    best_left = 0;
    run_length = 0;
    run_left = 0;
    for (int t = 0; t < TIMING_CODES; t++) begin
      if (row[t]) begin
        if (run_length == 0) begin
          run_left = t;
        end
        run_length = run_length + 1;
        if (run_length > best_length) begin
          best_length = run_length;
          best_left = run_left;
        end
      end else begin
        run_length = 0;
      end
    end
    open = best_length > 0;
    left = open ? 6'(best_left) : 6'd0;
    right = open ? 6'(best_left + best_length - 1) : 6'd0;
    return {open, 7'(pad), left, right, 3'(low), 3'(high), 3'(middle), 3'b000};
  endfunction

  function automatic logic [16:0] reference_code(input logic [31:0] record, input logic train);
    logic [6:0] timing_sum;
    timing_sum = {1'b0, record[23:18]} + {1'b0, record[17:12]};
    if (!train || !record[31]) begin
      return '0;
    end
    return {1'b1, record[30:24], timing_sum[6:1], record[5:3]};
  endfunction

  task automatic expect_reference(input int first, input int last, input logic train);
    for (int p = 0; p < PADS; p++) begin
      expected_records[p] = reference_record(p, first, last);
      expected_codes[p] = reference_code(expected_records[p], train);
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    string files [3];
    int handle;
    folder = {"tests/cases/", name};
    files = '{"config.memh", "edges.memh", "codes.memh"};
    foreach (files[i]) begin
      handle = $fopen({folder, "/", files[i]}, "r");
      if (handle == 0) begin
        stop_with_failure($sformatf("case file %s/%s missing", folder, files[i]));
      end
      $fclose(handle);
    end
    $readmemh({folder, "/config.memh"}, case_config);
    $readmemh({folder, "/edges.memh"}, case_edges);
    $readmemh({folder, "/codes.memh"}, case_codes);
    phy.load_case(folder);
    note($sformatf("case %s: window %0d to %0d, dwell %0d, settle %0d, pattern %0d, phase %0d, latency %0d, edges %0d, train %0d",
                   name, case_config[0], case_config[1], case_config[2], case_config[3], case_config[4],
                   case_config[5], case_config[9], case_config[10], case_config[11]));
  endtask

  function automatic logic [7:0] case_control();
    return CTRL_SWEEP | (case_config[4][0] ? CTRL_AGGRESSOR : 8'h00) | (case_config[5][0] ? CTRL_PHASE : 8'h00) |
           (case_config[10][0] ? CTRL_EDGES : 8'h00) | (case_config[11][0] ? CTRL_TRAIN : 8'h00);
  endfunction

  // The case files come from the reference model, so the bench's own reading of the edge rules is held against them first.
  task automatic expect_case();
    logic [31:0] record;
    logic [16:0] code;
    expect_reference(int'(case_config[0]), int'(case_config[1]), case_config[11][0]);
    for (int p = 0; p < PADS; p++) begin
      record = expected_records[p];
      code = expected_codes[p];
      if (case_edges[p] !== record || case_codes[p][16:0] !== code) begin
        $error("case files and the bench's edge rules differ at pad %0d: record %08h and %08h, code %05h and %05h",
               p, case_edges[p], record, case_codes[p], code);
      end
      expected_records[p] = case_edges[p];
      expected_codes[p] = case_codes[p][16:0];
    end
  endtask

  // edge records and trained codes of one edge finding
  task automatic check_edge_finding(input int timeout, input logic check_status);
    int expected_count;
    int index;
    logic [7:0] status;
    expected_count = 0;
    for (int p = 0; p < PADS; p++) begin
      if (expected_codes[p][16]) begin
        expected_count = expected_count + 1;
      end
    end
    wait_records(PADS, timeout);
    for (int i = 0; i < timeout && mission_codes.size() < expected_count; i++) begin
      @(posedge drive_clk);
    end
    step(200);
    if (records.size() != PADS) begin
      $error("%0d edge records, expected %0d", records.size(), PADS);
    end
    for (int p = 0; p < PADS && p < records.size(); p++) begin
      if (records[p] !== expected_records[p]) begin
        $error("edge record %0d is %08h, expected %08h", p, records[p], expected_records[p]);
      end
    end
    if (mission_codes.size() != expected_count) begin
      $error("%0d trained codes, expected %0d", mission_codes.size(), expected_count);
    end
    index = 0;
    for (int p = 0; p < PADS; p++) begin
      if (expected_codes[p][16]) begin
        if (index < mission_codes.size() && mission_codes[index] !== expected_codes[p][15:0]) begin
          $error("trained code %0d is pad %0d timing %0d vref %0d, expected pad %0d timing %0d vref %0d", index,
                 mission_codes[index][15:9], mission_codes[index][8:3], mission_codes[index][2:0],
                 p, expected_codes[p][8:3], expected_codes[p][2:0]);
        end
        index = index + 1;
      end
    end
    note($sformatf("%0d edge records and %0d trained codes checked", records.size(), mission_codes.size()));

    // trained codes are applied while the channel is not owned
    if (!phy_own) begin
      for (int p = 0; p < PADS; p++) begin
        if (expected_codes[p][16] && phy.applied_point(p) !== {expected_codes[p][2:0], expected_codes[p][8:3]}) begin
          $error("PHY applies point %0d to pad %0d, trained code is timing %0d vref %0d", phy.applied_point(p), p,
                 expected_codes[p][8:3], expected_codes[p][2:0]);
        end
      end
    end
    if (check_status) begin
      read_status(status);
      if (!status[STATUS_MAP_VALID] || !status[STATUS_EDGES_VALID]) begin
        $error("STATUS %02h after edge finding, map_valid and edges_valid expected", status);
      end
    end
    records.delete();
    mission_codes.delete();
  endtask

  // run the agent until the sweep and its edge finding end
  task automatic finish_sweep();
    agent_enable = 1'b1;
    wait_idle(4 * expected_point_cycles * (sweep_last - sweep_first + 1));
    agent_enable = 1'b0;
    if (last_point != sweep_last) begin
      $error("sweep ended at point %0d, window ends at %0d", last_point, sweep_last);
    end
    check_edge_finding(40000, 1'b1);
  endtask

  // one sweep of the programmed window, started by the agent
  task automatic run_sweep(input int window, input logic [7:0] control, input int timeout);
    int first_count;
    first_count = points_accepted;
    agent_window = window;
    agent_enable = 1'b1;
    wait_want(1'b1, 4000);
    wait_points(first_count + 1, 4000);
    write_register(REG_CTRL, control & ~CTRL_SWEEP);
    wait_idle(timeout);
    agent_enable = 1'b0;
    if (last_point != sweep_last) begin
      $error("sweep ended at point %0d, window ends at %0d", last_point, sweep_last);
    end
    note($sformatf("sweep done, %0d points accepted in all", points_accepted));
  endtask

  // eye over several vref rows: one-row pads, equal runs, a hole in the vref range, a dead pad,
  // a run of at least 17 codes ahead of a short one, whole rows
  task automatic set_area_eye(input int low_vref, input int high_vref, input int first_timing, input int width);
    logic [POINTS-1:0] pass;
    int rows;
    int left;
    int length;
    rows = high_vref - low_vref + 1;
    for (int p = 0; p < PADS; p++) begin
      pass = '0;
      for (int v = low_vref; v <= high_vref; v++) begin
        case (p % 8)
          0: begin
            if (v == low_vref + (p / 8) % rows) begin
              for (int t = 2; t < 8; t++) begin
                pass[TIMING_CODES * v + first_timing + t] = 1'b1;
              end
            end
          end
          1: begin
            for (int t = 0; t < 4; t++) begin
              pass[TIMING_CODES * v + first_timing + 1 + t] = 1'b1;
              pass[TIMING_CODES * v + first_timing + 8 + t] = 1'b1;
            end
          end
          2: begin
            if (v == low_vref || v == high_vref) begin
              for (int t = 3; t < 10; t++) begin
                pass[TIMING_CODES * v + first_timing + t] = 1'b1;
              end
            end
          end
          3: begin
          end
          4: begin
            for (int t = 1; t < width - 6; t++) begin
              pass[TIMING_CODES * v + first_timing + t] = 1'b1;
            end
            for (int t = width - 5; t < width - 1; t++) begin
              pass[TIMING_CODES * v + first_timing + t] = 1'b1;
            end
          end
          5: begin
            pass[TIMING_CODES * v +: TIMING_CODES] = '1;
          end
          default: begin
            left = (p * 3 + v * 5) % (width - 8);
            length = 2 + (p + 3 * v) % 7;
            for (int t = left; t < left + length; t++) begin
              pass[TIMING_CODES * v + first_timing + t] = 1'b1;
            end
          end
        endcase
      end
      phy.set_eye(p, pass);
      phy.set_fault(p, 4'd0);
    end
  endtask

  // workload: sustained sweep at the full dwell
  task automatic test_workload();
    logic [7:0] control;
    int first_spacing;
    int worst_spacing;
    int slices_before;
    load_case("workload");
    expect_case();
    phy_latency = 6'(case_config[9]);
    control = case_control();
    program_sweep(int'(case_config[2]), int'(case_config[3]), int'(case_config[0]), int'(case_config[1]), control);
    slices_before = done_count;
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_want(1'b1, 4000);
    wait_points(2, 4000);
    if (sch_point_cycles !== 16'(expected_point_cycles)) begin
      $error("sch_point_cycles %0d during the sweep, expected %0d", sch_point_cycles, expected_point_cycles);
    end
    if (own_rise_cycle < start_cycle || own_rise_cycle > start_cycle + 4) begin
      $error("phy_own rose %0d cycles after sch_start", own_rise_cycle - start_cycle);
    end
    if (slice_first_acceptance < start_cycle || slice_first_acceptance > start_cycle + 4) begin
      $error("first code accepted %0d cycles after sch_start with the PHY ready", slice_first_acceptance - start_cycle);
    end
    write_register(REG_CTRL, control & ~CTRL_SWEEP);
    wait_idle(20 * expected_point_cycles * (sweep_last - sweep_first + 1));
    agent_enable = 1'b0;

    // one slice, owned from its start to the end of its last point
    if (done_count != slices_before + 1) begin
      $error("the sweep took %0d slices, expected one", done_count - slices_before);
    end
    if (own_fall_cycle < last_acceptance + expected_point_cycles - 1) begin
      $error("phy_own fell at cycle %0d, before the last point ended at cycle %0d", own_fall_cycle,
             last_acceptance + expected_point_cycles - 1);
    end
    if (last_point != sweep_last || points_accepted != sweep_last - sweep_first + 1) begin
      $error("%0d points accepted ending at %0d, window %0d to %0d", points_accepted, last_point, sweep_first, sweep_last);
    end
    if (spacings.size() < 4) begin
      stop_with_failure($sformatf("only %0d point spacings measured", spacings.size()));
    end
    first_spacing = spacings[0];
    worst_spacing = 0;
    foreach (spacings[i]) begin
      if (spacings[i] > worst_spacing) begin
        worst_spacing = spacings[i];
      end
      if (spacings[i] != first_spacing) begin
        $error("point spacing %0d differs from %0d", spacings[i], first_spacing);
      end
    end
    check_edge_finding(40000, 1'b1);
    for (int p = 0; p < PADS; p++) begin
      if (!expected_records[p][31]) begin
        $error("workload case has pad %0d not open", p);
      end
    end
    $display("FIGURE point_cycles %0d", worst_spacing);
    $display("FIGURE checker_slices %0d", CHECKER_SLICES);
    $display("FIGURE sweep_start_ns %0d", $rtoi(own_rise_time));
    $display("FIGURE sweep_end_ns %0d", $rtoi(own_fall_time));
  endtask

  // one sweep of a case compared with its expected files
  task automatic run_case(input string name);
    logic [7:0] control;
    load_case(name);
    expect_case();
    phy_latency = 6'(case_config[9]);
    control = case_control();
    program_sweep(int'(case_config[2]), int'(case_config[3]), int'(case_config[0]), int'(case_config[1]), control);
    run_sweep(WIDE_WINDOW, control, 40 * expected_point_cycles * (sweep_last - sweep_first + 1));
    if (control & CTRL_EDGES) begin
      check_edge_finding(40000, 1'b1);
    end
  endtask

  // eye: edges exact with a PHY loop latency of several cycles
  task automatic test_eye();
    run_case("eye");
  endtask

  // faults: stuck and late-error pads fail every point
  task automatic test_faults();
    int faulty;
    faulty = 0;
    load_case("faults");
    for (int p = 0; p < PADS; p++) begin
      if (phy.fault[p] != 4'd0) begin
        faulty = faulty + 1;
      end
    end
    if (faulty == 0) begin
      stop_with_failure("faults case has no faulty pad");
    end
    run_case("faults");

    // Every checker sees errors only early in each dwell, so one that forgets an error before the dwell ends passes a pad.
    note("late errors on every pad");
    for (int p = 0; p < PADS; p++) begin
      phy.set_fault(p, 4'd3);
    end
    program_sweep(int'(case_config[2]), int'(case_config[3]), int'(case_config[0]), int'(case_config[0]) + 3, case_control());
    expect_reference(int'(case_config[0]), int'(case_config[0]) + 3, 1'b1);
    run_sweep(WIDE_WINDOW, case_control(), 40 * expected_point_cycles * 4);
    check_edge_finding(40000, 1'b1);

    // A stuck-at-0 pad never locks, so it fails only for want of a checked cycle. It follows an open
    // pad on the same checker, slot 0 on even checkers and slot 1 on odd ones.
    note("stuck-at-0 pads after open pads on every checker");
    phy.open_all();
    for (int p = 0; p < PADS; p++) begin
      if (p % K == (p / K) % K) begin
        phy.set_fault(p, 4'd1);
      end
    end
    program_sweep(int'(case_config[2]), int'(case_config[3]), int'(case_config[0]), int'(case_config[0]) + 3, case_control());
    expect_reference(int'(case_config[0]), int'(case_config[0]) + 3, 1'b1);
    run_sweep(WIDE_WINDOW, case_control(), 40 * expected_point_cycles * 4);
    check_edge_finding(40000, 1'b1);
  endtask

  // window: unwritten points count as fail, partial ECC word
  task automatic test_window();
    int first;
    int last;
    int earlier;
    load_case("window");
    first = int'(case_config[0]) - 24;
    last = int'(case_config[1]) + 24;
    first = first < 0 ? 0 : first;
    last = last > POINTS - 1 ? POINTS - 1 : last;

    // passing points all around the window first
    phy.open_all();
    phy_latency = 6'(case_config[9]);
    program_sweep(16, int'(case_config[3]), first, last, CTRL_SWEEP);
    run_sweep(WIDE_WINDOW, CTRL_SWEEP, 40 * expected_point_cycles * (last - first + 1));
    step(100);
    if (records.size() != 0 || mission_codes.size() != 0) begin
      $error("%0d records and %0d trained codes with edge finding off", records.size(), mission_codes.size());
    end

    // then the case's window over the stale map
    run_case("window");

    note("empty window");
    program_sweep(16, int'(case_config[3]), 300, 299, CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN);
    expect_reference(300, 299, 1'b1);
    earlier = points_accepted;
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_records(1, 20000);
    write_register(REG_CTRL, 8'h00);
    agent_enable = 1'b0;
    check_edge_finding(20000, 1'b1);
    if (points_accepted != earlier) begin
      $error("%0d points accepted in an empty window", points_accepted - earlier);
    end
  endtask

  // release: dropped points, start with release, start while released
  task automatic test_release();
    logic [7:0] control;
    int short_windows [2];
    int earlier;
    int pending_point;
    longint released_at;
    phy_latency = 6'd3;
    set_area_eye(2, 3, 4, 24);
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(16, 5, 132, 219, control);
    expect_reference(132, 219, 1'b1);
    short_windows = '{2, expected_point_cycles + SLICE_MARGIN - 1};
    wait_want(1'b1, 4000);

    for (int round = 0; round < 5; round++) begin
      note($sformatf("round %0d: release in mid-point", round));
      earlier = points_accepted;
      issue_start(WIDE_WINDOW);
      wait_points(earlier + 1, 200);
      if (round == 0) begin
        write_register(REG_CTRL, control & ~CTRL_SWEEP);
      end
      wait_points(points_accepted + 1, 4000);
      step(expected_point_cycles / 2);

      // a start in every cycle of the release, each answered once
      sch_release = 1'b1;
      for (int i = 0; i < 6; i++) begin
        issue_start(WIDE_WINDOW);
      end
      sch_release = 1'b0;
      wait_owned(1'b0, 4);
      step(40);
      if (starts_pending != 0) begin
        $error("no sch_done for a released slice");
      end
      if (expected_point != last_point) begin
        $error("bench expects point %0d after a release in point %0d", expected_point, last_point);
      end

      note($sformatf("round %0d: release with a code pending", round));
      earlier = points_accepted;
      issue_start(WIDE_WINDOW);
      wait_points(earlier + 1, 200);
      while (cycle < last_acceptance + expected_point_cycles - 4) begin
        @(posedge drive_clk);
      end
      code_ready_pattern = '0;
      while (cycle < last_acceptance + expected_point_cycles + 6) begin
        @(posedge drive_clk);
      end
      if (!phy_code_valid) begin
        $error("no code offered %0d cycles after the point's end", 6);
      end
      pending_point = {phy_code_vref, phy_code_timing};
      released_at = cycle;
      sch_release = 1'b1;
      step(6);
      sch_release = 1'b0;
      step(12);
      earlier = ignored_acceptances;
      code_ready_pattern = '1;
      step(8);
      if (ignored_acceptances != earlier + 1) begin
        $error("the code pending at the release was not completed after it");
      end
      step(30);
      if (starts_pending != 0) begin
        $error("no sch_done for a released slice");
      end
      if (expected_point != pending_point) begin
        $error("bench expects point %0d, the dropped point is %0d", expected_point, pending_point);
      end

      note($sformatf("round %0d: start and release in one cycle", round));
      expect_refused_start(1'b1, "release in the same cycle");

      note($sformatf("round %0d: start while released", round));
      sch_release = 1'b1;
      step(5);
      expect_refused_start(1'b0, "release held high");
      sch_release = 1'b0;
      step(5);
    end

    // windows too short for one point
    foreach (short_windows[i]) begin
      note($sformatf("slice window of %0d cycles", short_windows[i]));
      earlier = points_accepted;
      issue_start(short_windows[i]);
      for (int j = 0; j < 100 && starts_pending != 0; j++) begin
        @(posedge drive_clk);
      end
      if (starts_pending != 0) begin
        stop_with_failure($sformatf("no sch_done for a slice window of %0d cycles", short_windows[i]));
      end
      if (points_accepted != earlier) begin
        $error("%0d points in a slice window of %0d cycles", points_accepted - earlier, short_windows[i]);
      end
      step(4);
    end

    // a window that fits exactly three points
    note("slice window for three points");
    earlier = points_accepted;
    issue_start(3 * expected_point_cycles + SLICE_MARGIN + expected_point_cycles / 2);
    for (int i = 0; i < 8 * expected_point_cycles && starts_pending != 0; i++) begin
      @(posedge drive_clk);
    end
    if (starts_pending != 0) begin
      stop_with_failure("no sch_done for the short slice");
    end
    if (points_accepted - earlier != 3) begin
      $error("%0d points in a slice window for three", points_accepted - earlier);
    end

    // rest of the sweep
    agent_window = WIDE_WINDOW;
    finish_sweep();
  endtask

  // mbist: from idle, mid-sweep and during edge finding
  task automatic wait_mbist_done(input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (mbist_done) begin
        return;
      end
    end
    stop_with_failure($sformatf("no mbist_done within %0d cycles", timeout));
  endtask

  task automatic finish_mbist();
    logic [7:0] status;
    wait_mbist_done(40000);
    if (mbist_fail) begin
      $error("mbist_fail with fault-free memories");
    end
    step(40);
    if (!mbist_done || mbist_fail) begin
      $error("mbist_done %0b mbist_fail %0b while mbist_mode stays high", mbist_done, mbist_fail);
    end
    read_status(status);
    if (!status[STATUS_MBIST_DONE] || status[STATUS_MBIST_FAIL]) begin
      $error("STATUS %02h at the end of BIST", status);
    end
    mbist_mode = 1'b0;
    step(6);
    if (mbist_done || mbist_fail) begin
      $error("mbist_done %0b mbist_fail %0b after mbist_mode fell", mbist_done, mbist_fail);
    end
  endtask

  // After BIST entry in cycle entered, offers already made complete and nothing more is offered. An offer may
  // still begin up to three cycles later, behind the boundary register.
  task automatic expect_offers_stopped(input longint entered, input string what);
    int taken_records;
    int taken_codes;
    logic code_offered;
    taken_records = records.size();
    taken_codes = mission_codes.size();
    code_offered = phy_code_valid && phy_code_mission;
    wait_mbist_done(40000);
    if (edge_offer_cycle > entered + 3 || mission_offer_cycle > entered + 3) begin
      $error("%s: new offers after BIST entry at cycle %0d: record at %0d, trained code at %0d", what, entered,
             edge_offer_cycle, mission_offer_cycle);
    end
    if (code_offered && mission_codes.size() == taken_codes) begin
      $error("%s: trained code offered at BIST entry at cycle %0d never taken", what, entered);
    end
    if (edge_valid || phy_code_valid) begin
      $error("%s: edge_valid %0b phy_code_valid %0b at mbist_done", what, edge_valid, phy_code_valid);
    end
    note($sformatf("%s: %0d records and %0d trained codes taken after BIST entry", what,
                   records.size() - taken_records, mission_codes.size() - taken_codes));
  endtask

  task automatic test_mbist();
    logic [7:0] control;
    logic [7:0] status;
    longint entered;
    int taken_records;
    int taken_codes;
    int delay;
    note("BIST from idle");
    @(posedge drive_clk);
    mbist_mode = 1'b1;
    step(4);
    expect_refused_start(1'b0, "mbist_mode high");
    finish_mbist();

    note("BIST entry mid-sweep");
    phy_latency = 6'd4;
    set_area_eye(5, 6, 20, 24);
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(16, 6, 340, 427, control);
    expect_reference(340, 427, 1'b1);
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_points(4, 4000);
    step(expected_point_cycles / 2);
    agent_enable = 1'b0;

    // starts in every cycle of the entry, each answered once
    mbist_mode = 1'b1;
    entered = cycle;
    for (int i = 0; i < 6; i++) begin
      issue_start(WIDE_WINDOW);
    end
    if (phy_own || own_fall_cycle < entered || own_fall_cycle > entered + 6) begin
      $error("phy_own fell at cycle %0d after BIST entry at cycle %0d", own_fall_cycle, entered);
    end
    step(20);
    if (starts_pending != 0) begin
      $error("no sch_done for the slice that BIST ended");
    end
    expect_refused_start(1'b0, "mbist_mode high mid-sweep");
    read_status(status);
    if (status[STATUS_MAP_VALID] || status[STATUS_EDGES_VALID]) begin
      $error("STATUS %02h in BIST, map and edges must be invalid", status);
    end
    finish_mbist();
    note("sweep again after BIST");
    run_sweep(WIDE_WINDOW, control, 60 * expected_point_cycles * (sweep_last - sweep_first + 1));
    check_edge_finding(40000, 1'b1);

    note("BIST entry during edge finding");
    edge_ready_pattern = 32'h0000_0101;
    code_ready_pattern = 32'h0101_0101;
    write_register(REG_CTRL, control);
    expect_sweep(16, 340, 427, control);
    run_sweep(WIDE_WINDOW, control, 60 * expected_point_cycles * (sweep_last - sweep_first + 1));
    wait_records(12, 20000);
    read_status(status);
    if (!status[STATUS_EDGE_BUSY]) begin
      $error("STATUS %02h during edge finding, edge_busy expected", status);
    end
    @(posedge drive_clk);
    mbist_mode = 1'b1;
    entered = cycle;
    taken_records = records.size();
    taken_codes = mission_codes.size();
    step(3000);
    if (edge_offer_cycle > entered + 3 || mission_offer_cycle > entered + 3) begin
      $error("new offers after BIST entry at cycle %0d: record at %0d, trained code at %0d", entered,
             edge_offer_cycle, mission_offer_cycle);
    end
    if (records.size() > taken_records + 1 || mission_codes.size() > taken_codes + 1) begin
      $error("%0d records and %0d trained codes taken after BIST entry", records.size() - taken_records,
             mission_codes.size() - taken_codes);
    end
    if (edge_valid || (phy_code_valid && phy_code_mission)) begin
      $error("offer still open 3000 cycles after BIST entry");
    end
    for (int p = 0; p < records.size(); p++) begin
      if (records[p] !== expected_records[p]) begin
        $error("edge record %0d before BIST is %08h, expected %08h", p, records[p], expected_records[p]);
      end
    end
    if (records.size() >= PADS) begin
      $error("edge finding was not stopped by BIST");
    end
    note($sformatf("%0d records taken when BIST stopped edge finding", records.size()));
    finish_mbist();
    read_status(status);
    if (status[STATUS_EDGES_VALID] || status[STATUS_MAP_VALID]) begin
      $error("STATUS %02h after BIST, map and edges must be invalid", status);
    end
    records.delete();
    mission_codes.delete();

    note("BIST entry the cycle after a trained code is offered, the PHY holding each 36 cycles");
    phy_latency = 6'd2;
    phy.open_all();
    edge_ready_pattern = '1;
    code_ready_pattern = '1;
    held_pads = '1;
    hold_cycles = 36;
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(8, 3, 100, 107, control);
    expect_reference(100, 107, 1'b1);
    run_sweep(WIDE_WINDOW, control, 40 * expected_point_cycles * (sweep_last - sweep_first + 1));
    for (int i = 0; i < 8000 && !(mission_codes.size() >= 9 && mission_offer_cycle == cycle - 1); i++) begin
      @(posedge drive_clk);
    end
    if (!(mission_codes.size() >= 9 && mission_offer_cycle == cycle - 1)) begin
      stop_with_failure($sformatf("no tenth trained code offered, %0d taken", mission_codes.size()));
    end
    mbist_mode = 1'b1;
    entered = cycle;
    note($sformatf("BIST entered with the trained code for pad %0d offered", phy_code_pad));
    expect_offers_stopped(entered, "held trained code");
    finish_mbist();
    records.delete();
    mission_codes.delete();

    // entry at random moments of the edge finding, with random hold and edge port stalls
    for (int round = 0; round < 3; round++) begin
      hold_cycles = $urandom_range(40, 1);
      edge_ready_pattern = $urandom() | 32'h1;
      delay = $urandom_range(PADS * (hold_cycles + 1) + 200, 0);
      note($sformatf("round %0d: trained codes held %0d cycles, edge ready pattern %08h, BIST %0d cycles after the sweep",
                     round, hold_cycles, edge_ready_pattern, delay));
      write_register(REG_CTRL, control);
      expect_sweep(8, 100, 107, control);
      run_sweep(WIDE_WINDOW, control, 40 * expected_point_cycles * (sweep_last - sweep_first + 1));
      step(delay);
      mbist_mode = 1'b1;
      entered = cycle;
      expect_offers_stopped(entered, $sformatf("round %0d", round));
      finish_mbist();
      records.delete();
      mission_codes.delete();
    end
    held_pads = '0;
    edge_ready_pattern = '1;
  endtask

  // mbist_fault: the SRAM that +sram_fault names reads one bit stuck at 1, which BIST must report
  task automatic test_mbist_fault();
    string fault;
    logic [7:0] control;
    logic [7:0] status;
    longint entered;
    longint fail_cycle;
    if (!$value$plusargs("sram_fault=%s", fault)) begin
      fault = "none";
    end
    note($sformatf("BIST with a stuck bit in SRAM %s", fault));
    @(posedge drive_clk);
    if (mbist_fail) begin
      $error("mbist_fail high before BIST");
    end
    mbist_mode = 1'b1;
    entered = cycle;
    fail_cycle = 0;
    for (int i = 0; i < 40000 && !mbist_done; i++) begin
      @(posedge drive_clk);
      if (mbist_fail && fail_cycle == 0) begin
        fail_cycle = cycle;
      end
    end
    if (!mbist_done) begin
      stop_with_failure("no mbist_done within 40000 cycles");
    end
    if (fail_cycle == 0) begin
      stop_with_failure($sformatf("no mbist_fail by mbist_done at cycle %0d with a stuck bit in SRAM %s", cycle,
                                  fault));
    end
    note($sformatf("mbist_fail at cycle %0d, mbist_done at cycle %0d, BIST entered at cycle %0d", fail_cycle, cycle,
                   entered));

    // The stuck bit (word 44 in the SRAM models) first reads wrong at access 256 + 2 * 44 of the March, the r0 of
    // the second element, and every r1 passes it. So the flag can't rise before that access, and it must rise
    // before the fourth element starts at access 1280.
    if (fail_cycle < entered + 256 + 2 * 44 || fail_cycle >= entered + 1280) begin
      $error("mbist_fail rose %0d cycles after BIST entry, expected from access %0d of the March to access 1279",
             fail_cycle - entered, 256 + 2 * 44);
    end
    if (fail_cycle >= cycle) begin
      $error("mbist_fail rose at cycle %0d, not before mbist_done at cycle %0d", fail_cycle, cycle);
    end

    // check that both flags hold until mbist_mode falls
    for (int i = 0; i < 40; i++) begin
      @(posedge drive_clk);
      if (!mbist_done || !mbist_fail) begin
        $error("mbist_done %0b mbist_fail %0b while mbist_mode stays high", mbist_done, mbist_fail);
      end
    end
    read_status(status);
    if (!status[STATUS_MBIST_DONE] || !status[STATUS_MBIST_FAIL]) begin
      $error("STATUS %02h after a failing BIST, mbist_done and mbist_fail expected", status);
    end
    mbist_mode = 1'b0;
    step(6);
    if (mbist_done || mbist_fail) begin
      $error("mbist_done %0b mbist_fail %0b after mbist_mode fell", mbist_done, mbist_fail);
    end

    // The stuck word holds point 44 or 300, or ECC points 176 to 179. All are outside this window, so the sweep
    // must still match the eye.
    note("sweep after the failing BIST");
    phy_latency = 6'd4;
    set_area_eye(5, 6, 20, 24);
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(16, 6, 340, 427, control);
    expect_reference(340, 427, 1'b1);
    run_sweep(WIDE_WINDOW, control, 60 * expected_point_cycles * (sweep_last - sweep_first + 1));
    check_edge_finding(40000, 1'b1);
  endtask

  // reset_core: ring registers survive a core reset and are replayed
  task automatic test_reset_core();
    logic [7:0] control;
    int earlier;
    phy_latency = 6'd3;
    set_area_eye(4, 5, 10, 30);
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(16, 5, 266, 359, control);
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_points(5, 4000);
    step(expected_point_cycles / 2);

    note("core reset mid-sweep");
    agent_enable = 1'b0;
    rst_n = 1'b0;
    code_ready_pattern = '1;
    step(4);
    issue_start(WIDE_WINDOW);
    write_register(REG_SETTLE, 8'd6);
    step(8);

    // first cycle after the reset: a start and a ring write
    rst_n = 1'b1;
    fork
      expect_refused_start(1'b0, "first cycle after core reset");
      begin
        write_register(REG_DWELL_LO, 8'd24);
        write_register(REG_DWELL_HI, 8'd0);
      end
    join
    note("registers replayed after core reset");
    expect_register(REG_CTRL, control);
    expect_register(REG_DWELL_LO, 8'd24);
    expect_register(REG_SETTLE, 8'd6);
    expect_register(REG_WIN_FIRST_LO, 8'(266));
    expect_register(REG_WIN_FIRST_HI, 8'(266 >> 8));
    expect_register(REG_WIN_LAST_LO, 8'(359));
    expect_register(REG_WIN_LAST_HI, 8'(359 >> 8));

    // The sweep that follows the replay may latch the dwell before or after the write, so either spacing is right.
    expect_sweep(24, 266, 359, control);
    expect_reference(266, 359, 1'b1);
    expected_point_cycles = 0;
    earlier = spacings.size();
    run_sweep(WIDE_WINDOW, control, 60 * K * 24 * (sweep_last - sweep_first + 1));
    for (int i = earlier; i < spacings.size(); i++) begin
      if (spacings[i] != spacings[earlier] || (spacings[i] != K * 16 && spacings[i] != K * 24)) begin
        $error("point spacing %0d after the core reset, expected %0d or %0d throughout", spacings[i], K * 16, K * 24);
      end
    end
    check_edge_finding(40000, 1'b1);

    // Half the pads lose their upper row and half their lower one, so stale vref ranges from the first edge finding show.
    for (int p = 0; p < PADS; p++) begin
      logic [POINTS-1:0] pass;
      pass = phy.eye[p];
      pass[TIMING_CODES * (p % 2 == 0 ? 5 : 4) +: TIMING_CODES] = '0;
      phy.set_eye(p, pass);
    end
    expect_reference(266, 359, 1'b1);

    note("core reset with a code still pending after a release");
    expect_sweep(24, 266, 359, control);
    if (sch_point_cycles !== 16'(expected_point_cycles)) begin
      $error("sch_point_cycles %0d after the replay, expected %0d", sch_point_cycles, expected_point_cycles);
    end
    write_register(REG_CTRL, control);
    agent_enable = 1'b1;
    wait_points(points_accepted + 3, 4000);
    agent_enable = 1'b0;
    while (cycle < last_acceptance + expected_point_cycles - 4) begin
      @(posedge drive_clk);
    end
    code_ready_pattern = '0;
    step(10);
    if (!phy_code_valid) begin
      $error("no code offered after the point's end");
    end
    sch_release = 1'b1;
    step(4);
    pulse_core_reset(6);
    sch_release = 1'b0;
    code_ready_pattern = '1;

    note("sweep with the dwell written after the reset");
    run_sweep(WIDE_WINDOW, control, 60 * expected_point_cycles * (sweep_last - sweep_first + 1));
    check_edge_finding(40000, 1'b1);
  endtask

  // ring reset mid-sweep: the sweep goes on, registers return to defaults
  task automatic ring_reset_mid_sweep();
    logic [31:0] reply;
    logic replied;
    int slices_before;
    phy_latency = 6'd3;
    phy.open_all();
    program_sweep(16, 5, 64, 103, CTRL_SWEEP);
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_points(5, 4000);
    slices_before = done_count;

    note("ring reset mid-sweep");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring.transfer(1'b0, 1'b0, 4'd0, REG_SETTLE, 8'h33, 2, reply, replied);
    if (replied && reply[30]) begin
      $error("ring packet taken during ring reset");
    end

    // the first byte goes out in the first ring cycle after the reset
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      write_register(REG_DWELL_LO, 8'h20);
    join
    write_register(REG_DWELL_HI, 8'h00);
    if (done_count != slices_before || !phy_own) begin
      $error("the slice ended during the ring reset");
    end

    note("registers back at their defaults");
    expect_register(REG_CTRL, 8'h00);
    expect_register(REG_DWELL_LO, 8'h20);
    expect_register(REG_DWELL_HI, 8'h00);
    expect_register(REG_SETTLE, 8'h10);
    expect_register(REG_WIN_FIRST_LO, 8'h00);
    expect_register(REG_WIN_FIRST_HI, 8'h00);
    expect_register(REG_WIN_LAST_LO, 8'hFF);
    expect_register(REG_WIN_LAST_HI, 8'h01);

    // the sweep in progress finishes and no other starts
    wait_idle(40 * expected_point_cycles * (sweep_last - sweep_first + 1));
    agent_enable = 1'b0;
    if (last_point != sweep_last) begin
      $error("sweep ended at point %0d, window ends at %0d", last_point, sweep_last);
    end
    step(400);
    if (sch_want || records.size() != 0) begin
      $error("sch_want %0b and %0d records after the sweep with CTRL cleared", sch_want, records.size());
    end
    if (sch_point_cycles !== 16'(K * 32)) begin
      $error("sch_point_cycles %0d, expected %0d from the dwell written after the ring reset", sch_point_cycles, K * 32);
    end

    note("new sweep from the default window");
    expect_sweep(32, 0, POINTS - 1, CTRL_SWEEP);
    write_register(REG_CTRL, CTRL_SWEEP);
    agent_enable = 1'b1;
    wait_points(points_accepted + 3, 4000);
    agent_enable = 1'b0;
    sch_release = 1'b1;
    wait_owned(1'b0, 4);
    step(40);
    sch_release = 1'b0;
  endtask

  // backpressure: code and edge ports held off
  task automatic test_backpressure();
    logic [7:0] control;
    longint previous_begin;
    longint held_from;
    longint taken;
    logic sweep_seen;
    phy_latency = 6'd6;
    phy.set_corruption(8'hFF);
    set_area_eye(3, 5, 8, 24);
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN | CTRL_AGGRESSOR;
    program_sweep(16, 6, 200, 351, control);
    expect_reference(200, 351, 1'b1);
    code_ready_pattern = 32'h803C_01F0;
    edge_ready_pattern = 32'h0F00_0081;
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;

    // a long stall of the code port
    wait_points(6, 8000);
    code_ready_pattern = '0;
    step(100);
    code_ready_pattern = 32'h803C_01F0;
    previous_begin = sweep_begin_cycle;

    // sweep_enable stays set, so the next sweep must wait for the edge finder and take the dwell written meanwhile
    fork
      check_edge_finding(40000, 1'b0);
      begin
        wait_records(20, 40000);
        edge_ready_pattern = '0;
        code_ready_pattern = '0;
        write_register(REG_DWELL_LO, 8'd24);
        write_register(REG_DWELL_HI, 8'd0);
        expect_sweep(24, 200, 351, control);
        step(100);
        if (records.size() >= PADS) begin
          $error("edge finding ended before the dwell write, which must reach the next sweep");
        end
        edge_ready_pattern = 32'h0F00_0081;
        code_ready_pattern = 32'h803C_01F0;
      end
    join

    for (int i = 0; i < 8000 && sweep_begin_cycle == previous_begin; i++) begin
      @(posedge drive_clk);
    end
    if (sweep_begin_cycle == previous_begin) begin
      stop_with_failure("no second sweep with sweep_enable set");
    end
    if (sweep_begin_cycle <= last_record_cycle || sweep_begin_cycle <= last_mission_cycle) begin
      $error("next sweep began at cycle %0d, before the edge finder ended (record at %0d, trained code at %0d)",
             sweep_begin_cycle, last_record_cycle, last_mission_cycle);
    end
    note($sformatf("next sweep began at cycle %0d, last record at %0d", sweep_begin_cycle, last_record_cycle));
    wait_points(points_accepted + 4, 4000);
    agent_enable = 1'b0;
    sch_release = 1'b1;
    wait_owned(1'b0, 4);
    step(20);
    sch_release = 1'b0;

    note("rest of the second sweep with both ports ready");
    code_ready_pattern = '1;
    edge_ready_pattern = '1;
    write_register(REG_CTRL, control & ~CTRL_SWEEP);
    finish_sweep();

    // The last pad's trained code waits on the port with sweep_enable set, so the next sweep must wait for it.
    note("trained code of pad 71 held 400 cycles with sweep_enable set");
    phy_latency = 6'd2;
    phy.open_all();
    control = CTRL_SWEEP | CTRL_EDGES | CTRL_TRAIN;
    program_sweep(8, 3, 100, 107, control);
    expect_reference(100, 107, 1'b1);
    held_pads = '0;
    held_pads[PADS - 1] = 1'b1;
    hold_cycles = 400;
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    for (int i = 0; i < 8000 && !(phy_code_valid && phy_code_mission && phy_code_pad == 7'(PADS - 1)); i++) begin
      @(posedge drive_clk);
    end
    if (!(phy_code_valid && phy_code_mission && phy_code_pad == 7'(PADS - 1))) begin
      stop_with_failure("no trained code for pad 71 within 8000 cycles");
    end
    held_from = cycle;
    note("trained code for pad 71 offered");

    // Stop the agent just before the PHY takes the code, so that no slice of the next sweep runs into the edge check.
    sweep_seen = 1'b0;
    while (mission_codes.size() < PADS && cycle < held_from + hold_cycles + 100) begin
      @(posedge drive_clk);
      if (cycle == held_from + hold_cycles - 10) begin
        agent_enable = 1'b0;
      end
      if (!sweep_seen && (phy_own || sch_want || starts_pending != 0)) begin
        sweep_seen = 1'b1;
        $error("next sweep under way at cycle %0d while the trained code for pad 71 waits since cycle %0d: %s",
               cycle, held_from, $sformatf("phy_own %0b, sch_want %0b, %0d starts pending", phy_own, sch_want,
                                           starts_pending));
      end
    end
    agent_enable = 1'b0;
    if (mission_codes.size() < PADS) begin
      stop_with_failure($sformatf("trained code for pad 71 not taken %0d cycles after its offer", hold_cycles + 100));
    end
    taken = last_mission_cycle;
    if (taken < held_from + hold_cycles) begin
      $error("trained code for pad 71 taken after %0d cycles, the PHY holds it %0d", taken - held_from, hold_cycles);
    end
    note($sformatf("trained code for pad 71 taken %0d cycles after its offer", taken - held_from));
    held_pads = '0;
    check_edge_finding(4000, 1'b0);

    note("next sweep once the code is taken");
    run_sweep(WIDE_WINDOW, control, 40 * expected_point_cycles * (sweep_last - sweep_first + 1));
    if (sweep_begin_cycle <= taken) begin
      $error("next sweep began at cycle %0d, the trained code for pad 71 was taken at cycle %0d", sweep_begin_cycle, taken);
    end
    check_edge_finding(40000, 1'b1);
  endtask

  // ring: hop counts, unknown addresses, STATUS, multi-byte registers mid-sweep, ring reset mid-sweep
  logic point_cycles_watch;

  always @(posedge clk) begin
    if (point_cycles_watch && sch_point_cycles != 16'(K * 16) && sch_point_cycles != 16'(K * 256)) begin
      $error("sch_point_cycles %0d at cycle %0d, dwell was only ever 0x0010 or 0x0100", sch_point_cycles, cycle);
    end
  end

  task automatic expect_passed(input logic [3:0] hop, input logic taken, input logic read, input logic [3:0] hop_out);
    logic [31:0] reply;
    logic replied;
    ring.transfer(read, taken, hop, REG_SETTLE, 8'h44, 64, reply, replied);
    if (!replied) begin
      $error("packet with hop %0d and taken %0b did not return", hop, taken);
    end else if (reply !== {read, taken, 2'b00, hop_out, REG_SETTLE, 8'h44, 8'h00}) begin
      $error("packet with hop %0d and taken %0b returned as %08h", hop, taken, reply);
    end
  endtask

  task automatic wait_spacing(input int spacing, input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(posedge drive_clk);
      if (spacings.size() > 0 && spacings[$] == spacing) begin
        return;
      end
    end
    stop_with_failure($sformatf("no point spacing of %0d within %0d cycles", spacing, timeout));
  endtask

  task automatic expect_point_cycles(input logic [15:0] dwell, input logic [15:0] expected);
    write_register(REG_DWELL_LO, dwell[7:0]);
    write_register(REG_DWELL_HI, dwell[15:8]);
    step(40);
    if (sch_point_cycles !== expected) begin
      $error("sch_point_cycles %0d with DWELL %04h, expected %0d", sch_point_cycles, dwell, expected);
    end
  endtask

  task automatic test_ring();
    logic [31:0] reply;
    logic replied;
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] unknown [5];
    int sweep_start_index;

    note("hop counts");
    expect_passed(4'd1, 1'b0, 1'b0, 4'd0);
    expect_passed(4'd5, 1'b0, 1'b0, 4'd4);
    expect_passed(4'd2, 1'b0, 1'b1, 4'd1);
    expect_passed(4'd0, 1'b1, 1'b0, 4'd0);
    expect_register(REG_SETTLE, 8'h10);

    note("unknown and read-only addresses");
    unknown = '{8'h08, 8'h0F, 8'h11, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      ring.write_register(4'd0, unknown[i], 8'h5A, 1'b0);
      ring.read_register(4'd0, unknown[i], value, 1'b0);
    end
    ring.transfer(1'b0, 1'b0, 4'd0, REG_STATUS, 8'hFF, 64, reply, replied);
    if (!replied || !reply[30]) begin
      $error("write to STATUS not taken");
    end
    expect_register(REG_CTRL, 8'h00);
    expect_register(REG_DWELL_LO, 8'h00);
    expect_register(REG_DWELL_HI, 8'h01);
    expect_register(REG_SETTLE, 8'h10);
    expect_register(REG_WIN_FIRST_LO, 8'h00);
    expect_register(REG_WIN_FIRST_HI, 8'h00);
    expect_register(REG_WIN_LAST_LO, 8'hFF);
    expect_register(REG_WIN_LAST_HI, 8'h01);
    read_status(status);
    if (status[6:0] !== 7'd0) begin
      $error("STATUS %02h when idle after reset", status);
    end
    if (sch_want) begin
      $error("sch_want high with sweeps disabled");
    end

    // The high byte follows the low byte only after several sweep starts, so a core that took the
    // low byte alone would start sweeps with dwell 0x0000 (spacing 16) or 0x0110 (spacing 544).
    note("dwell changes during back-to-back sweeps");
    phy_latency = 6'd3;
    phy.open_all();
    program_sweep(16, 5, 200, 202, CTRL_SWEEP);
    expected_point_cycles = 0;
    agent_window = WIDE_WINDOW;
    agent_enable = 1'b1;
    wait_points(3, 4000);
    point_cycles_watch = 1'b1;
    sweep_start_index = spacings.size();
    for (int i = 0; i < 3; i++) begin
      write_register(REG_DWELL_LO, 8'h00);
      step(300 + 37 * i);
      write_register(REG_DWELL_HI, 8'h01);
      wait_spacing(K * 256, 6000);
      write_register(REG_DWELL_LO, 8'h10);
      step(1700 + 37 * i);
      write_register(REG_DWELL_HI, 8'h00);
      wait_spacing(K * 16, 6000);
    end

    note("STATUS while a long sweep owns the channel");
    write_register(REG_DWELL_LO, 8'h00);
    write_register(REG_DWELL_HI, 8'h01);
    for (int i = 0; i < 8000; i++) begin
      @(posedge drive_clk);
      if (phy_own && spacings.size() > 0 && spacings[$] == K * 256 && cycle < last_acceptance + 8) begin
        break;
      end
    end
    read_status(status);
    if (!status[STATUS_OWNED] || !status[STATUS_SWEEPING]) begin
      $error("STATUS %02h while owned in a sweep", status);
    end
    write_register(REG_CTRL, 8'h00);
    wait_idle(20000);
    agent_enable = 1'b0;
    point_cycles_watch = 1'b0;

    // spacings by effect: only the two dwells, and one dwell a sweep
    for (int i = sweep_start_index; i < spacings.size(); i++) begin
      if (spacings[i] != K * 16 && spacings[i] != K * 256) begin
        $error("point spacing %0d before point %0d, dwell was only ever 0x0010 or 0x0100", spacings[i], spacing_points[i]);
      end
      if (spacing_points[i] != 201 && i > 0 && spacings[i] != spacings[i-1]) begin
        $error("point spacing changed from %0d to %0d within a sweep at point %0d", spacings[i-1], spacings[i], spacing_points[i]);
      end
    end
    note($sformatf("%0d point spacings checked", spacings.size() - sweep_start_index));
    step(100);
    read_status(status);
    if (status[STATUS_OWNED] || status[STATUS_SWEEPING] || !status[STATUS_MAP_VALID]) begin
      $error("STATUS %02h after the last sweep", status);
    end

    note("sch_point_cycles at the limits of DWELL");
    expect_point_cycles(16'hFFFF, 16'hFFFF);
    expect_point_cycles(16'h7FFF, 16'(K * 16'h7FFF > 65535 ? 65535 : K * 16'h7FFF));
    expect_point_cycles(16'h0003, 16'(K * 8));
    expect_point_cycles(16'h0000, 16'(K * 8));

    ring_reset_mid_sweep();
  endtask

  // start and end of a run
  initial begin
    cycle = 0;
    watchdog_limit = 60000;
    reset_seen = 1'b0;
    reset_run = 0;
    release_run = 0;
    settled_cycles = 0;
    sweep_first = 0;
    sweep_last = POINTS - 1;
    sweep_dwell = 256;
    expected_point_cycles = 0;
    expected_point = NO_POINT;
    repeat_point = NO_POINT;
    starts_pending = 0;
    slice_open = 1'b0;
    slice_released = 1'b0;
    slice_deadline = 0;
    start_cycle = 0;
    slice_acceptances = 0;
    last_acceptance = 0;
    last_point = NO_POINT;
    ready_while_due = 1'b0;
    points_accepted = 0;
    ignored_acceptances = 0;
    slice_first_acceptance = 0;
    own_rise_cycle = 0;
    own_fall_cycle = 0;
    own_rise_time = 0;
    own_fall_time = 0;
    done_cycle = 0;
    done_count = 0;
    start_code_valid = 1'b0;
    start_code_mission = 1'b0;
    own_rise_unjudged = 1'b0;
    trained_code_reported = 1'b0;
    edge_offer_cycle = 0;
    mission_offer_cycle = 0;
    last_record_cycle = 0;
    last_mission_cycle = 0;
    sweep_begin_cycle = 0;
    own_line = '0;
    own_previous = 1'b0;
    wvalid_delay = -1;
    agent_enable = 1'b0;
    agent_window = WIDE_WINDOW;
    point_cycles_watch = 1'b0;
    edge_previous_valid = 1'b0;
    edge_previous_ready = 1'b0;
    edge_previous_data = '0;
    edge_previous_rst_n = 1'b0;
    code_previous_valid = 1'b0;
    code_previous_ready = 1'b0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    sch_start = 1'b0;
    sch_window = '0;
    sch_release = 1'b0;
    edge_ready = 1'b0;
    phy_latency = 6'd4;
    phy_dwell = 16'd256;
    code_ready_pattern = '1;
    edge_ready_pattern = '1;
    held_pads = '0;
    hold_cycles = 0;
    check_complement = 1'b0;
    expected_complement = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("bmm_chan_tb: test %s, clk period %0d ps, %0d checker slices", test_name, period_ps, CHECKER_SLICES);

    // both resets at their stated level
    step(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge drive_clk);
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "eye": test_eye();
      "faults": test_faults();
      "release": test_release();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "reset_core": test_reset_core();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "window": test_window();
      default: stop_with_failure($sformatf("unknown test %s", test_name));
    endcase

    // every start answered
    step(50);
    if (starts_pending != 0) begin
      $error("%0d sch_start without sch_done at the end", starts_pending);
    end
    if (phy.words_checked == 0) begin
      $error("no write data was checked");
    end
    note($sformatf("%0d points accepted, %0d ignored acceptances, %0d sch_done, %0d write words checked",
                   points_accepted, ignored_acceptances, done_count, phy.words_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
