// Channel partition

module bmm_chan
  import bmm_pkg::*;
(
  // core and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_mode,
  output logic                   mbist_done,
  output logic                   mbist_fail,

  // PHY
  output logic                   phy_own,
  output logic [DATA_BITS-1:0]   phy_wdata,
  output logic                   phy_wvalid,
  input  logic [DATA_BITS-1:0]   phy_rdata,
  input  logic                   phy_rvalid,
  output logic                   phy_code_valid,
  input  logic                   phy_code_ready,
  output logic                   phy_code_mission,
  output logic [6:0]             phy_code_pad,
  output logic [5:0]             phy_code_timing,
  output logic [2:0]             phy_code_vref,

  // scheduler and edge records
  input  logic                   sch_start,
  input  logic [15:0]            sch_window,
  input  logic                   sch_release,
  output logic                   sch_owned,
  output logic                   sch_done,
  output logic                   sch_want,
  output logic [15:0]            sch_point_cycles,
  output logic                   edge_valid,
  input  logic                   edge_ready,
  output logic [31:0]            edge_data,

  // ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

  localparam int SELECT_BITS = (PADS_PER_SLICE > 2) ? 2 : 1;

  // partition register defaults, register r at bits [8r+7:8r]
  localparam logic [63:0] REGISTER_DEFAULTS = 64'h01FF_0000_1001_0000;

  // register copies
  logic                   reg_write;
  logic [7:0]             reg_address;
  logic [7:0]             reg_data;
  logic                   replay_done;
  logic [7:0]             status;
  logic                   sweep_enable;
  logic                   pattern_setting;
  logic                   aggressor_setting;
  logic                   edge_setting;
  logic                   train_setting;
  logic [15:0]            dwell_setting;
  logic [7:0]             settle_setting;
  logic [POINT_BITS-1:0]  first_setting;
  logic [POINT_BITS-1:0]  last_setting;

  // slice control
  logic                   owned;
  logic                   mbist_active;
  logic                   generator_enable;
  logic                   checker_enable;
  logic [17:0]            point_cycles;
  logic                   offer_request;
  logic                   offer_finish;
  logic                   offer_grant;
  logic [5:0]             offer_timing;
  logic [2:0]             offer_vref;
  logic                   sweep_active;
  logic                   map_valid;
  logic                   edges_valid;

  // code port
  logic                   sweep_pending;
  logic                   sweep_accepted;
  logic                   mission_valid;
  logic                   mission_ready;
  logic [6:0]             mission_pad;
  logic [5:0]             mission_timing;
  logic [2:0]             mission_vref;

  // generator and checker banks
  logic                   generator_clk;
  logic                   checker_clk;
  logic                   pattern;
  logic                   aggressor_phase;
  logic [DATA_BITS-1:0]   write_data;
  logic [DATA_BITS-1:0]   read_data;
  logic                   read_valid;
  logic [SELECT_BITS-1:0] check_select;
  logic                   check_take;
  logic                   check_restart;
  logic                   check_capture;
  logic [PADS-1:0]        pad_pass;

  // map
  logic                   sweep_dq_write;
  logic [POINT_BITS-1:0]  sweep_point;
  logic [DQ_PADS-1:0]     sweep_dq_data;
  logic                   sweep_ecc_write;
  logic [6:0]             sweep_ecc_word;
  logic [31:0]            sweep_ecc_data;
  logic                   edge_start;
  logic [POINT_BITS-1:0]  edge_win_first;
  logic [POINT_BITS-1:0]  edge_win_last;
  logic                   edge_train;
  logic                   edge_busy;
  logic                   edge_done;

  // register the core reset at the boundary
  // The reset fans out to every clk register and to the generator clock gate,
  // whose clock pin is early, so it leaves the port through one flop.
  logic                   core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Scan chains are stitched after synthesis, so the outputs are tied low here.
  assign scan_out = '0;

  ring_node #(
    .REGISTERS      (8),
    .DEFAULTS       (REGISTER_DEFAULTS),
    .STATUS_ADDRESS (REG_STATUS)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_data       (reg_data),
    .replay_done    (replay_done),
    .status         (status)
  );

  assign status = {1'b0, mbist_fail, mbist_done, edge_busy, edges_valid, map_valid, sweep_active, owned};

  chan_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_data        (reg_data),
    .sweep_enable    (sweep_enable),
    .pattern         (pattern_setting),
    .aggressor_phase (aggressor_setting),
    .edge_enable     (edge_setting),
    .train_enable    (train_setting),
    .dwell           (dwell_setting),
    .settle          (settle_setting),
    .window_first    (first_setting),
    .window_last     (last_setting)
  );

  chan_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sch_start        (sch_start),
    .sch_window       (sch_window),
    .sch_release      (sch_release),
    .mbist_mode       (mbist_mode),
    .replay_done      (replay_done),
    .sweep_want       (sch_want),
    .point_cycles     (point_cycles),
    .offer_request    (offer_request),
    .offer_finish     (offer_finish),
    .offer_grant      (offer_grant),
    .owned            (owned),
    .generator_enable (generator_enable),
    .checker_enable   (checker_enable),
    .sch_done         (sch_done),
    .sch_point_cycles (sch_point_cycles),
    .mbist_active     (mbist_active)
  );

  // The ownership register drives both ports with no further stage, which
  // keeps the refresh release path within its cycle count.
  assign phy_own = owned;
  assign sch_owned = owned;

  sweep_seq u_sweep (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sweep_enable      (sweep_enable),
    .pattern_setting   (pattern_setting),
    .aggressor_setting (aggressor_setting),
    .edge_setting      (edge_setting),
    .train_setting     (train_setting),
    .dwell_setting     (dwell_setting),
    .settle_setting    (settle_setting),
    .first_setting     (first_setting),
    .last_setting      (last_setting),
    .replay_done       (replay_done),
    .mbist_active      (mbist_active),
    .owned             (owned),
    .sweep_want        (sch_want),
    .point_cycles      (point_cycles),
    .offer_request     (offer_request),
    .offer_finish      (offer_finish),
    .offer_timing      (offer_timing),
    .offer_vref        (offer_vref),
    .code_busy         (phy_code_valid),
    .sweep_pending     (sweep_pending),
    .sweep_accepted    (sweep_accepted),
    .read_valid        (read_valid),
    .pad_pass          (pad_pass),
    .pattern           (pattern),
    .aggressor_phase   (aggressor_phase),
    .check_select      (check_select),
    .check_take        (check_take),
    .check_restart     (check_restart),
    .check_capture     (check_capture),
    .sweep_dq_write    (sweep_dq_write),
    .sweep_point       (sweep_point),
    .sweep_dq_data     (sweep_dq_data),
    .sweep_ecc_write   (sweep_ecc_write),
    .sweep_ecc_word    (sweep_ecc_word),
    .sweep_ecc_data    (sweep_ecc_data),
    .edge_start        (edge_start),
    .edge_win_first    (edge_win_first),
    .edge_win_last     (edge_win_last),
    .edge_train        (edge_train),
    .edge_busy         (edge_busy),
    .edge_done         (edge_done),
    .sweeping          (sweep_active),
    .map_valid         (map_valid),
    .edges_valid       (edges_valid)
  );

  code_port u_code_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sweep_active     (sweep_active),
    .mbist_active     (mbist_active),
    .sweep_offer      (offer_grant),
    .sweep_timing     (offer_timing),
    .sweep_vref       (offer_vref),
    .mission_valid    (mission_valid),
    .mission_ready    (mission_ready),
    .mission_pad      (mission_pad),
    .mission_timing   (mission_timing),
    .mission_vref     (mission_vref),
    .phy_code_valid   (phy_code_valid),
    .phy_code_ready   (phy_code_ready),
    .phy_code_mission (phy_code_mission),
    .phy_code_pad     (phy_code_pad),
    .phy_code_timing  (phy_code_timing),
    .phy_code_vref    (phy_code_vref),
    .sweep_pending    (sweep_pending),
    .sweep_accepted   (sweep_accepted)
  );

  // stop both banks while the channel is idle
  clock_gate u_generator_gate (
    .clk       (clk),
    .enable    (generator_enable),
    .test_mode (test_mode),
    .gated_clk (generator_clk)
  );

  clock_gate u_checker_gate (
    .clk       (clk),
    .enable    (checker_enable),
    .test_mode (test_mode),
    .gated_clk (checker_clk)
  );

  phy_port u_phy_port (
    .clk           (clk),
    .generator_clk (generator_clk),
    .checker_clk   (checker_clk),
    .rst_n         (core_rst_n),
    .owned         (owned),
    .write_data    (write_data),
    .phy_wdata     (phy_wdata),
    .phy_wvalid    (phy_wvalid),
    .phy_rdata     (phy_rdata),
    .phy_rvalid    (phy_rvalid),
    .read_data     (read_data),
    .read_valid    (read_valid)
  );

  for (genvar p = 0; p < PADS; p++) begin : generators
    prbs_gen #(
      .PAD (p)
    ) u_generator (
      .clk             (generator_clk),
      .rst_n           (core_rst_n),
      .pattern         (pattern),
      .aggressor_phase (aggressor_phase),
      .data            (write_data[8*p+:8])
    );
  end

  for (genvar s = 0; s < CHECKER_SLICES; s++) begin : checkers
    checker_slice #(
      .SLICE (s)
    ) u_checker (
      .clk             (checker_clk),
      .pad_data        (read_data[8*PADS_PER_SLICE*s+:8*PADS_PER_SLICE]),
      .select          (check_select),
      .pattern         (pattern),
      .aggressor_phase (aggressor_phase),
      .take            (check_take),
      .restart         (check_restart),
      .capture         (check_capture),
      .result          (pad_pass[PADS_PER_SLICE*s+:PADS_PER_SLICE])
    );
  end

  map_unit u_map (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .sweep_dq_write  (sweep_dq_write),
    .sweep_point     (sweep_point),
    .sweep_dq_data   (sweep_dq_data),
    .sweep_ecc_write (sweep_ecc_write),
    .sweep_ecc_word  (sweep_ecc_word),
    .sweep_ecc_data  (sweep_ecc_data),
    .edge_start      (edge_start),
    .edge_win_first  (edge_win_first),
    .edge_win_last   (edge_win_last),
    .edge_train      (edge_train),
    .edge_busy       (edge_busy),
    .edge_done       (edge_done),
    .mission_valid   (mission_valid),
    .mission_ready   (mission_ready),
    .mission_pad     (mission_pad),
    .mission_timing  (mission_timing),
    .mission_vref    (mission_vref),
    .edge_valid      (edge_valid),
    .edge_ready      (edge_ready),
    .edge_data       (edge_data)
  );

endmodule
