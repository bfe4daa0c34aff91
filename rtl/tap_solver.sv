// Tap solver

module tap_solver (
  input  logic             clk,
  input  logic             rst_n,
  output logic [1:0]       ws_csb0,
  output logic [1:0]       ws_web0,
  output logic [1:0][8:0]  ws_addr0,
  output logic [1:0][31:0] ws_din0,
  input  logic [1:0][31:0] ws_dout0,
  output logic [1:0]       ws_csb1,
  output logic [1:0][8:0]  ws_addr1,
  input  logic [1:0][31:0] ws_dout1,
  output logic             tp_req,
  output logic             tp_we,
  output logic [7:0]       tp_addr,
  output logic [31:0]      tp_wdata,
  input  logic             tp_gnt,
  input  logic [31:0]      tp_rdata,
  input  logic             cutoff,
  input  logic             est_new,
  input  logic             est_partial,
  input  logic             est_whole,
  output logic             est_take,
  output logic             est_hold,
  input  logic [31:0]      est_sigma2,
  input  logic             pend_new,
  output logic             pend_take,
  input  logic [3:0][31:0] pend_weight,
  input  logic             pend_qam,
  input  logic [14:0]      pend_mask,
  input  logic [17:0]      pend_scramble,
  output logic             set_ready,
  output logic             set_active,
  output logic             set_bank,
  output logic [14:0]      set_mask,
  output logic             set_qam,
  output logic [15:0]      set_gain,
  output logic [17:0]      set_scramble,
  input  logic             set_taken,
  input  logic [1:0]       bank_busy,
  input  logic             cur_bank,
  input  logic             h1_owed,
  output logic             solve_busy,
  output logic             est_wait,
  output logic             busy,
  output logic             working,
  output logic             ev_fault
);

  // Workspace layout. Row r of the triangle (L below the diagonal, the reciprocal on it) is in
  // workspace r mod 2. The covariance table of row blocks 0 to 2 sits in the area of rows 30 to
  // 36, which is written only after those blocks are done. Block 3 keeps its entries with a
  // positive lag in the area of row 39, which only rows 30 to 38 read.
  localparam logic [8:0] TABLE_LOW = 9'd225;
  localparam logic [8:0] TABLE_LAST_ROW = 9'd380;
  localparam logic [8:0] TAPS_TWO = 9'd400;
  localparam logic [8:0] CHANNEL_TWO = 9'd440;
  localparam logic [8:0] CHANNEL_ONE = 9'd420;
  localparam logic [8:0] VECTOR = 9'd472;

  localparam logic [7:0] H1_BASE = 8'h40;
  localparam logic [7:0] BANK0_BASE = 8'h60;
  localparam logic [7:0] BANK1_BASE = 8'hB0;

  typedef enum logic [3:0] {
    IDLE,
    SET_WAIT,
    LOAD,
    PRECODE,
    DIAGONAL,
    COVARIANCE,
    FACTOR,
    FORWARD,
    DIVIDE,
    BACK,
    TAPS,
    GAIN,
    DRAIN,
    WAIT,
    WRITE
  } phase_t;

  typedef enum logic [1:0] {
    T_ONE,
    T_WEIGHT,
    T_MEMORY,
    T_RECIPROCAL
  } t_source_t;

  typedef enum logic [1:0] {
    V_ZERO,
    V_PACKED,
    V_WIDE
  } v_source_t;

  typedef enum logic [2:0] {
    R_NONE,
    R_PACKED,
    R_WIDE,
    R_PIVOT,
    R_MAX,
    R_GAIN
  } result_t;

  typedef enum logic [2:0] {
    S_14,
    S_12,
    S_6,
    S_E,
    S_L,
    S_V
  } scale_t;

  typedef enum logic [1:0] {
    K_U,
    K_L,
    K_D
  } kind_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    t_source_t  t_source;
    logic       t_memory;
    logic       t_conj;
    logic [1:0] weight;
    v_source_t  v_source;
    logic       v_memory;
    logic [1:0] acc_shift;
    logic       sub_re;
    logic       sub_im;
    logic       sigma;
    result_t    result;
    scale_t     scale;
    logic [1:0] write_mask;
    logic [8:0] write_addr;
    logic       max_first;
    logic       max_last;
  } op_t;

  // first address of a triangle row
  function automatic logic [8:0] row_base(input logic [5:0] row);
    logic [4:0] half;
    half = row[5:1];
    return 9'(half * half) + (row[0] ? {4'd0, half} : 9'd0);
  endfunction

  // place of a covariance table entry as {workspace, address}
  function automatic logic [9:0] table_place(input logic [1:0] q, input logic [1:0] qp,
                                             input logic signed [4:0] lag);
    logic [8:0] start;
    logic [8:0] offset;
    case (q)
      2'd0: start = 9'd0;
      2'd1: start = 9'd8;
      default: start = 9'd31;
    endcase
    if (q != 2'd3) begin
      offset = start + 9'(qp) * 9'd15 + 9'(lag + 5'sd7);
      return {1'b0, TABLE_LOW + offset};
    end else if (lag <= 5'sd0) begin
      offset = {4'd0, qp, 3'd0} + 9'(lag + 5'sd7);
      return {1'b1, VECTOR + offset};
    end else begin
      offset = 9'(qp) * 9'd7 + 9'(lag - 5'sd1);
      return {1'b1, TABLE_LAST_ROW + offset};
    end
  endfunction

  // address of g[s][q][l]
  function automatic logic [8:0] channel_addr(input logic s, input logic [1:0] q, input logic [2:0] l);
    return (s ? CHANNEL_TWO : CHANNEL_ONE) + {4'd0, q, l};
  endfunction

  // state
  phase_t      phase;
  logic        pass;
  logic        settings_taken;
  logic        settings_fresh;
  logic        solve_qam;
  logic [14:0] solve_mask;
  logic [17:0] solve_scramble;
  logic [3:0][31:0] weights;
  logic [31:0] sigma2;
  logic [4:0]  norm_shift;
  logic [37:0] diagonal_bits;
  logic [15:0] gain_value;
  logic [5:0]  rcp_count;
  logic        write_bank;

  // sequencer counters
  logic        count_s;
  logic [1:0]  count_q;
  logic [1:0]  count_p;
  logic signed [4:0] count_lag;
  logic [2:0]  count_l;
  logic        init;
  logic [5:0]  row;
  logic [1:0]  row_q;
  logic [3:0]  row_k;
  logic [5:0]  col;
  logic [1:0]  col_q;
  logic [3:0]  col_k;
  logic [5:0]  term;
  logic [5:0]  lcol;
  kind_t       kind;

  logic        stream_first;
  assign stream_first = ~pass;

  // next operation and the counters after it
  op_t         fetch;
  logic [8:0]  fetch_t_addr;
  logic [8:0]  fetch_v_addr;
  logic        fetch_needs_rcp;
  logic [5:0]  fetch_rcp_row;
  logic        fetch_end;

  logic        count_s_next;
  logic [1:0]  count_q_next;
  logic [1:0]  count_p_next;
  logic signed [4:0] count_lag_next;
  logic [2:0]  count_l_next;
  logic        init_next;
  logic [5:0]  row_next;
  logic [1:0]  row_q_next;
  logic [3:0]  row_k_next;
  logic [5:0]  col_next;
  logic [1:0]  col_q_next;
  logic [3:0]  col_k_next;
  logic [5:0]  term_next;
  logic [5:0]  lcol_next;
  kind_t       kind_next;

  logic signed [4:0] lag_low;
  logic signed [4:0] lag_high;
  logic signed [4:0] entry_lag;
  logic [2:0]  l_low;
  logic [2:0]  l_high;
  logic [2:0]  l_low_after;
  logic [9:0]  place;
  logic signed [4:0] u_lag;
  logic        tri_used;
  logic [5:0]  tri_row;
  logic [5:0]  tri_offset;

  always_comb begin
    fetch = '0;
    fetch_t_addr = 9'd0;
    tri_used = 1'b0;
    tri_row = 6'd0;
    tri_offset = 6'd0;
    fetch_v_addr = 9'd0;
    fetch_needs_rcp = 1'b0;
    fetch_rcp_row = 6'd0;
    fetch_end = 1'b0;

    count_s_next = count_s;
    count_q_next = count_q;
    count_p_next = count_p;
    count_lag_next = count_lag;
    count_l_next = count_l;
    init_next = init;
    row_next = row;
    row_q_next = row_q;
    row_k_next = row_k;
    col_next = col;
    col_q_next = col_q;
    col_k_next = col_k;
    term_next = term;
    lcol_next = lcol;
    kind_next = kind;

    l_low = (count_lag < 5'sd0) ? 3'(-count_lag) : 3'd0;
    l_high = (count_lag > 5'sd0) ? 3'(5'sd7 - count_lag) : 3'd7;
    entry_lag = count_lag + 5'sd1;
    l_low_after = (entry_lag < 5'sd0) ? 3'(-entry_lag) : 3'd0;
    lag_low = -5'sd7;
    lag_high = (count_p == count_q) ? 5'sd0 : 5'sd7;
    place = 10'd0;
    u_lag = 5'($signed({1'b0, col_k}) - $signed({1'b0, row_k}));

    case (phase)

      // precode both streams
      PRECODE: begin
        fetch.valid = 1'b1;
        fetch.t_source = T_WEIGHT;
        fetch.weight = {count_s, ~init};
        fetch.v_source = V_PACKED;
        fetch.v_memory = 1'b0;
        fetch_v_addr = {3'd0, ~init, count_q, count_l};
        fetch.first = init;
        fetch.last = ~init;
        fetch.result = R_PACKED;
        fetch.scale = S_14;
        fetch.write_mask = count_s ? 2'b01 : 2'b10;
        fetch.write_addr = channel_addr(count_s, count_q, count_l);
        init_next = ~init;
        if (!init) begin
          count_l_next = count_l + 3'd1;
          if (count_l == 3'd7) begin
            count_q_next = count_q + 2'd1;
            if (count_q == 2'd3) begin
              count_s_next = ~count_s;
              if (count_s) begin
                fetch_end = 1'b1;
                count_s_next = 1'b1;
              end
            end
          end
        end
      end

      // largest diagonal entry
      DIAGONAL: begin
        fetch.valid = 1'b1;
        fetch.t_source = T_MEMORY;
        fetch.t_memory = ~count_s;
        fetch.t_conj = 1'b1;
        fetch_t_addr = channel_addr(count_s, count_q, count_l);
        fetch.v_source = V_PACKED;
        fetch.v_memory = ~count_s;
        fetch_v_addr = channel_addr(count_s, count_q, count_l);
        fetch.first = (count_s == stream_first) && (count_l == 3'd0);
        fetch.last = count_s && (count_l == 3'd7);
        fetch.sigma = fetch.first;
        fetch.result = R_MAX;
        fetch.max_first = (count_q == 2'd0);
        fetch.max_last = (count_q == 2'd3);
        count_l_next = count_l + 3'd1;
        if (count_l == 3'd7) begin
          count_s_next = 1'b1;
          if (count_s) begin
            count_s_next = stream_first;
            count_q_next = count_q + 2'd1;
            if (count_q == 2'd3) begin
              fetch_end = 1'b1;
              count_p_next = 2'd0;
              count_lag_next = -5'sd7;
              count_l_next = 3'd7;
            end
          end
        end
      end

      // distinct covariance entries, normalized
      COVARIANCE: begin
        fetch.valid = 1'b1;
        fetch.v_source = V_PACKED;
        fetch.v_memory = ~count_s;
        fetch_v_addr = channel_addr(count_s, count_q, count_l);
        fetch.t_source = T_MEMORY;
        fetch.t_memory = ~count_s;
        fetch.t_conj = 1'b1;
        fetch_t_addr = channel_addr(count_s, count_p, 3'(count_l + 3'(count_lag)));
        fetch.first = (count_s == stream_first) && (count_l == l_low);
        fetch.last = count_s && (count_l == l_high);
        fetch.sigma = fetch.first && (count_q == count_p) && (count_lag == 5'sd0);
        fetch.result = R_PACKED;
        fetch.scale = S_E;
        place = table_place(count_q, count_p, count_lag);
        fetch.write_mask = place[9] ? 2'b10 : 2'b01;
        fetch.write_addr = place[8:0];
        if (count_l != l_high) begin
          count_l_next = count_l + 3'd1;
        end else if (!count_s) begin
          count_s_next = 1'b1;
          count_l_next = l_low;
        end else begin
          count_s_next = stream_first;
          if (count_lag != lag_high) begin
            count_lag_next = entry_lag;
            count_l_next = l_low_after;
          end else begin
            count_lag_next = lag_low;
            count_l_next = 3'd7;
            if (count_p != count_q) begin
              count_p_next = count_p + 2'd1;
            end else begin
              count_p_next = 2'd0;
              count_q_next = count_q + 2'd1;
              if (count_q == 2'd3) begin
                fetch_end = 1'b1;
                row_next = 6'd0;
                row_q_next = 2'd0;
                row_k_next = 4'd0;
                kind_next = K_D;
                init_next = 1'b1;
              end
            end
          end
        end
      end

      // LDL^H factorization, row by row
      FACTOR: begin
        fetch.valid = 1'b1;
        case (kind)
          K_U: begin
            fetch.result = R_PACKED;
            fetch.scale = S_12;
            fetch.write_mask = 2'b01;
            fetch.write_addr = VECTOR + 9'(col);
            if (init) begin
              place = table_place(row_q, col_q, u_lag);
              fetch.t_source = T_ONE;
              fetch.v_source = (u_lag > 5'sd7 || u_lag < -5'sd7) ? V_ZERO : V_PACKED;
              fetch.v_memory = place[9];
              fetch_v_addr = place[8:0];
              fetch.acc_shift = 2'd2;
              fetch.first = 1'b1;
              fetch.last = (col == 6'd0);
            end else begin
              fetch.t_source = T_MEMORY;
              fetch.t_memory = col[0];
              fetch.t_conj = 1'b1;
              tri_row = col;
              tri_used = 1'b1;
              tri_offset = term;
              fetch.v_source = V_PACKED;
              fetch.v_memory = 1'b0;
              fetch_v_addr = VECTOR + 9'(term);
              fetch.sub_re = 1'b1;
              fetch.sub_im = 1'b1;
              fetch.last = (term == col - 6'd1);
            end
            if (fetch.last) begin
              init_next = 1'b1;
              if (col != 6'd0) begin
                kind_next = K_L;
                lcol_next = col - 6'd1;
              end else if (row == 6'd1) begin
                kind_next = K_L;
                lcol_next = 6'd0;
              end else begin
                col_next = 6'd1;
                col_q_next = 2'd0;
                col_k_next = 4'd1;
              end
            end else if (init) begin
              init_next = 1'b0;
              term_next = 6'd0;
            end else begin
              term_next = term + 6'd1;
            end
          end
          K_L: begin
            fetch.t_source = T_RECIPROCAL;
            fetch.t_memory = lcol[0];
            tri_row = lcol;
            tri_used = 1'b1;
            tri_offset = lcol;
            fetch.v_source = V_PACKED;
            fetch.v_memory = 1'b0;
            fetch_v_addr = VECTOR + 9'(lcol);
            fetch.first = 1'b1;
            fetch.last = 1'b1;
            fetch.result = R_PACKED;
            fetch.scale = S_L;
            fetch.write_mask = row[0] ? 2'b10 : 2'b01;
            fetch.write_addr = row_base(row) + 9'(lcol);
            fetch_needs_rcp = 1'b1;
            fetch_rcp_row = lcol;
            if (lcol == row - 6'd1) begin
              kind_next = K_D;
              init_next = 1'b1;
            end else if (col + 6'd1 < row) begin
              kind_next = K_U;
              init_next = 1'b1;
              col_next = col + 6'd1;
              col_k_next = (col_k == 4'd9) ? 4'd0 : col_k + 4'd1;
              col_q_next = (col_k == 4'd9) ? col_q + 2'd1 : col_q;
            end else begin
              lcol_next = row - 6'd1;
            end
          end
          default: begin
            fetch.result = R_PIVOT;
            if (init) begin
              place = table_place(row_q, row_q, 5'sd0);
              fetch.t_source = T_ONE;
              fetch.v_source = V_PACKED;
              fetch.v_memory = place[9];
              fetch_v_addr = place[8:0];
              fetch.acc_shift = 2'd2;
              fetch.first = 1'b1;
              fetch.last = (row == 6'd0);
            end else begin
              fetch.t_source = T_MEMORY;
              fetch.t_memory = row[0];
              fetch.t_conj = 1'b1;
              tri_row = row;
              tri_used = 1'b1;
              tri_offset = term;
              fetch.v_source = V_PACKED;
              fetch.v_memory = 1'b0;
              fetch_v_addr = VECTOR + 9'(term);
              fetch.sub_re = 1'b1;
              fetch.sub_im = 1'b1;
              fetch.last = (term == row - 6'd1);
            end
            if (fetch.last) begin
              init_next = 1'b1;
              kind_next = K_U;
              col_next = 6'd0;
              col_q_next = 2'd0;
              col_k_next = 4'd0;
              if (row == 6'd39) begin
                fetch_end = 1'b1;
                row_next = 6'd0;
                row_q_next = 2'd0;
                row_k_next = 4'd0;
              end else begin
                row_next = row + 6'd1;
                row_k_next = (row_k == 4'd9) ? 4'd0 : row_k + 4'd1;
                row_q_next = (row_k == 4'd9) ? row_q + 2'd1 : row_q;
              end
            end else if (init) begin
              init_next = 1'b0;
              term_next = 6'd0;
            end else begin
              term_next = term + 6'd1;
            end
          end
        endcase
      end

      // forward substitution
      FORWARD: begin
        fetch.valid = 1'b1;
        fetch.result = R_WIDE;
        fetch.scale = S_12;
        fetch.write_mask = 2'b11;
        fetch.write_addr = VECTOR + 9'(row);
        if (init) begin
          fetch.t_source = T_ONE;
          fetch.v_source = (row_k >= 4'd2) ? V_PACKED : V_ZERO;
          fetch.v_memory = pass ? 1'b1 : 1'b0;
          fetch_v_addr = channel_addr(~pass, row_q, 3'(row_k - 4'd2));
          fetch.acc_shift = 2'd2;
          fetch.first = 1'b1;
          fetch.last = (row == 6'd0);
        end else begin
          fetch.t_source = T_MEMORY;
          fetch.t_memory = row[0];
          tri_row = row;
          tri_used = 1'b1;
          tri_offset = term;
          fetch.v_source = V_WIDE;
          fetch_v_addr = VECTOR + 9'(term);
          fetch.sub_re = 1'b1;
          fetch.sub_im = 1'b1;
          fetch.last = (term == row - 6'd1);
        end
        if (fetch.last) begin
          init_next = 1'b1;
          row_next = row + 6'd1;
          row_k_next = (row_k == 4'd9) ? 4'd0 : row_k + 4'd1;
          row_q_next = (row_k == 4'd9) ? row_q + 2'd1 : row_q;
          if (row == 6'd39) begin
            fetch_end = 1'b1;
            row_next = 6'd0;
          end
        end else if (init) begin
          init_next = 1'b0;
          term_next = 6'd0;
        end else begin
          term_next = term + 6'd1;
        end
      end

      // divide by the pivots
      DIVIDE: begin
        fetch.valid = 1'b1;
        fetch.t_source = T_RECIPROCAL;
        fetch.t_memory = row[0];
        tri_row = row;
        tri_used = 1'b1;
        tri_offset = row;
        fetch.v_source = V_WIDE;
        fetch_v_addr = VECTOR + 9'(row);
        fetch.first = 1'b1;
        fetch.last = 1'b1;
        fetch.result = R_WIDE;
        fetch.scale = S_V;
        fetch.write_mask = 2'b11;
        fetch.write_addr = VECTOR + 9'(row);
        fetch_needs_rcp = 1'b1;
        fetch_rcp_row = row;
        row_next = row + 6'd1;
        init_next = 1'b1;
        if (row == 6'd39) begin
          fetch_end = 1'b1;
          row_next = 6'd39;
        end
      end

      // back substitution, last row first
      BACK: begin
        fetch.valid = 1'b1;
        fetch.result = R_WIDE;
        fetch.scale = S_12;
        fetch.write_mask = 2'b11;
        fetch.write_addr = VECTOR + 9'(row);
        fetch.v_source = V_WIDE;
        if (init) begin
          fetch.t_source = T_ONE;
          fetch_v_addr = VECTOR + 9'(row);
          fetch.acc_shift = 2'd1;
          fetch.first = 1'b1;
          fetch.last = (row == 6'd39);
        end else begin
          fetch.t_source = T_MEMORY;
          fetch.t_memory = term[0];
          fetch.t_conj = 1'b1;
          tri_row = term;
          tri_used = 1'b1;
          tri_offset = row;
          fetch_v_addr = VECTOR + 9'(term);
          fetch.sub_re = 1'b1;
          fetch.sub_im = 1'b1;
          fetch.last = (term == row + 6'd1);
        end
        if (fetch.last) begin
          init_next = 1'b1;
          row_next = row - 6'd1;
          if (row == 6'd0) begin
            fetch_end = 1'b1;
            row_next = 6'd0;
          end
        end else if (init) begin
          init_next = 1'b0;
          term_next = 6'd39;
        end else begin
          term_next = term - 6'd1;
        end
      end

      // round the solution to taps
      TAPS: begin
        fetch.valid = 1'b1;
        fetch.t_source = T_ONE;
        fetch.v_source = V_WIDE;
        fetch_v_addr = VECTOR + 9'(row);
        fetch.first = 1'b1;
        fetch.last = 1'b1;
        fetch.sub_im = 1'b1;
        fetch.result = R_PACKED;
        fetch.scale = S_6;
        fetch.write_mask = 2'b01;
        fetch.write_addr = (pass ? VECTOR : TAPS_TWO) + 9'(row);
        row_next = row + 6'd1;
        if (row == 6'd39) begin
          fetch_end = 1'b1;
          row_next = 6'd0;
          row_q_next = 2'd0;
          row_k_next = 4'd0;
          count_q_next = 2'd0;
          count_s_next = 1'b0;
          count_l_next = 3'd0;
        end
      end

      // stream-one gain sum
      GAIN: begin
        fetch.valid = 1'b1;
        fetch.t_source = T_MEMORY;
        fetch.t_memory = 1'b0;
        fetch_t_addr = VECTOR + 9'(row);
        fetch.v_source = (row_k >= 4'd2) ? V_PACKED : V_ZERO;
        fetch.v_memory = 1'b1;
        fetch_v_addr = channel_addr(1'b0, row_q, 3'(row_k - 4'd2));
        fetch.first = (row == 6'd0);
        fetch.last = (row == 6'd39);
        fetch.result = R_GAIN;
        row_next = row + 6'd1;
        row_k_next = (row_k == 4'd9) ? 4'd0 : row_k + 4'd1;
        row_q_next = (row_k == 4'd9) ? row_q + 2'd1 : row_q;
        fetch_end = (row == 6'd39);
      end

      default: begin
      end
    endcase

    // address in the triangle
    if (tri_used) begin
      fetch_t_addr = row_base(tri_row) + 9'(tri_offset);
    end
  end

  // Hold the next operation in flops, so that the counters and addresses stay off the path
  // from the hazard checks to the memory ports.
  op_t        op;
  logic       op_valid;
  logic [8:0] op_t_addr;
  logic [8:0] op_v_addr;
  logic       op_needs_rcp;
  logic [5:0] op_rcp_row;
  logic       advance;
  logic       go;

  assign advance = go || !op_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (advance) begin
      op_valid <= fetch.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      op <= fetch;
      op_t_addr <= fetch_t_addr;
      op_v_addr <= fetch_v_addr;
      op_needs_rcp <= fetch_needs_rcp;
      op_rcp_row <= fetch_rcp_row;
    end
  end

  // control pipeline, stage k holds the operation issued k cycles ago
  op_t  ctl [1:8];
  logic ctl_valid [1:8];

  // read ports of the current operation
  logic       t_reads;
  logic [1:0] v_reads;
  logic [1:0] port1_read;
  logic [1:0] port0_read;

  assign t_reads = op_valid && (op.t_source == T_MEMORY || op.t_source == T_RECIPROCAL);

  always_comb begin
    v_reads = 2'b00;
    if (op_valid && op.v_source == V_WIDE) begin
      v_reads = 2'b11;
    end else if (op_valid && op.v_source == V_PACKED) begin
      v_reads[op.v_memory] = 1'b1;
    end
    for (int m = 0; m < 2; m++) begin
      port1_read[m] = (t_reads && op.t_memory == 1'(m)) || v_reads[m];
      port0_read[m] = t_reads && op.t_memory == 1'(m) && v_reads[m];
    end
  end

  // Hold back a read of a result still in the pipeline, and a normalized entry until the shift
  // is known.
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int s = 1; s <= 8; s++) begin
      if (ctl_valid[s] && ctl[s].result == R_MAX && op.scale == S_E) begin
        hazard = 1'b1;
      end
    end
    for (int s = 1; s <= 8; s++) begin
      if (ctl_valid[s] && ctl[s].last && ctl[s].write_addr == op_t_addr && t_reads
          && ctl[s].write_mask[op.t_memory]) begin
        hazard = 1'b1;
      end
      if (ctl_valid[s] && ctl[s].last && ctl[s].write_addr == op_v_addr
          && (ctl[s].write_mask & v_reads) != 2'b00) begin
        hazard = 1'b1;
      end
    end
  end

  // port-0 writes of results and reciprocals
  logic [1:0] result_write;
  logic       rcp_ready;
  logic       rcp_write;
  logic       rcp_memory;

  assign result_write = (ctl_valid[8] && ctl[8].last && (ctl[8].result == R_PACKED || ctl[8].result == R_WIDE))
                        ? ctl[8].write_mask : 2'b00;
  assign rcp_memory = rcp_count[0];
  assign rcp_write = rcp_ready && !result_write[rcp_memory];

  logic port0_busy;
  logic rcp_missing;

  // Compare the reciprocal count ahead for both the waiting and the next operation, so that
  // go only selects the answer.
  logic [5:0] rcp_count_next;
  logic       rcp_present;

  assign rcp_count_next = (phase == COVARIANCE) ? 6'd0 : rcp_count + 6'(rcp_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcp_present <= 1'b0;
    end else if (advance) begin
      rcp_present <= rcp_count_next > fetch_rcp_row;
    end else begin
      rcp_present <= rcp_count_next > op_rcp_row;
    end
  end

  assign port0_busy = (port0_read[0] && (result_write[0] || (rcp_write && !rcp_memory)))
                      || (port0_read[1] && (result_write[1] || (rcp_write && rcp_memory)));
  assign rcp_missing = op_needs_rcp && !rcp_present;
  assign go = op_valid && !hazard && !port0_busy && !rcp_missing;

  // advance the sequencer
  logic phase_done;
  assign phase_done = advance && fetch.valid && fetch_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_s <= 1'b0;
      count_q <= 2'd0;
      count_p <= 2'd0;
      count_lag <= 5'sd0;
      count_l <= 3'd0;
      init <= 1'b1;
      row <= 6'd0;
      row_q <= 2'd0;
      row_k <= 4'd0;
      col <= 6'd0;
      col_q <= 2'd0;
      col_k <= 4'd0;
      term <= 6'd0;
      lcol <= 6'd0;
      kind <= K_U;
    end else if (phase == LOAD) begin
      count_s <= 1'b0;
      count_q <= 2'd0;
      count_l <= 3'd0;
      init <= 1'b1;
    end else if (advance && fetch.valid) begin
      count_s <= count_s_next;
      count_q <= count_q_next;
      count_p <= count_p_next;
      count_lag <= count_lag_next;
      count_l <= count_l_next;
      init <= init_next;
      row <= row_next;
      row_q <= row_q_next;
      row_k <= row_k_next;
      col <= col_next;
      col_q <= col_q_next;
      col_k <= col_k_next;
      term <= term_next;
      lcol <= lcol_next;
      kind <= kind_next;
    end
  end

  // Only the valid bit waits for go and resets, every other field is qualified by it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) begin
        ctl_valid[s] <= 1'b0;
      end
    end else begin
      ctl_valid[1] <= go;
      for (int s = 2; s <= 8; s++) begin
        ctl_valid[s] <= ctl_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ctl[1] <= op;
    for (int s = 2; s <= 8; s++) begin
      ctl[s] <= ctl[s - 1];
    end
  end

  // Pick a constant or weight factor and decode the operand selects a cycle early.
  logic signed [16:0] fixed_re;
  logic signed [15:0] fixed_im;
  logic               t_fixed;
  logic               t_unsigned;
  logic               t_memory;
  logic [1:0]         v_port0;
  logic [1:0]         v_packed;
  logic               v_wide;
  logic [31:0]        weight_word;

  assign weight_word = weights[ctl[2].weight];

  // A unit factor of 2^12 or 2^14 shifts a starting term, so that the accumulator needs no
  // shifter.
  always_ff @(posedge clk) begin
    case (ctl[2].acc_shift)
      2'd1: fixed_re <= 17'sd4096;
      2'd2: fixed_re <= 17'sd16384;
      default: fixed_re <= 17'sd1;
    endcase
    fixed_im <= 16'sd0;
    if (ctl[2].t_source == T_WEIGHT) begin
      fixed_re <= 17'($signed(weight_word[31:16]));
      fixed_im <= $signed(weight_word[15:0]);
    end
    t_fixed <= ctl[2].t_source == T_ONE || ctl[2].t_source == T_WEIGHT;
    t_unsigned <= ctl[2].t_source == T_RECIPROCAL;
    t_memory <= ctl[2].t_memory;
    for (int m = 0; m < 2; m++) begin
      v_port0[m] <= (ctl[2].t_source == T_MEMORY || ctl[2].t_source == T_RECIPROCAL) && ctl[2].t_memory == 1'(m);
      v_packed[m] <= ctl[2].v_source == V_PACKED && ctl[2].v_memory == 1'(m);
    end
    v_wide <= ctl[2].v_source == V_WIDE;
  end

  // select operands from the read data
  logic [31:0]        t_word;
  logic [1:0][31:0]   v_word;
  logic signed [16:0] t_re;
  logic signed [15:0] t_im;
  logic signed [23:0] v_re;
  logic signed [23:0] v_im;

  assign t_word = ws_dout1[t_memory];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      v_word[m] = v_port0[m] ? ws_dout0[m] : ws_dout1[m];
    end
    if (t_fixed) begin
      t_re = fixed_re;
      t_im = fixed_im;
    end else if (t_unsigned) begin
      t_re = {1'b0, t_word[15:0]};
      t_im = 16'sd0;
    end else begin
      t_re = 17'($signed(t_word[31:16]));
      t_im = $signed(t_word[15:0]);
    end
    if (v_wide) begin
      v_re = v_word[0][23:0];
      v_im = v_word[1][23:0];
    end else if (v_packed[0]) begin
      v_re = 24'($signed(v_word[0][31:16]));
      v_im = 24'($signed(v_word[0][15:0]));
    end else if (v_packed[1]) begin
      v_re = 24'($signed(v_word[1][31:16]));
      v_im = 24'($signed(v_word[1][15:0]));
    end else begin
      v_re = 24'sd0;
      v_im = 24'sd0;
    end
  end

  // hold the selected operands
  logic signed [16:0] hold_t_re;
  logic signed [15:0] hold_t_im;
  logic signed [23:0] hold_v_re;
  logic signed [23:0] hold_v_im;
  logic [4:0]         nz;

  always_ff @(posedge clk) begin
    hold_t_re <= t_re;
    hold_t_im <= t_im;
    hold_v_re <= v_re;
    hold_v_im <= v_im;
    nz <= t_word[21:17];
  end

  // form the sums of the three-multiply product
  logic signed [17:0] mul_t_sum;
  logic signed [16:0] mul_t_re;
  logic signed [15:0] mul_t_im;
  logic signed [23:0] mul_v_re;
  logic signed [24:0] mul_v_diff;
  logic signed [24:0] mul_v_sum;
  logic               mul_negate_k3;
  logic [4:0]         mul_nz;
  logic [17:0]        t_sum;
  logic [24:0]        v_diff;
  logic [24:0]        v_sum;

  tap_solver_adder #(.WIDTH(18)) u_t_sum_adder (
    .a        (18'(hold_t_re)),
    .b        (18'(hold_t_im) ^ {18{ctl[4].t_conj}}),
    .carry_in (ctl[4].t_conj),
    .sum      (t_sum)
  );

  tap_solver_adder #(.WIDTH(25)) u_v_diff_adder (
    .a        (25'(hold_v_im)),
    .b        (~25'(hold_v_re)),
    .carry_in (1'b1),
    .sum      (v_diff)
  );

  tap_solver_adder #(.WIDTH(25)) u_v_sum_adder (
    .a        (25'(hold_v_re)),
    .b        (25'(hold_v_im)),
    .carry_in (1'b0),
    .sum      (v_sum)
  );

  always_ff @(posedge clk) begin
    mul_t_sum <= t_sum;
    mul_t_re <= hold_t_re;
    mul_t_im <= hold_t_im;
    mul_v_re <= hold_v_re;
    mul_v_diff <= v_diff;
    mul_v_sum <= v_sum;
    mul_negate_k3 <= ~ctl[4].t_conj;
    mul_nz <= nz;
  end

  // complex products in carry-save form
  logic [1:0][45:0] re_saved;
  logic [1:0][45:0] im_saved;

  tap_solver_cmul u_cmul (
    .clk       (clk),
    .t_sum     (mul_t_sum),
    .t_re      (mul_t_re),
    .t_im      (mul_t_im),
    .v_re      (mul_v_re),
    .v_diff    (mul_v_diff),
    .v_sum     (mul_v_sum),
    .negate_k3 (mul_negate_k3),
    .re_saved  (re_saved),
    .im_saved  (im_saved)
  );

  // shift of the result and the starting value of a sum
  logic signed [6:0]  amount;
  logic               rounds;
  logic [45:0]        round_half;
  logic [45:0]        start_half;
  logic [31:0]        start_sigma;
  logic signed [6:0]  shift_base [6:7];

  always_comb begin
    case (ctl[5].scale)
      S_12: amount = 7'sd12;
      S_6: amount = 7'sd6;
      S_E: amount = $signed({2'b00, norm_shift});
      S_L: amount = 7'sd22 - $signed({2'b00, mul_nz});
      S_V: amount = $signed({2'b00, norm_shift}) + 7'sd3 - $signed({2'b00, mul_nz});
      default: amount = 7'sd14;
    endcase
    rounds = (ctl[5].result == R_PACKED || ctl[5].result == R_WIDE) && amount > 7'sd0;
    round_half = rounds ? (46'd1 << 5'(amount - 7'sd1)) : 46'd0;
  end

  // Start a rounded sum with half of its last place, so that the rounding needs no increment.
  always_ff @(posedge clk) begin
    start_half <= round_half;
    start_sigma <= ctl[5].sigma ? sigma2 : 32'd0;
    shift_base[6] <= amount + 7'sd23;
    shift_base[7] <= shift_base[6];
  end

  // Mark the bits that must equal the sign for the result to fit, from bit 23 or 15 above the
  // rounding point up. A mark below bit 0 leaves only zero to fit.
  logic signed [6:0] keep_start;
  logic [5:0]        round_shift;
  logic [45:0]       round_mask;
  logic              round_below;

  assign keep_start = (ctl[7].result == R_WIDE) ? shift_base[7] : shift_base[7] - 7'sd8;

  always_ff @(posedge clk) begin
    round_shift <= shift_base[7][6] ? 6'd0 : shift_base[7][5:0];
    round_mask <= keep_start[6] ? '1 : ('1 << keep_start[5:0]);
    round_below <= keep_start[6];
  end

  // Accumulate in carry-save form, subtracting as the inverted rows plus two, which enter
  // through the free low bits of the carries.
  logic [45:0] sum_re [0:1];
  logic [45:0] sum_im [0:1];
  logic [45:0] base_re [0:1];
  logic [45:0] base_im [0:1];
  logic [45:0] row_re [0:1];
  logic [45:0] row_im [0:1];
  logic [45:0] half_re [0:1];
  logic [45:0] half_im [0:1];
  logic [45:0] next_re [0:1];
  logic [45:0] next_im [0:1];

  always_comb begin
    base_re[0] = ctl[6].first ? 46'(start_sigma) : sum_re[0];
    base_re[1] = ctl[6].first ? start_half : sum_re[1];
    base_im[0] = ctl[6].first ? 46'd0 : sum_im[0];
    base_im[1] = ctl[6].first ? start_half : sum_im[1];
    for (int r = 0; r < 2; r++) begin
      row_re[r] = re_saved[r] ^ {46{ctl[6].sub_re}};
      row_im[r] = im_saved[r] ^ {46{ctl[6].sub_im}};
    end
    half_re[0] = base_re[0] ^ base_re[1] ^ row_re[0];
    half_re[1] = {(base_re[0][44:0] & base_re[1][44:0]) | (base_re[0][44:0] & row_re[0][44:0])
                  | (base_re[1][44:0] & row_re[0][44:0]), ctl[6].sub_re};
    next_re[0] = half_re[0] ^ half_re[1] ^ row_re[1];
    next_re[1] = {(half_re[0][44:0] & half_re[1][44:0]) | (half_re[0][44:0] & row_re[1][44:0])
                  | (half_re[1][44:0] & row_re[1][44:0]), ctl[6].sub_re};
    half_im[0] = base_im[0] ^ base_im[1] ^ row_im[0];
    half_im[1] = {(base_im[0][44:0] & base_im[1][44:0]) | (base_im[0][44:0] & row_im[0][44:0])
                  | (base_im[1][44:0] & row_im[0][44:0]), ctl[6].sub_im};
    next_im[0] = half_im[0] ^ half_im[1] ^ row_im[1];
    next_im[1] = {(half_im[0][44:0] & half_im[1][44:0]) | (half_im[0][44:0] & row_im[1][44:0])
                  | (half_im[1][44:0] & row_im[1][44:0]), ctl[6].sub_im};
  end

  always_ff @(posedge clk) begin
    if (ctl_valid[6]) begin
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  // add the carry-save sums
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;
  logic [45:0]        total_re;
  logic [45:0]        total_im;

  tap_solver_adder #(.WIDTH(46)) u_acc_re_adder (
    .a        (sum_re[0]),
    .b        (sum_re[1]),
    .carry_in (1'b0),
    .sum      (total_re)
  );

  tap_solver_adder #(.WIDTH(46)) u_acc_im_adder (
    .a        (sum_im[0]),
    .b        (sum_im[1]),
    .carry_in (1'b0),
    .sum      (total_im)
  );

  always_ff @(posedge clk) begin
    acc_re <= total_re;
    acc_im <= total_im;
  end

  // round the finished sums
  logic               wide;
  logic signed [23:0] round_re;
  logic signed [23:0] round_im;

  assign wide = (ctl[8].result == R_WIDE);

  tap_solver_round u_round_re (
    .value     (acc_re),
    .shift     (round_shift),
    .keep_mask (round_mask),
    .below     (round_below),
    .wide      (wide),
    .result    (round_re)
  );

  tap_solver_round u_round_im (
    .value     (acc_im),
    .shift     (round_shift),
    .keep_mask (round_mask),
    .below     (round_below),
    .wide      (wide),
    .result    (round_im)
  );

  // pivots, normalization and the gain sum
  logic        finished;
  logic        pivot_start;
  logic [30:0] pivot;
  logic        pivot_low;
  logic        gain_start;
  logic [37:0] diagonal_top;
  logic [5:0]  diagonal_length;

  assign finished = ctl_valid[8] && ctl[8].last;
  assign pivot_start = finished && ctl[8].result == R_PIVOT;
  assign pivot_low = (acc_re < 46'sd1);
  assign pivot = pivot_low ? 31'd1 : acc_re[30:0];
  assign gain_start = finished && ctl[8].result == R_GAIN;
  // The diagonal entries are not negative, so the length of the largest is that of their OR.
  assign diagonal_top = ctl[8].max_first ? acc_re[37:0] : (acc_re[37:0] | diagonal_bits);

  always_comb begin
    diagonal_length = 6'd0;
    for (int b = 0; b < 38; b++) begin
      if (diagonal_top[b]) begin
        diagonal_length = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_bits <= 38'd0;
      norm_shift <= 5'd0;
      ev_fault <= 1'b0;
    end else begin
      ev_fault <= pivot_start && pivot_low;
      if (finished && ctl[8].result == R_MAX) begin
        diagonal_bits <= diagonal_top;
        if (ctl[8].max_last) begin
          norm_shift <= (diagonal_length > 6'd13) ? 5'(diagonal_length - 6'd13) : 5'd0;
        end
      end
    end
  end

  // reciprocals and the gain scaling
  logic        recip_busy;
  logic [21:0] rcp_word;
  logic        gain_ready;
  logic [15:0] gain_result;

  tap_solver_recip u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .pivot_start (pivot_start),
    .pivot       (pivot),
    .gain_start  (gain_start),
    .gain_sum    (acc_re[39:0]),
    .qam         (solve_qam),
    .busy        (recip_busy),
    .rcp_ready   (rcp_ready),
    .rcp_taken   (rcp_write),
    .rcp_word    (rcp_word),
    .gain_ready  (gain_ready),
    .gain        (gain_result)
  );

  // estimate loading
  logic       load_valid [1:2];
  logic [5:0] load_addr [1:2];
  logic       load_write;

  assign load_write = load_valid[2];

  // write-back
  typedef enum logic [2:0] {
    WB_READ,
    WB_WAIT1,
    WB_WAIT2,
    WB_CAPTURE,
    WB_REQUEST
  } wb_step_t;

  wb_step_t   wb_step;
  logic [6:0] wb_count;
  logic       wb_read;
  logic       wb_memory;
  logic [8:0] wb_source;
  logic [7:0] wb_target;
  logic [6:0] wb_index;
  logic       wb_last;

  assign wb_last = (wb_count == 7'd111);
  assign wb_index = (wb_step == WB_REQUEST) ? wb_count + 7'd1 : wb_count;
  assign wb_read = (phase == WRITE) && ((wb_step == WB_READ) || (wb_step == WB_REQUEST && tp_gnt && !wb_last));

  always_comb begin
    if (wb_index < 7'd32) begin
      wb_memory = 1'b1;
      wb_source = CHANNEL_ONE + 9'(wb_index);
    end else if (wb_index < 7'd72) begin
      wb_memory = 1'b0;
      wb_source = VECTOR + 9'(wb_index - 7'd32);
    end else begin
      wb_memory = 1'b0;
      wb_source = TAPS_TWO + 9'(wb_index - 7'd72);
    end
    if (wb_count < 7'd32) begin
      wb_target = H1_BASE + 8'(wb_count);
    end else begin
      wb_target = (write_bank ? BANK1_BASE : BANK0_BASE) + 8'(wb_count - 7'd32);
    end
  end

  // start conditions
  // At a cutoff the solver takes the pending set, and then the newest whole estimate set, once no set
  // is partly written.
  logic        deciding;
  logic        use_pending;
  logic        fresh_now;
  logic        taken_now;
  logic [14:0] mask_now;
  logic        qam_now;
  logic [17:0] scramble_now;
  logic        start_wanted;
  logic        mask_now_zero;
  logic        solving;
  logic        wb_allowed;

  assign use_pending = (phase == IDLE) && cutoff && pend_new;
  assign deciding = ((phase == IDLE) && cutoff && !est_partial) || ((phase == SET_WAIT) && !est_partial);
  assign fresh_now = settings_fresh || use_pending;
  assign taken_now = settings_taken || use_pending;
  assign mask_now = use_pending ? pend_mask : solve_mask;
  assign qam_now = use_pending ? pend_qam : solve_qam;
  assign scramble_now = use_pending ? pend_scramble : solve_scramble;
  assign mask_now_zero = (mask_now == 15'd0);
  assign start_wanted = (fresh_now && (mask_now_zero || est_whole)) || (est_new && taken_now);
  assign solving = deciding && start_wanted && !mask_now_zero;
  assign wb_allowed = !bank_busy[~cur_bank] && !h1_owed && !(set_taken && set_ready);

  // noise variance per code, sigma2 / N rounded half up
  // Steps 1 to 15 count the codes of the mask, steps 16 to 47 give one quotient bit each, and
  // step 48 adds the rounding to the quotient.
  logic [5:0] divide_step;
  logic [3:0] code_count;
  logic       code_bit;
  logic [3:0] divide_rest;
  logic [4:0] divide_partial;
  logic [5:0] divide_trial;
  logic       dividing;
  logic       divide_round;
  logic       divide_done;

  assign code_bit = solve_mask[4'(divide_step - 6'd1)];
  assign divide_partial = {divide_rest, sigma2[31]};
  assign divide_trial = {1'b0, divide_partial} - {2'b00, code_count};
  assign dividing = (divide_step >= 6'd16) && (divide_step < 6'd48);
  assign divide_round = (divide_step == 6'd48) && ({divide_rest, 1'b0} >= {1'b0, code_count});
  assign divide_done = (divide_step == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= 6'd0;
      code_count <= 4'd0;
      divide_rest <= 4'd0;
    end else if (solving) begin
      divide_step <= 6'd1;
      code_count <= 4'd0;
      divide_rest <= 4'd0;
    end else if (!divide_done) begin
      divide_step <= (divide_step == 6'd48) ? 6'd0 : divide_step + 6'd1;
      if (divide_step < 6'd16) begin
        code_count <= code_count + 4'(code_bit);
      end else if (dividing) begin
        divide_rest <= divide_trial[5] ? divide_partial[3:0] : divide_trial[3:0];
      end
    end
  end

  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !op_valid;
    for (int s = 1; s <= 8; s++) begin
      if (ctl_valid[s]) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  // solve control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass <= 1'b0;
      settings_taken <= 1'b0;
      settings_fresh <= 1'b0;
      solve_qam <= 1'b0;
      solve_mask <= 15'd0;
      solve_scramble <= 18'd0;
      pend_take <= 1'b0;
      est_take <= 1'b0;
      est_hold <= 1'b0;
      solve_busy <= 1'b0;
      rcp_count <= 6'd0;
      tp_req <= 1'b0;
      tp_we <= 1'b0;
      tp_addr <= 8'd0;
      load_valid[1] <= 1'b0;
      load_valid[2] <= 1'b0;
      wb_step <= WB_READ;
      wb_count <= 7'd0;
      write_bank <= 1'b0;
      gain_value <= 16'd0;
      set_ready <= 1'b0;
      set_active <= 1'b0;
      set_bank <= 1'b0;
      set_mask <= 15'd0;
      set_qam <= 1'b0;
      set_gain <= 16'd0;
      set_scramble <= 18'd0;
    end else begin
      pend_take <= 1'b0;
      est_take <= 1'b0;
      if (set_taken && set_ready) begin
        set_ready <= 1'b0;
      end
      if (phase == COVARIANCE) begin
        rcp_count <= 6'd0;
      end else if (rcp_write) begin
        rcp_count <= rcp_count + 6'd1;
      end
      if (gain_ready) begin
        gain_value <= gain_result;
      end
      load_valid[1] <= tp_req && tp_gnt && !tp_we;
      load_valid[2] <= load_valid[1];
      if (phase_done) begin
        case (phase)
          PRECODE: phase <= DIAGONAL;
          DIAGONAL: phase <= COVARIANCE;
          COVARIANCE: phase <= FACTOR;
          FACTOR: phase <= FORWARD;
          FORWARD: phase <= DIVIDE;
          DIVIDE: phase <= BACK;
          BACK: phase <= TAPS;
          TAPS: begin
            pass <= 1'b1;
            phase <= pass ? GAIN : DIAGONAL;
          end
          GAIN: phase <= DRAIN;
          default: begin
          end
        endcase
      end
      // take the pending set at a cutoff
      if (use_pending) begin
        pend_take <= 1'b1;
        settings_taken <= 1'b1;
        settings_fresh <= 1'b1;
        solve_qam <= pend_qam;
        solve_mask <= pend_mask;
        solve_scramble <= pend_scramble;
      end

      // wait for an estimate set that is partly written
      if ((phase == IDLE) && cutoff && est_partial) begin
        phase <= SET_WAIT;
        solve_busy <= 1'b1;
      end

      // start a solve, or finish a set without codes at once
      if (deciding) begin
        phase <= IDLE;
        solve_busy <= 1'b0;
        if (start_wanted) begin
          est_take <= est_new;
          settings_fresh <= 1'b0;
          if (mask_now_zero) begin
            set_ready <= 1'b1;
            set_active <= 1'b0;
            set_mask <= 15'd0;
            set_qam <= qam_now;
            set_scramble <= scramble_now;
          end else begin
            phase <= LOAD;
            pass <= 1'b0;
            solve_busy <= 1'b1;
            est_hold <= 1'b1;
            tp_req <= 1'b1;
            tp_we <= 1'b0;
            tp_addr <= 8'd0;
          end
        end
      end
      case (phase)
        LOAD: begin
          if (tp_req && tp_gnt) begin
            tp_addr <= tp_addr + 8'd1;
            if (tp_addr == 8'd63) begin
              tp_req <= 1'b0;
            end
          end
          if (load_valid[2] && load_addr[2] == 6'd63 && divide_done) begin
            phase <= PRECODE;
            est_hold <= 1'b0;
          end
        end
        DRAIN: begin
          if (pipeline_empty && !recip_busy && !gain_start) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          wb_step <= WB_READ;
          wb_count <= 7'd0;
          if (wb_allowed) begin
            phase <= WRITE;
            set_ready <= 1'b0;
            write_bank <= ~cur_bank;
          end
        end
        WRITE: begin
          case (wb_step)
            WB_READ: wb_step <= WB_WAIT1;
            WB_WAIT1: wb_step <= WB_WAIT2;
            WB_WAIT2: wb_step <= WB_CAPTURE;
            WB_CAPTURE: begin
              wb_step <= WB_REQUEST;
              tp_req <= 1'b1;
              tp_we <= 1'b1;
              tp_addr <= wb_target;
            end
            default: begin
              if (tp_gnt) begin
                tp_req <= 1'b0;
                tp_we <= 1'b0;
                wb_count <= wb_count + 7'd1;
                wb_step <= WB_WAIT1;
                if (wb_last) begin
                  phase <= IDLE;
                  solve_busy <= 1'b0;
                  set_ready <= 1'b1;
                  set_active <= 1'b1;
                  set_bank <= write_bank;
                  set_mask <= solve_mask;
                  set_qam <= solve_qam;
                  set_scramble <= solve_scramble;
                  set_gain <= gain_value;
                end
              end
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // settings and data captured without reset
  always_ff @(posedge clk) begin
    load_addr[1] <= tp_addr[5:0];
    load_addr[2] <= load_addr[1];
    if (use_pending) begin
      weights <= pend_weight;
    end
    if (solving) begin
      sigma2 <= est_sigma2;
    end else if (dividing) begin
      sigma2 <= {sigma2[30:0], ~divide_trial[5]};
    end else if (divide_round) begin
      sigma2 <= sigma2 + 32'd1;
    end
    if (phase == WRITE && wb_step == WB_CAPTURE) begin
      tp_wdata <= ws_dout1[wb_memory];
    end
  end

  // workspace ports, every input straight from a flop
  logic [8:0] rcp_addr;
  assign rcp_addr = row_base(rcp_count) + 9'(rcp_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_csb0 <= 2'b11;
      ws_web0 <= 2'b11;
      ws_csb1 <= 2'b11;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ws_csb0[m] <= ~(result_write[m] || (rcp_write && rcp_memory == 1'(m))
                        || (go && port0_read[m]) || (load_write && m == 0));
        ws_web0[m] <= ~(result_write[m] || (rcp_write && rcp_memory == 1'(m))
                        || (load_write && m == 0 && !(go && port0_read[m])));
        ws_csb1[m] <= ~((go && port1_read[m]) || (wb_read && wb_memory == 1'(m)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (result_write[m]) begin
        ws_addr0[m] <= ctl[8].write_addr;
        if (ctl[8].result == R_WIDE) begin
          ws_din0[m] <= m == 0 ? 32'($signed(round_re)) : 32'($signed(round_im));
        end else begin
          ws_din0[m] <= {round_re[15:0], round_im[15:0]};
        end
      end else if (rcp_write && rcp_memory == 1'(m)) begin
        ws_addr0[m] <= rcp_addr;
        ws_din0[m] <= {10'd0, rcp_word};
      end else if (go && port0_read[m]) begin
        ws_addr0[m] <= op_v_addr;
      end else if (load_write) begin
        ws_addr0[m] <= {3'd0, load_addr[2]};
        ws_din0[m] <= tp_rdata;
      end
      if (go && port1_read[m]) begin
        ws_addr1[m] <= (t_reads && op.t_memory == 1'(m)) ? op_t_addr : op_v_addr;
      end else if (wb_read) begin
        ws_addr1[m] <= wb_source;
      end
    end
  end

  assign est_wait = (phase == SET_WAIT);
  assign busy = (phase != IDLE) || set_ready || pend_take || est_take || ev_fault;

  // A finished set needs no clock until a slot start takes it, so holding it does not count as work.
  assign working = (phase != IDLE);

endmodule
