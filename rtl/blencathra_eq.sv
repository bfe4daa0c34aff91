// Blencathra-EQ top level

module blencathra_eq #(
  parameter int LANES = 5
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_reg_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_slot,
  input  logic        smp_frame,

  input  logic        est_valid,
  input  logic [31:0] est_data,
  input  logic        est_last,
  output logic        est_ready,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        sym_stream,
  output logic [3:0]  sym_code,
  output logic        sym_last,
  input  logic        sym_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  logic core_rst_n;
  logic smp_side_rst_n;
  logic core_side_smp_rst_n;
  logic reg_rst_n;
  logic reg_side_core_rst_n;
  logic core_side_reg_rst_n;
  logic clk_eq;
  logic clk_out;
  logic clk_rgn;
  logic clk_slv;
  logic eq_clock_request;
  logic out_clock_request;
  logic rgn_clock_request;
  logic slv_clock_request;

  clk_ctrl u_clk_ctrl (
    .clk_core            (clk_core),
    .clk_smp             (clk_smp),
    .clk_reg             (clk_reg),
    .rst_core_n          (rst_core_n),
    .rst_smp_n           (rst_smp_n),
    .rst_reg_n           (rst_reg_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .core_rst_n          (core_rst_n),
    .smp_side_rst_n      (smp_side_rst_n),
    .core_side_smp_rst_n (core_side_smp_rst_n),
    .reg_rst_n           (reg_rst_n),
    .reg_side_core_rst_n (reg_side_core_rst_n),
    .core_side_reg_rst_n (core_side_reg_rst_n),
    .eq_clock_request    (eq_clock_request),
    .out_clock_request   (out_clock_request),
    .rgn_clock_request   (rgn_clock_request),
    .slv_clock_request   (slv_clock_request),
    .clk_eq              (clk_eq),
    .clk_out             (clk_out),
    .clk_rgn             (clk_rgn),
    .clk_slv             (clk_slv)
  );

  // chip buffers
  logic [3:0]       cb_csb0;
  logic [3:0]       cb_web0;
  logic [3:0][8:0]  cb_addr0;
  logic [3:0][31:0] cb_din0;
  logic [3:0][31:0] cb_dout0;
  logic [3:0]       cb_csb1;
  logic [3:0][8:0]  cb_addr1;
  logic [3:0][31:0] cb_dout1;

  sram_512x32 u_cb0 (
    .clk0 (clk_core), .csb0 (cb_csb0[0]), .web0 (cb_web0[0]), .addr0 (cb_addr0[0]), .din0 (cb_din0[0]), .dout0 (cb_dout0[0]),
    .clk1 (clk_eq),   .csb1 (cb_csb1[0]), .addr1 (cb_addr1[0]), .dout1 (cb_dout1[0])
  );

  sram_512x32 u_cb1 (
    .clk0 (clk_core), .csb0 (cb_csb0[1]), .web0 (cb_web0[1]), .addr0 (cb_addr0[1]), .din0 (cb_din0[1]), .dout0 (cb_dout0[1]),
    .clk1 (clk_eq),   .csb1 (cb_csb1[1]), .addr1 (cb_addr1[1]), .dout1 (cb_dout1[1])
  );

  sram_512x32 u_cb2 (
    .clk0 (clk_core), .csb0 (cb_csb0[2]), .web0 (cb_web0[2]), .addr0 (cb_addr0[2]), .din0 (cb_din0[2]), .dout0 (cb_dout0[2]),
    .clk1 (clk_eq),   .csb1 (cb_csb1[2]), .addr1 (cb_addr1[2]), .dout1 (cb_dout1[2])
  );

  sram_512x32 u_cb3 (
    .clk0 (clk_core), .csb0 (cb_csb0[3]), .web0 (cb_web0[3]), .addr0 (cb_addr0[3]), .din0 (cb_din0[3]), .dout0 (cb_dout0[3]),
    .clk1 (clk_eq),   .csb1 (cb_csb1[3]), .addr1 (cb_addr1[3]), .dout1 (cb_dout1[3])
  );

  // residual buffers
  logic [1:0]       rb_csb0;
  logic [1:0]       rb_web0;
  logic [1:0][8:0]  rb_addr0;
  logic [1:0][31:0] rb_din0;
  logic [1:0][31:0] rb_dout0;
  logic [1:0]       rb_csb1;
  logic [1:0][8:0]  rb_addr1;
  logic [1:0][31:0] rb_dout1;

  sram_512x32 u_rb0 (
    .clk0 (clk_rgn), .csb0 (rb_csb0[0]), .web0 (rb_web0[0]), .addr0 (rb_addr0[0]), .din0 (rb_din0[0]), .dout0 (rb_dout0[0]),
    .clk1 (clk_eq),  .csb1 (rb_csb1[0]), .addr1 (rb_addr1[0]), .dout1 (rb_dout1[0])
  );

  sram_512x32 u_rb1 (
    .clk0 (clk_rgn), .csb0 (rb_csb0[1]), .web0 (rb_web0[1]), .addr0 (rb_addr0[1]), .din0 (rb_din0[1]), .dout0 (rb_dout0[1]),
    .clk1 (clk_eq),  .csb1 (rb_csb1[1]), .addr1 (rb_addr1[1]), .dout1 (rb_dout1[1])
  );

  // solver workspaces
  logic [1:0]       ws_csb0;
  logic [1:0]       ws_web0;
  logic [1:0][8:0]  ws_addr0;
  logic [1:0][31:0] ws_din0;
  logic [1:0][31:0] ws_dout0;
  logic [1:0]       ws_csb1;
  logic [1:0][8:0]  ws_addr1;
  logic [1:0][31:0] ws_dout1;

  sram_512x32 u_ws0 (
    .clk0 (clk_slv), .csb0 (ws_csb0[0]), .web0 (ws_web0[0]), .addr0 (ws_addr0[0]), .din0 (ws_din0[0]), .dout0 (ws_dout0[0]),
    .clk1 (clk_slv), .csb1 (ws_csb1[0]), .addr1 (ws_addr1[0]), .dout1 (ws_dout1[0])
  );

  sram_512x32 u_ws1 (
    .clk0 (clk_slv), .csb0 (ws_csb0[1]), .web0 (ws_web0[1]), .addr0 (ws_addr0[1]), .din0 (ws_din0[1]), .dout0 (ws_dout0[1]),
    .clk1 (clk_slv), .csb1 (ws_csb1[1]), .addr1 (ws_addr1[1]), .dout1 (ws_dout1[1])
  );

  // estimates and taps
  logic        tp_csb0;
  logic        tp_web0;
  logic [7:0]  tp_addr0;
  logic [31:0] tp_din0;
  logic [31:0] tp_dout0;
  logic        tp_csb1;
  logic [7:0]  tp_addr1;
  logic [31:0] tp_dout1;

  sram_256x32 u_taps (
    .clk0 (clk_core), .csb0 (tp_csb0), .web0 (tp_web0), .addr0 (tp_addr0), .din0 (tp_din0), .dout0 (tp_dout0),
    .clk1 (clk_eq),   .csb1 (tp_csb1), .addr1 (tp_addr1), .dout1 (tp_dout1)
  );

  // sample input
  logic        arr_valid;
  logic [15:0] arr_seq;
  logic        slot_start;
  logic        slot_frame;
  logic        slot_abort;
  logic        p1_hold_valid;
  logic [15:0] p1_hold_seq;
  logic        rgn_hold_valid;
  logic [15:0] rgn_hold_seq;
  logic        rgn_x_req;
  logic [8:0]  rgn_x_addr;
  logic        rgn_x_gnt;
  logic [3:0][31:0] rgn_x_data;
  logic        ev_overrun;
  logic        ev_marker;

  smp_in u_smp_in (
    .clk_smp             (clk_smp),
    .smp_side_rst_n      (smp_side_rst_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .core_side_smp_rst_n (core_side_smp_rst_n),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data),
    .smp_slot            (smp_slot),
    .smp_frame           (smp_frame),
    .cb_csb0             (cb_csb0),
    .cb_web0             (cb_web0),
    .cb_addr0            (cb_addr0),
    .cb_din0             (cb_din0),
    .cb_dout0            (cb_dout0),
    .rgn_x_req           (rgn_x_req),
    .rgn_x_addr          (rgn_x_addr),
    .rgn_x_gnt           (rgn_x_gnt),
    .rgn_x_data          (rgn_x_data),
    .p1_hold_valid       (p1_hold_valid),
    .p1_hold_seq         (p1_hold_seq),
    .rgn_hold_valid      (rgn_hold_valid),
    .rgn_hold_seq        (rgn_hold_seq),
    .arr_valid           (arr_valid),
    .arr_seq             (arr_seq),
    .slot_start          (slot_start),
    .slot_frame          (slot_frame),
    .slot_abort          (slot_abort),
    .ev_overrun          (ev_overrun),
    .ev_marker           (ev_marker)
  );

  // register port
  logic [3:0][31:0] pend_weight;
  logic        pend_qam;
  logic [14:0] pend_mask;
  logic [17:0] pend_scramble;
  logic        pend_new;
  logic        pend_copied;
  logic        pend_take;
  logic        ev_late;
  logic        ev_marker_gap;
  logic        ev_est_error;
  logic        ev_fault;
  logic        slv_busy;
  logic        slv_working;

  reg_port u_reg_port (
    .clk_reg             (clk_reg),
    .reg_rst_n           (reg_rst_n),
    .reg_side_core_rst_n (reg_side_core_rst_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .core_side_reg_rst_n (core_side_reg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .pend_weight         (pend_weight),
    .pend_qam            (pend_qam),
    .pend_mask           (pend_mask),
    .pend_scramble       (pend_scramble),
    .pend_new            (pend_new),
    .pend_copied         (pend_copied),
    .pend_take           (pend_take),
    .solver_busy         (slv_busy),
    .ev_late             (ev_late),
    .ev_overrun          (ev_overrun),
    .ev_marker           (ev_marker | ev_marker_gap),
    .ev_est_error        (ev_est_error),
    .ev_fault            (ev_fault)
  );

  // estimate input and taps port-0 arbitration
  logic        cutoff;
  logic        cutoff_near;
  logic        est_new;
  logic        est_partial;
  logic        est_whole;
  logic        est_done;
  logic        est_wait;
  logic        est_take;
  logic        est_hold;
  logic [31:0] est_sigma2;
  logic        slv_tp_req;
  logic        slv_tp_we;
  logic [7:0]  slv_tp_addr;
  logic [31:0] slv_tp_wdata;
  logic        slv_tp_gnt;
  logic        rgn_tp_req;
  logic [7:0]  rgn_tp_addr;
  logic        rgn_tp_gnt;

  est_in u_est_in (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_last     (est_last),
    .est_ready    (est_ready),
    .tp_csb0      (tp_csb0),
    .tp_web0      (tp_web0),
    .tp_addr0     (tp_addr0),
    .tp_din0      (tp_din0),
    .slv_tp_req   (slv_tp_req),
    .slv_tp_we    (slv_tp_we),
    .slv_tp_addr  (slv_tp_addr),
    .slv_tp_wdata (slv_tp_wdata),
    .slv_tp_gnt   (slv_tp_gnt),
    .rgn_tp_req   (rgn_tp_req),
    .rgn_tp_addr  (rgn_tp_addr),
    .rgn_tp_gnt   (rgn_tp_gnt),
    .cutoff       (cutoff),
    .est_new      (est_new),
    .est_partial  (est_partial),
    .est_whole    (est_whole),
    .est_done     (est_done),
    .est_take     (est_take),
    .est_hold     (est_hold),
    .est_sigma2   (est_sigma2),
    .ev_est_error (ev_est_error)
  );

  // slot records
  logic [2:0]        newest_tag;
  logic [3:0]        rec_active;
  logic [3:0]        rec_aborted;
  logic [3:0]        rec_bank;
  logic [3:0][14:0]  rec_mask;
  logic [3:0]        rec_qam;
  logic [3:0][15:0]  rec_gain;
  logic [3:0][17:0]  rec_scr_x;
  logic [3:0][17:0]  rec_scr_y;
  logic [3:0][15:0]  rec_start_seq;
  logic              set_ready;
  logic              set_active;
  logic              set_bank;
  logic [14:0]       set_mask;
  logic              set_qam;
  logic [15:0]       set_gain;
  logic [17:0]       set_scramble;
  logic              set_taken;
  logic              solve_busy;
  logic [1:0]        bank_busy;
  logic              cur_bank;
  logic              h1_owed;
  logic              p2_slot_done;
  logic [2:0]        p2_slot_done_tag;
  logic              rgn_h1_copied;
  logic              eq_busy;
  logic              out_busy;
  logic              rgn_busy;
  logic              active_arrived;

  slot_timer u_slot_timer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .arr_seq          (arr_seq),
    .slot_start       (slot_start),
    .slot_frame       (slot_frame),
    .slot_abort       (slot_abort),
    .set_ready        (set_ready),
    .set_active       (set_active),
    .set_bank         (set_bank),
    .set_mask         (set_mask),
    .set_qam          (set_qam),
    .set_gain         (set_gain),
    .set_scramble     (set_scramble),
    .set_taken        (set_taken),
    .solve_busy       (solve_busy),
    .pend_copied      (pend_copied),
    .est_done         (est_done),
    .est_wait         (est_wait),
    .p2_slot_done     (p2_slot_done),
    .p2_slot_done_tag (p2_slot_done_tag),
    .rgn_h1_copied    (rgn_h1_copied),
    .rgn_busy         (rgn_busy),
    .newest_tag       (newest_tag),
    .rec_active       (rec_active),
    .rec_aborted      (rec_aborted),
    .rec_bank         (rec_bank),
    .rec_mask         (rec_mask),
    .rec_qam          (rec_qam),
    .rec_gain         (rec_gain),
    .rec_scr_x        (rec_scr_x),
    .rec_scr_y        (rec_scr_y),
    .rec_start_seq    (rec_start_seq),
    .bank_busy        (bank_busy),
    .cur_bank         (cur_bank),
    .h1_owed          (h1_owed),
    .active_arrived   (active_arrived),
    .cutoff           (cutoff),
    .cutoff_near      (cutoff_near),
    .ev_late          (ev_late),
    .ev_marker        (ev_marker_gap)
  );

  // clock requests
  assign eq_clock_request  = eq_busy | active_arrived;
  assign out_clock_request = out_busy | eq_busy | active_arrived;
  assign rgn_clock_request = rgn_busy | active_arrived;

  // Open the solver's gate at a slot start that takes a finished set, so that the solver sees
  // set_taken and drops set_ready.
  assign slv_clock_request = slv_working | cutoff_near | (slot_start & set_ready);

  // tap solver
  tap_solver u_tap_solver (
    .clk          (clk_slv),
    .rst_n        (core_rst_n),
    .ws_csb0      (ws_csb0),
    .ws_web0      (ws_web0),
    .ws_addr0     (ws_addr0),
    .ws_din0      (ws_din0),
    .ws_dout0     (ws_dout0),
    .ws_csb1      (ws_csb1),
    .ws_addr1     (ws_addr1),
    .ws_dout1     (ws_dout1),
    .tp_req       (slv_tp_req),
    .tp_we        (slv_tp_we),
    .tp_addr      (slv_tp_addr),
    .tp_wdata     (slv_tp_wdata),
    .tp_gnt       (slv_tp_gnt),
    .tp_rdata     (tp_dout0),
    .cutoff       (cutoff),
    .est_new      (est_new),
    .est_partial  (est_partial),
    .est_whole    (est_whole),
    .est_take     (est_take),
    .est_hold     (est_hold),
    .est_sigma2   (est_sigma2),
    .pend_new     (pend_new),
    .pend_take    (pend_take),
    .pend_weight  (pend_weight),
    .pend_qam     (pend_qam),
    .pend_mask    (pend_mask),
    .pend_scramble(pend_scramble),
    .set_ready    (set_ready),
    .set_active   (set_active),
    .set_bank     (set_bank),
    .set_mask     (set_mask),
    .set_qam      (set_qam),
    .set_gain     (set_gain),
    .set_scramble (set_scramble),
    .set_taken    (set_taken),
    .bank_busy    (bank_busy),
    .cur_bank     (cur_bank),
    .h1_owed      (h1_owed),
    .solve_busy   (solve_busy),
    .est_wait     (est_wait),
    .busy         (slv_busy),
    .working      (slv_working),
    .ev_fault     (ev_fault)
  );

  // pass scheduler
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_pass;
  logic [15:0] cmd_seq;
  logic [11:0] cmd_chip;
  logic [3:0]  cmd_count;
  logic        cmd_bank;
  logic [2:0]  cmd_tag;
  logic        cmd_prev_idle;
  logic        cmd_next_idle;
  logic        desp_ready;
  logic [15:0] rgn_seq;
  logic        p2_hold_valid;
  logic [15:0] p2_hold_seq;

  eq_sched #(.LANES(LANES)) u_eq_sched (
    .clk              (clk_eq),
    .rst_n            (core_rst_n),
    .arr_valid        (arr_valid),
    .arr_seq          (arr_seq),
    .rgn_seq          (rgn_seq),
    .newest_tag       (newest_tag),
    .rec_active       (rec_active),
    .rec_aborted      (rec_aborted),
    .rec_bank         (rec_bank),
    .rec_start_seq    (rec_start_seq),
    .desp_ready       (desp_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_pass         (cmd_pass),
    .cmd_seq          (cmd_seq),
    .cmd_chip         (cmd_chip),
    .cmd_count        (cmd_count),
    .cmd_bank         (cmd_bank),
    .cmd_tag          (cmd_tag),
    .cmd_prev_idle    (cmd_prev_idle),
    .cmd_next_idle    (cmd_next_idle),
    .p1_hold_valid    (p1_hold_valid),
    .p1_hold_seq      (p1_hold_seq),
    .p2_hold_valid    (p2_hold_valid),
    .p2_hold_seq      (p2_hold_seq),
    .p2_slot_done     (p2_slot_done),
    .p2_slot_done_tag (p2_slot_done_tag),
    .busy             (eq_busy)
  );

  // window generator and lanes
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [49:0]            lane_tap;
  logic [LANES-1:0][31:0] lane_x;
  logic [LANES-1:0]       lane_y_valid;
  logic [LANES-1:0][31:0] lane_y;
  logic                   bat_valid;
  logic                   bat_pass;
  logic [15:0]            bat_seq;
  logic [11:0]            bat_chip;
  logic [3:0]             bat_count;
  logic [2:0]             bat_tag;

  win_gen #(.LANES(LANES)) u_win_gen (
    .clk           (clk_eq),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_pass      (cmd_pass),
    .cmd_seq       (cmd_seq),
    .cmd_chip      (cmd_chip),
    .cmd_count     (cmd_count),
    .cmd_bank      (cmd_bank),
    .cmd_tag       (cmd_tag),
    .cmd_prev_idle (cmd_prev_idle),
    .cmd_next_idle (cmd_next_idle),
    .cb_csb1       (cb_csb1),
    .cb_addr1      (cb_addr1),
    .cb_dout1      (cb_dout1),
    .rb_csb1       (rb_csb1),
    .rb_addr1      (rb_addr1),
    .rb_dout1      (rb_dout1),
    .tp_csb1       (tp_csb1),
    .tp_addr1      (tp_addr1),
    .tp_dout1      (tp_dout1),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .lane_tap      (lane_tap),
    .lane_x        (lane_x),
    .bat_valid     (bat_valid),
    .bat_pass      (bat_pass),
    .bat_seq       (bat_seq),
    .bat_chip      (bat_chip),
    .bat_count     (bat_count),
    .bat_tag       (bat_tag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eq_lane u_lane (
      .clk      (clk_eq),
      .rst_n    (core_rst_n),
      .in_valid (lane_valid),
      .in_first (lane_first),
      .in_last  (lane_last),
      .tap      (lane_tap),
      .x        (lane_x[lane]),
      .y_valid  (lane_y_valid[lane]),
      .y        (lane_y[lane])
    );
  end

  // despreader
  logic        w_valid;
  logic        w_ready;
  logic        w_stream;
  logic [3:0]  w_code;
  logic        w_last;
  logic [31:0] w_data;
  logic        s1_valid;
  logic        s1_ready;
  logic [3:0]  s1_code;
  logic        s1_last;
  logic [31:0] s1_data;
  logic [2:0]  s1_tag;
  logic [7:0]  s1_symbol;
  logic        desp_busy;
  logic        sym_out_busy;

  despreader #(.LANES(LANES)) u_despreader (
    .clk         (clk_out),
    .rst_n       (core_rst_n),
    .y_valid     (lane_y_valid[0]),
    .y           (lane_y),
    .bat_valid   (bat_valid),
    .bat_pass    (bat_pass),
    .bat_seq     (bat_seq),
    .bat_chip    (bat_chip),
    .bat_count   (bat_count),
    .bat_tag     (bat_tag),
    .desp_ready  (desp_ready),
    .newest_tag  (newest_tag),
    .rec_aborted (rec_aborted),
    .rec_mask    (rec_mask),
    .rec_scr_x   (rec_scr_x),
    .rec_scr_y   (rec_scr_y),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_stream    (w_stream),
    .w_code      (w_code),
    .w_last      (w_last),
    .w_data      (w_data),
    .s1_valid    (s1_valid),
    .s1_ready    (s1_ready),
    .s1_code     (s1_code),
    .s1_last     (s1_last),
    .s1_data     (s1_data),
    .s1_tag      (s1_tag),
    .s1_symbol   (s1_symbol),
    .busy        (desp_busy)
  );

  // symbol output
  sym_out u_sym_out (
    .clk        (clk_out),
    .rst_n      (core_rst_n),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_stream   (w_stream),
    .w_code     (w_code),
    .w_last     (w_last),
    .w_data     (w_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_stream (sym_stream),
    .sym_code   (sym_code),
    .sym_last   (sym_last),
    .sym_ready  (sym_ready),
    .busy       (sym_out_busy)
  );

  assign out_busy = desp_busy | sym_out_busy;

  // regenerator
  regenerator u_regenerator (
    .clk            (clk_rgn),
    .rst_n          (core_rst_n),
    .s1_valid       (s1_valid),
    .s1_ready       (s1_ready),
    .s1_code        (s1_code),
    .s1_last        (s1_last),
    .s1_data        (s1_data),
    .s1_tag         (s1_tag),
    .s1_symbol      (s1_symbol),
    .newest_tag     (newest_tag),
    .rec_active     (rec_active),
    .rec_aborted    (rec_aborted),
    .rec_bank       (rec_bank),
    .rec_mask       (rec_mask),
    .rec_qam        (rec_qam),
    .rec_gain       (rec_gain),
    .rec_scr_x      (rec_scr_x),
    .rec_scr_y      (rec_scr_y),
    .rec_start_seq  (rec_start_seq),
    .tp_req         (rgn_tp_req),
    .tp_addr        (rgn_tp_addr),
    .tp_gnt         (rgn_tp_gnt),
    .tp_rdata       (tp_dout0),
    .x_req          (rgn_x_req),
    .x_addr         (rgn_x_addr),
    .x_gnt          (rgn_x_gnt),
    .x_data         (rgn_x_data),
    .rb_csb0        (rb_csb0),
    .rb_web0        (rb_web0),
    .rb_addr0       (rb_addr0),
    .rb_din0        (rb_din0),
    .p2_hold_valid  (p2_hold_valid),
    .p2_hold_seq    (p2_hold_seq),
    .rgn_seq        (rgn_seq),
    .hold_valid     (rgn_hold_valid),
    .hold_seq       (rgn_hold_seq),
    .h1_copied      (rgn_h1_copied),
    .busy           (rgn_busy)
  );

endmodule
