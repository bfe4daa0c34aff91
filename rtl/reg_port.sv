// Register port and its crossings

module reg_port (
  input  logic             clk_reg,
  input  logic             reg_rst_n,
  input  logic             reg_side_core_rst_n,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             core_side_reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0][31:0] pend_weight,
  output logic             pend_qam,
  output logic [14:0]      pend_mask,
  output logic [17:0]      pend_scramble,
  output logic             pend_new,
  output logic             pend_copied,
  input  logic             pend_take,
  input  logic             solver_busy,
  input  logic             ev_late,
  input  logic             ev_overrun,
  input  logic             ev_marker,
  input  logic             ev_est_error,
  input  logic             ev_fault
);

  localparam logic [31:0] ID_VALUE = 32'h42455101;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_MODULATION = 8'h04;
  localparam logic [7:0] ADDR_CODE_MASK  = 8'h05;
  localparam logic [7:0] ADDR_SCRAMBLE   = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT     = 8'h08;

  // register clock side

  // request pins
  logic        pin_req;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    pin_we    <= reg_we;
    pin_addr  <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // crossings into the register clock
  logic commit_toggle;
  logic commit_ack_toggle;
  logic commit_ack_at_reg;
  logic snapshot_toggle;
  logic snapshot_at_reg;
  logic core_in_reset;

  sync_2ff #(.WIDTH(1)) u_commit_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (commit_ack_toggle),
    .q     (commit_ack_at_reg)
  );

  sync_2ff #(.WIDTH(1)) u_snapshot_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (snapshot_toggle),
    .q     (snapshot_at_reg)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (~reg_side_core_rst_n),
    .q     (core_in_reset)
  );

  // request decode
  // A core reset drops any commit in flight and the acknowledge follows the request once the core is
  // back, so the toggles count as settled while the core is in reset.
  logic commit_busy;
  logic core_down;
  logic acked_before;
  logic is_weight;
  logic is_settings;
  logic is_commit;
  logic held;
  logic serve;
  logic write;
  logic [1:0] reg_guard;

  assign commit_busy = (commit_toggle != commit_ack_at_reg) & ~core_in_reset;
  assign is_weight   = (pin_addr[7:2] == ADDR_WEIGHT[7:2]);
  assign is_settings = (pin_addr == ADDR_MODULATION) | (pin_addr == ADDR_CODE_MASK) |
                       (pin_addr == ADDR_SCRAMBLE) | is_weight;
  assign is_commit   = (pin_addr == ADDR_CONTROL) & pin_wdata[0];

  // Hold a commit while the core is in reset, and for the guard cycles after a register reset in
  // which the core reset synchronizer has not yet filled.
  assign core_down = core_in_reset | (reg_guard != 2'd0);
  assign held      = pin_we & ((commit_busy & (is_settings | is_commit)) | (core_down & is_commit));

  // The pins still show the request that was just acknowledged for two cycles, so skip them.
  assign serve = pin_req & ~reg_ack & ~acked_before & ~held;
  assign write = serve & pin_we;

  // settings registers and the committed set
  // The core copies the committed set, which only a commit loads and no reset clears. A register reset
  // during the copy then cannot hand the core reset values or a mixture of old and new ones.
  logic [3:0][31:0] registers_weight;
  logic             registers_qam;
  logic [14:0]      registers_mask;
  logic [17:0]      registers_scramble;
  logic [3:0][31:0] committed_weight;
  logic             committed_qam;
  logic [14:0]      committed_mask;
  logic [17:0]      committed_scramble;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      registers_weight   <= '0;
      registers_qam      <= 1'b0;
      registers_mask     <= 15'd0;
      registers_scramble <= 18'd0;
      commit_toggle      <= 1'b0;
    end else if (write) begin
      if (pin_addr == ADDR_MODULATION) begin
        registers_qam <= pin_wdata[0];
      end
      if (pin_addr == ADDR_CODE_MASK) begin
        registers_mask <= pin_wdata[14:0];
      end
      if (pin_addr == ADDR_SCRAMBLE) begin
        registers_scramble <= pin_wdata[17:0];
      end
      if (is_weight) begin
        registers_weight[pin_addr[1:0]] <= pin_wdata;
      end
      if (is_commit) begin
        commit_toggle <= ~commit_toggle;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write & is_commit) begin
      committed_weight   <= registers_weight;
      committed_qam      <= registers_qam;
      committed_mask     <= registers_mask;
      committed_scramble <= registers_scramble;
    end
  end

  // status snapshot reception
  // After its own reset the register side takes the snapshot toggle as it finds it, dropping one in flight.
  logic       snapshot_ack_toggle;
  logic [4:0] snapshot_events;
  logic       snapshot_solver_busy;
  logic       snapshot_arrives;
  logic       solver_busy_live;

  assign snapshot_arrives = (reg_guard == 2'd0) & (snapshot_at_reg != snapshot_ack_toggle);

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_guard           <= 2'd3;
      snapshot_ack_toggle <= 1'b0;
      solver_busy_live    <= 1'b0;
    end else begin
      if (reg_guard != 2'd0) begin
        reg_guard <= reg_guard - 2'd1;
      end
      snapshot_ack_toggle <= snapshot_at_reg;
      if (core_in_reset) begin
        solver_busy_live <= 1'b0;
      end else if (snapshot_arrives) begin
        solver_busy_live <= snapshot_solver_busy;
      end
    end
  end

  // sticky status bits
  logic [5:0] status_sticky;
  logic [5:0] status_events;

  assign status_events = {snapshot_arrives ? snapshot_events : 5'd0, core_in_reset};

  // An event wins over a clear in the same cycle.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_sticky <= 6'd0;
    end else if (write & (pin_addr == ADDR_STATUS)) begin
      status_sticky <= (status_sticky & ~pin_wdata[5:0]) | status_events;
    end else begin
      status_sticky <= status_sticky | status_events;
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] weight_value;

  assign weight_value = registers_weight[pin_addr[1:0]];

  always_comb begin
    read_value = 32'd0;
    case (pin_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {31'd0, commit_busy};
      ADDR_STATUS:     read_value = {22'd0, solver_busy_live, commit_busy, 2'd0, status_sticky};
      ADDR_MODULATION: read_value = {31'd0, registers_qam};
      ADDR_CODE_MASK:  read_value = {17'd0, registers_mask};
      ADDR_SCRAMBLE:   read_value = {14'd0, registers_scramble};
      default: begin
        if (is_weight) begin
          read_value = weight_value;
        end
      end
    endcase
  end

  // acknowledge
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack      <= 1'b0;
      acked_before <= 1'b0;
    end else begin
      reg_ack      <= serve;
      acked_before <= reg_ack;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (serve) begin
      reg_rdata <= read_value;
    end
  end

  // core clock side

  // crossings into the core clock
  logic commit_at_core;
  logic snapshot_ack_at_core;

  sync_2ff #(.WIDTH(1)) u_commit_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (commit_toggle),
    .q     (commit_at_core)
  );

  sync_2ff #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (snapshot_ack_toggle),
    .q     (snapshot_ack_at_core)
  );

  // register reset seen from the core
  // Take the register reset through a synchronizer, because the flops that the guard stops are not
  // cleared by it.
  logic reg_in_reset;

  sync_2ff #(.WIDTH(1)) u_reg_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~core_side_reg_rst_n),
    .q     (reg_in_reset)
  );

  // reference window after a reset of either side
  // While the register reset is seen, and for three cycles after either reset ends, the core adopts the
  // synchronized toggles instead of acting on them.
  logic [1:0] core_guard;
  logic       guarded;

  assign guarded = reg_in_reset | (core_guard != 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_guard <= 2'd3;
    end else if (reg_in_reset) begin
      core_guard <= 2'd3;
    end else if (guarded) begin
      core_guard <= core_guard - 2'd1;
    end
  end

  // commit hand-over
  // The copy and the acknowledge follow one cycle after the toggle is seen, so the copy enable comes from a flop.
  // A register reset moves the toggle and the guard through synchronizers of equal depth, so the guard
  // can rise one cycle after a false arrival. Drop a copy while guarded to cover that cycle.
  logic commit_seen;
  logic commit_arrives;
  logic commit_copy;
  logic commit_taken;

  assign commit_arrives = ~guarded & (commit_at_core != commit_seen);
  assign commit_taken   = commit_copy & ~guarded;
  assign pend_copied    = commit_taken;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_seen       <= 1'b0;
      commit_copy       <= 1'b0;
      commit_ack_toggle <= 1'b0;
      pend_new          <= 1'b0;
      pend_weight       <= '0;
      pend_qam          <= 1'b0;
      pend_mask         <= 15'd0;
      pend_scramble     <= 18'd0;
    end else begin
      commit_seen       <= commit_at_core;
      commit_copy       <= commit_arrives;
      commit_ack_toggle <= commit_seen;
      if (commit_taken) begin
        pend_weight   <= committed_weight;
        pend_qam      <= committed_qam;
        pend_mask     <= committed_mask;
        pend_scramble <= committed_scramble;
      end
      if (commit_taken) begin
        pend_new <= 1'b1;
      end else if (pend_take) begin
        pend_new <= 1'b0;
      end
    end
  end

  // status snapshot
  // A snapshot leaves whenever the last one has been acknowledged, which keeps the live bit fresh.
  logic [4:0] events_now;
  logic [4:0] events_waiting;
  logic [4:0] events_to_send;
  logic       snapshot_free;

  assign events_now     = {ev_fault, ev_est_error, ev_marker, ev_overrun, ev_late};
  assign events_to_send = events_waiting | events_now;
  assign snapshot_free  = ~guarded & (snapshot_toggle == snapshot_ack_at_core);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_toggle <= 1'b0;
      events_waiting  <= 5'd0;
    end else begin
      if (guarded) begin
        snapshot_toggle <= snapshot_ack_at_core;
      end else if (snapshot_free) begin
        snapshot_toggle <= ~snapshot_toggle;
      end
      if (snapshot_free) begin
        events_waiting <= 5'd0;
      end else begin
        events_waiting <= events_to_send;
      end
    end
  end

  // snapshot data
  // Leave the data without a reset, so that a core reset cannot change it while the register side
  // takes it. The toggle's reset can then deliver the last snapshot once more, which only sets again
  // the status bits that it set before.
  always_ff @(posedge clk_core) begin
    if (snapshot_free) begin
      snapshot_events      <= events_to_send;
      snapshot_solver_busy <= solver_busy;
    end
  end

endmodule
