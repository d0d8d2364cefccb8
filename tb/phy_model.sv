// PHY model of one channel

`timescale 1ns / 1ps

module phy_model
  import bmm_pkg::*;
#(
  parameter int RESET_EDGES = 3
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 phy_own,
  input  logic [DATA_BITS-1:0] phy_wdata,
  input  logic                 phy_wvalid,
  output logic [DATA_BITS-1:0] phy_rdata,
  output logic                 phy_rvalid,
  input  logic                 phy_code_valid,
  output logic                 phy_code_ready,
  input  logic                 phy_code_mission,
  input  logic [6:0]           phy_code_pad,
  input  logic [5:0]           phy_code_timing,
  input  logic [2:0]           phy_code_vref,
  input  logic [5:0]           loop_latency,
  input  logic [15:0]          dwell,
  input  logic [31:0]          ready_pattern,
  input  logic [PADS-1:0]      held_pads,
  input  int                   hold_cycles,
  input  logic                 check_complement,
  input  logic [PADS-1:0]      expected_complement
);

  localparam int DEPTH = 64;

  // fault kinds of faults.memh
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_STUCK_ZERO = 4'd1;
  localparam logic [3:0] FAULT_STUCK_ONE = 4'd2;
  localparam logic [3:0] FAULT_LATE_ERRORS = 4'd3;

  // eye and faults of the case
  logic [POINTS-1:0] eye [PADS];
  logic [3:0] fault [PADS];
  logic [7:0] corruption;

  // code sets
  logic [5:0] sweep_timing;
  logic [2:0] sweep_vref;
  logic       sweep_known;
  logic [5:0] mission_timing [PADS];
  logic [2:0] mission_vref [PADS];
  longint unsigned acceptance_cycle;

  // loop-back delay line
  logic [DATA_BITS-1:0] data_line [DEPTH];
  logic                 valid_line [DEPTH];
  logic [POINT_BITS-1:0] point_line [DEPTH];
  logic                 known_line [DEPTH];
  logic [5:0]           line_index;
  longint unsigned      cycle;

  // write data check
  logic [14:0] write_history [PADS];
  int          write_mode [PADS];
  longint unsigned words_checked;
  logic        previous_valid;
  logic        previous_ready;
  logic        previous_mission;
  logic [15:0] previous_code;
  logic        previous_rst_n;
  int          reset_edges;
  logic        reset_acted;

  // mission code hold
  logic        ready_registered;
  logic        holding;
  int          held_count;

  // start state
  initial begin
    for (int p = 0; p < PADS; p++) begin
      eye[p] = '1;
      fault[p] = FAULT_NONE;
      mission_timing[p] = 6'd32;
      mission_vref[p] = 3'd4;
      write_mode[p] = -1;
      write_history[p] = seed(p);
    end
    for (int i = 0; i < DEPTH; i++) begin
      valid_line[i] = 1'b0;
      known_line[i] = 1'b0;
      data_line[i] = '0;
      point_line[i] = '0;
    end
    sweep_known = 1'b0;
    sweep_timing = '0;
    sweep_vref = '0;
    acceptance_cycle = 0;
    corruption = 8'h01;
    line_index = '0;
    cycle = 0;
    words_checked = 0;
    ready_registered = 1'b0;
    held_count = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_mission = 1'b0;
    previous_code = '0;
    previous_rst_n = 1'b0;
    reset_edges = 0;
    reset_acted = 1'b0;
  end

  // case loading
  task automatic load_case(input string folder);
    int file;
    string name;
    name = {folder, "/eye.memh"};
    file = $fopen(name, "r");
    if (file == 0) begin
      $error("phy_model: cannot open %s", name);
      return;
    end
    $fclose(file);
    $readmemh(name, eye);
    name = {folder, "/faults.memh"};
    file = $fopen(name, "r");
    if (file == 0) begin
      $error("phy_model: cannot open %s", name);
      return;
    end
    $fclose(file);
    $readmemh(name, fault);
    $display("phy_model: loaded eye and faults from %s", folder);
  endtask

  task automatic open_all();
    for (int p = 0; p < PADS; p++) begin
      eye[p] = '1;
      fault[p] = FAULT_NONE;
    end
  endtask

  task automatic set_eye(input int pad, input logic [POINTS-1:0] pass);
    eye[pad] = pass;
  endtask

  task automatic set_fault(input int pad, input logic [3:0] kind);
    fault[pad] = kind;
  endtask

  // The cases invert bit 0 only. A failing word from before the settle time then drops out of the
  // checker's 15-bit history one word early, so a wider mask shows a settle time one cycle short.
  task automatic set_corruption(input logic [7:0] mask);
    corruption = mask;
  endtask

  // applied codes
  function automatic logic [POINT_BITS-1:0] applied_point(input int pad);
    if (phy_own) begin
      return {sweep_vref, sweep_timing};
    end
    return {mission_vref[pad], mission_timing[pad]};
  endfunction

  // code port
  logic                  transfer;
  logic                  sweep_transfer;
  logic [POINT_BITS-1:0] point_now;
  logic                  port_judged;

  // Judge the code port only from the edge at which the first core reset has reached the outputs, RESET_EDGES
  // edges after core_rst_n falls, because a gate-level run starts every register at an arbitrary value.
  assign port_judged = reset_acted || (reset_edges + int'(!core_rst_n) >= RESET_EDGES);
  assign transfer = phy_code_valid && phy_code_ready && port_judged;
  assign sweep_transfer = transfer && !phy_code_mission;
  assign point_now = sweep_transfer ? {phy_code_vref, phy_code_timing} : {sweep_vref, sweep_timing};

  // Drop ready in the first cycle of a held pad's mission code, which a registered ready would let through at once.
  assign holding = phy_code_valid && phy_code_mission && phy_code_pad < PADS && held_pads[phy_code_pad] &&
                   held_count < hold_cycles;
  assign phy_code_ready = ready_registered && !holding;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_registered <= ready_pattern[(cycle + 1) % 32];
    held_count <= (phy_code_valid && phy_code_mission && !phy_code_ready) ? held_count + 1 : 0;
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
    reset_acted <= port_judged;

    if (loop_latency == 0) begin
      $error("phy_model: loop latency must be at least 1");
    end

    // offers are never withdrawn outside reset
    if (core_rst_n && previous_rst_n && previous_valid && !previous_ready) begin
      if (!phy_code_valid) begin
        $error("phy_model: code offer withdrawn at cycle %0d", cycle);
      end else if (phy_code_mission != previous_mission || {phy_code_pad, phy_code_timing, phy_code_vref} != previous_code) begin
        $error("phy_model: code changed while offered at cycle %0d", cycle);
      end
    end
    previous_valid <= phy_code_valid;
    previous_ready <= phy_code_ready;
    previous_mission <= phy_code_mission;
    previous_code <= {phy_code_pad, phy_code_timing, phy_code_vref};
    previous_rst_n <= core_rst_n;

    // store transferred codes
    if (transfer && phy_code_mission) begin
      if (phy_code_pad >= PADS) begin
        $error("phy_model: mission code for pad %0d", phy_code_pad);
      end else begin
        mission_timing[phy_code_pad] <= phy_code_timing;
        mission_vref[phy_code_pad] <= phy_code_vref;
      end
    end
    if (sweep_transfer) begin
      if (phy_code_pad != ALL_PADS) begin
        $error("phy_model: sweep code with pad field %0d", phy_code_pad);
      end
      sweep_timing <= phy_code_timing;
      sweep_vref <= phy_code_vref;
      sweep_known <= 1'b1;
      acceptance_cycle <= cycle;
    end

    // loop-back delay line
    data_line[line_index] <= phy_wdata;
    valid_line[line_index] <= phy_wvalid && phy_own;
    point_line[line_index] <= point_now;
    known_line[line_index] <= sweep_known || sweep_transfer;
    line_index <= line_index + 1;
  end

  // read data
  logic [5:0] read_index;
  longint     offset;
  int         slot_start;

  assign read_index = line_index - loop_latency;

  always_comb begin
    phy_rvalid = valid_line[read_index];
    offset = longint'(cycle) - longint'(acceptance_cycle);
    for (int p = 0; p < PADS; p++) begin
      logic [7:0] pad_data;
      pad_data = data_line[read_index][8*p+:8];
      if (!valid_line[read_index]) begin
        pad_data = 8'h5A ^ cycle[7:0];
      end
      slot_start = (p % PADS_PER_SLICE) * int'(dwell);
      case (fault[p])
        FAULT_STUCK_ZERO: pad_data = 8'h00;
        FAULT_STUCK_ONE: pad_data = 8'hFF;
        FAULT_LATE_ERRORS: begin
          if (sweep_known && offset >= slot_start && offset <= slot_start + int'(dwell) - 11) begin
            pad_data[0] = ~pad_data[0];
          end
        end
        default: begin
          if (valid_line[read_index] && known_line[read_index] && !eye[p][point_line[read_index]]) begin
            pad_data = pad_data ^ corruption;
          end
        end
      endcase
      phy_rdata[8*p+:8] = pad_data;
    end
  end

  // check write data against the PRBS15 recurrence
  function automatic logic [7:0] predict(input logic [14:0] history);
    logic [7:0] bits;
    for (int j = 0; j < 8; j++) begin
      bits[j] = history[13-j] ^ history[14-j];
    end
    return bits;
  endfunction

  function automatic logic [14:0] shift_in(input logic [14:0] history, input logic [7:0] word);
    logic [14:0] next;
    next[14:8] = history[6:0];
    for (int j = 0; j < 8; j++) begin
      next[7-j] = word[j];
    end
    return next;
  endfunction

  // The seed is the generator state with bit 14 the oldest bit, so the first bit after reset is seed[14] ^ seed[13].
  function automatic logic [14:0] seed(input int pad);
    return 15'((pad * 1103) % 32767 + 1);
  endfunction

  // The history holds the plain sequence, so a pad can be followed across slices of either pattern.
  always @(posedge clk) begin
    for (int p = 0; p < PADS; p++) begin
      logic [7:0] word;
      logic [7:0] expected;
      int mode;
      word = phy_wdata[8*p+:8];
      if (!core_rst_n) begin
        write_history[p] = seed(p);
        write_mode[p] = -1;
      end else if (!phy_wvalid) begin
        write_mode[p] = -1;
      end else begin
        expected = predict(write_history[p]);
        mode = -1;
        if (word == expected) begin
          mode = 0;
        end else if (word == ~expected) begin
          mode = 1;
        end
        if (mode < 0) begin
          $error("phy_model: pad %0d write data %02h breaks the PRBS15 sequence from its seed at cycle %0d", p, word, cycle);
          mode = 0;
        end
        if (write_mode[p] >= 0 && mode != write_mode[p]) begin
          $error("phy_model: pad %0d write pattern changed within a slice at cycle %0d", p, cycle);
        end else if (write_mode[p] < 0 && check_complement && mode != int'(expected_complement[p])) begin
          $error("phy_model: pad %0d write data complemented %0d, expected %0d at cycle %0d", p, mode, expected_complement[p], cycle);
        end
        write_mode[p] = mode;
        write_history[p] = shift_in(write_history[p], word ^ {8{mode[0]}});
        words_checked = words_checked + 1;
      end
    end
  end

endmodule
