// Window generator

module win_gen #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic                   cmd_pass,
  input  logic [15:0]            cmd_seq,
  input  logic [11:0]            cmd_chip,
  input  logic [3:0]             cmd_count,
  input  logic                   cmd_bank,
  input  logic [2:0]             cmd_tag,
  input  logic                   cmd_prev_idle,
  input  logic                   cmd_next_idle,

  output logic [3:0]             cb_csb1,
  output logic [3:0][8:0]        cb_addr1,
  input  logic [3:0][31:0]       cb_dout1,
  output logic [1:0]             rb_csb1,
  output logic [1:0][8:0]        rb_addr1,
  input  logic [1:0][31:0]       rb_dout1,
  output logic                   tp_csb1,
  output logic [7:0]             tp_addr1,
  input  logic [31:0]            tp_dout1,

  output logic                   lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [49:0]            lane_tap,
  output logic [LANES-1:0][31:0] lane_x,

  output logic                   bat_valid,
  output logic                   bat_pass,
  output logic [15:0]            bat_seq,
  output logic [11:0]            bat_chip,
  output logic [3:0]             bat_count,
  output logic [2:0]             bat_tag
);

  // Schedule in cycles after a batch is accepted
  localparam int BATCH_CYCLES = 40;
  localparam int LAST_SAMPLE = LANES + 8;
  localparam int TAP_START = 2 * LANES - 1;
  localparam int COMPUTE_START = 2 * LANES + 1;
  localparam int EVEN_DEPTH = 2 * LANES - 1;

  // Group q loads its first read address in this cycle. The even groups read LANES - 1 cycles
  // early and pass through a longer window, so that the two groups sharing a residual buffer
  // never read it at the same time.
  function automatic int group_start(input int group);
    case (group)
      0: return 0;
      1: return LANES + 9;
      2: return 20;
      default: return LANES + 29;
    endcase
  endfunction

  typedef struct packed {
    logic        pass;
    logic [15:0] seq;
    logic [11:0] chip;
    logic [3:0]  count;
    logic        bank;
    logic [2:0]  tag;
    logic [8:0]  first_address;
    logic        skip_two;
    logic [4:0]  last_read;
  } batch_t;

  // Batch acceptance and cycle count
  logic       running;
  logic [5:0] phase;
  logic       newest;
  logic       accept;

  assign cmd_ready = !running | (phase == 6'(BATCH_CYCLES - 1));
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      newest <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      phase <= '0;
      newest <= ~newest;
    end else if (running) begin
      running <= phase != 6'(BATCH_CYCLES - 1);
      phase <= phase + 6'd1;
    end
  end

  // Keep two batches, the running one and the one still draining
  batch_t      batch [2];
  logic [11:0] room;
  logic [4:0]  last_read;

  assign room = 12'd2561 - cmd_chip;

  // Stop reading past the last needed sample, or at the slot end before an idle slot
  always_comb begin
    last_read = 5'(cmd_count) + 5'd8;
    if (cmd_pass & cmd_next_idle & (room < 12'(last_read))) begin
      last_read = room[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      batch[~newest].pass <= cmd_pass;
      batch[~newest].seq <= cmd_seq;
      batch[~newest].chip <= cmd_chip;
      batch[~newest].count <= cmd_count;
      batch[~newest].bank <= cmd_bank;
      batch[~newest].tag <= cmd_tag;
      batch[~newest].first_address <= cmd_seq[8:0] - 9'd2;
      batch[~newest].skip_two <= cmd_pass & cmd_prev_idle & (cmd_chip == '0);
      batch[~newest].last_read <= last_read;
    end
  end

  // Sample reads, LANES + 9 per group
  logic [3:0]      group_trigger;
  logic [3:0]      group_active;
  logic [3:0][4:0] group_sample;
  logic [3:0]      group_batch;
  logic [3:0]      next_active;
  logic [3:0][4:0] next_sample;
  logic [3:0]      next_batch;
  logic [3:0]      next_read;
  logic [3:0]      next_pass;

  for (genvar group = 0; group < 4; group++) begin : g_group
    batch_t entry;

    assign group_trigger[group] = running & (phase == 6'(group_start(group)));
    assign next_active[group] = group_trigger[group] | (group_active[group] & (group_sample[group] != 5'(LAST_SAMPLE)));
    assign next_sample[group] = group_trigger[group] ? 5'd0 : group_sample[group] + 5'd1;
    assign next_batch[group] = group_trigger[group] ? newest : group_batch[group];
    assign entry = batch[next_batch[group]];
    assign next_pass[group] = entry.pass;
    assign next_read[group] = next_active[group] & !(entry.skip_two & (next_sample[group] < 5'd2)) & (next_sample[group] <= entry.last_read);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_active[group] <= 1'b0;
      end else begin
        group_active[group] <= next_active[group];
      end
    end

    always_ff @(posedge clk) begin
      group_sample[group] <= next_sample[group];
      group_batch[group] <= next_batch[group];
    end

    // Step the chip buffer address of this group
    always_ff @(posedge clk) begin
      if (group_trigger[group]) begin
        cb_addr1[group] <= entry.first_address;
      end else if (group_active[group]) begin
        cb_addr1[group] <= cb_addr1[group] + 9'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cb_csb1[group] <= 1'b1;
      end else begin
        cb_csb1[group] <= !(next_read[group] & !next_pass[group]);
      end
    end
  end

  // Step the residual buffer addresses, phase 0 and phase 1 interleaved
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_residual
    localparam int EVEN = 2 * antenna;
    localparam int ODD = 2 * antenna + 1;

    always_ff @(posedge clk) begin
      if (group_trigger[EVEN]) begin
        rb_addr1[antenna] <= {batch[newest].first_address[7:0], 1'b0};
      end else if (group_trigger[ODD]) begin
        rb_addr1[antenna] <= {batch[newest].first_address[7:0], 1'b1};
      end else if (group_active[EVEN] | group_active[ODD]) begin
        rb_addr1[antenna] <= {rb_addr1[antenna][8:1] + 8'd1, rb_addr1[antenna][0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rb_csb1[antenna] <= 1'b1;
      end else begin
        rb_csb1[antenna] <= !((next_read[EVEN] & next_pass[EVEN]) | (next_read[ODD] & next_pass[ODD]));
      end
    end
  end

  // Follow each read to its data, two cycles later
  logic [2:0][3:0] even_source;
  logic [2:0][3:0] odd_source;
  logic [31:0]     even_sample;
  logic [31:0]     odd_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_source <= '0;
      odd_source <= '0;
    end else begin
      even_source[0] <= {next_read[2] & next_pass[2], next_read[0] & next_pass[0], next_read[2] & !next_pass[2], next_read[0] & !next_pass[0]};
      odd_source[0] <= {next_read[3] & next_pass[3], next_read[1] & next_pass[1], next_read[3] & !next_pass[3], next_read[1] & !next_pass[1]};
      even_source[2:1] <= even_source[1:0];
      odd_source[2:1] <= odd_source[1:0];
    end
  end

  // Select the arriving sample; a skipped read gives 0
  assign even_sample = ({32{even_source[2][0]}} & cb_dout1[0]) | ({32{even_source[2][1]}} & cb_dout1[2]) | ({32{even_source[2][2]}} & rb_dout1[0]) | ({32{even_source[2][3]}} & rb_dout1[1]);
  assign odd_sample = ({32{odd_source[2][0]}} & cb_dout1[1]) | ({32{odd_source[2][1]}} & cb_dout1[3]) | ({32{odd_source[2][2]}} & rb_dout1[0]) | ({32{odd_source[2][3]}} & rb_dout1[1]);

  // Slide the windows by one sample a cycle
  logic [EVEN_DEPTH-1:0][31:0] even_window;
  logic [LANES-1:0][31:0]      odd_window;

  always_ff @(posedge clk) begin
    even_window <= {even_sample, even_window[EVEN_DEPTH-1:1]};
    odd_window <= {odd_sample, odd_window[LANES-1:1]};
  end

  // Tap reads, one per cycle, two cycles ahead of the lanes
  logic       tap_trigger;
  logic       tap_active;
  logic [5:0] tap_index;
  logic       next_tap_active;
  logic [7:0] tap_base;

  assign tap_trigger = running & (phase == 6'(TAP_START));
  assign next_tap_active = tap_trigger | (tap_active & (tap_index != 6'd39));

  always_comb begin
    case ({batch[newest].bank, batch[newest].pass})
      2'b00: tap_base = 8'h60;
      2'b01: tap_base = 8'h88;
      2'b10: tap_base = 8'hb0;
      default: tap_base = 8'hd8;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_active <= 1'b0;
      tp_csb1 <= 1'b1;
    end else begin
      tap_active <= next_tap_active;
      tp_csb1 <= !next_tap_active;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_trigger) begin
      tap_index <= '0;
      tp_addr1 <= tap_base;
    end else begin
      tap_index <= tap_index + 6'd1;
      tp_addr1 <= tp_addr1 + 8'd1;
    end
  end

  // Form c, c + d and d - c of the tap c + jd once for all lanes, one cycle behind the samples
  logic [15:0] tap_real;
  logic [15:0] tap_imag;

  assign tap_real = tp_dout1[31:16];
  assign tap_imag = tp_dout1[15:0];

  always_ff @(posedge clk) begin
    lane_tap[49:34] <= tap_real;
    lane_tap[33:17] <= {tap_real[15], tap_real} + {tap_imag[15], tap_imag};
    lane_tap[16:0] <= {tap_imag[15], tap_imag} - {tap_real[15], tap_real};
  end

  // Lane control, tap i = 10q + k
  logic       compute_trigger;
  logic       compute_active;
  logic [1:0] compute_group;
  logic [3:0] compute_step;
  logic       compute_batch;
  logic       next_compute_active;
  logic [1:0] next_compute_group;
  logic [3:0] next_compute_step;
  logic       next_compute_batch;
  logic       next_last;
  batch_t     compute_entry;

  assign compute_trigger = running & (phase == 6'(COMPUTE_START));
  assign next_compute_active = compute_trigger | (compute_active & !((compute_group == 2'd3) & (compute_step == 4'd9)));
  assign next_compute_batch = compute_trigger ? newest : compute_batch;
  assign next_last = next_compute_active & (next_compute_group == 2'd3) & (next_compute_step == 4'd9);
  assign compute_entry = batch[next_compute_batch];

  always_comb begin
    next_compute_group = compute_group;
    next_compute_step = compute_step + 4'd1;
    if (compute_trigger) begin
      next_compute_group = '0;
      next_compute_step = '0;
    end else if (compute_step == 4'd9) begin
      next_compute_group = compute_group + 2'd1;
      next_compute_step = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      compute_group <= '0;
      compute_step <= '0;
      compute_batch <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      bat_valid <= 1'b0;
    end else begin
      compute_active <= next_compute_active;
      compute_group <= next_compute_group;
      compute_step <= next_compute_step;
      compute_batch <= next_compute_batch;
      lane_valid <= next_compute_active;
      lane_first <= compute_trigger;
      lane_last <= next_last;
      bat_valid <= next_last;
    end
  end

  // Tag the batch with its last tap
  always_ff @(posedge clk) begin
    if (next_last) begin
      bat_pass <= compute_entry.pass;
      bat_seq <= compute_entry.seq;
      bat_chip <= compute_entry.chip;
      bat_count <= compute_entry.count;
      bat_tag <= compute_entry.tag;
    end
  end

  // Odd groups use the short window
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_x[lane] = compute_group[0] ? odd_window[lane] : even_window[lane];
  end

endmodule
