// Solver reciprocal and gain scaling

module tap_solver_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pivot_start,
  input  logic [30:0]        pivot,
  input  logic               gain_start,
  input  logic signed [39:0] gain_sum,
  input  logic               qam,
  output logic               busy,
  output logic               rcp_ready,
  input  logic               rcp_taken,
  output logic [21:0]        rcp_word,
  output logic               gain_ready,
  output logic [15:0]        gain
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    LOAD,
    RUN,
    RESOLVE_LOW,
    RESOLVE_HIGH,
    HOLD
  } state_t;

  typedef enum logic [2:0] {
    J_LINEAR,
    J_OFFSET,
    J_PRODUCT,
    J_TWO,
    J_STEP,
    J_GAIN,
    J_ROUND,
    J_NEGATE
  } job_t;

  localparam logic [16:0] SLOPE = 17'd30840;
  localparam logic [16:0] OFFSET = 17'd46261;
  localparam logic [15:0] TWO = 16'h8000;
  localparam logic [16:0] GAIN_QPSK = 17'd65536;
  localparam logic [16:0] GAIN_QAM = 17'd29309;

  state_t      state;
  job_t        job;
  logic        second;
  logic [4:0]  steps;
  logic [31:0] normalized;
  logic [4:0]  lead;
  logic [16:0] estimate;
  logic        negative;
  logic        oversized;

  // Shift-and-add multiplier, two multiplier bits a cycle. The upper part stays in carry-save
  // form while it runs, and the two bits that leave it each cycle are added at once.
  logic [16:0] multiplicand;
  logic [18:0] upper_sum;
  logic [18:0] upper_carry;
  logic        low_carry;
  logic [39:0] low;
  logic        negate_carry;
  logic [18:0] high;
  logic        resolve_carry;

  // Negate the multiplier bits of a negative gain sum on the way, as the inverse plus one.
  logic [1:0]  digit;
  logic [2:0]  negated;

  assign negated = {1'b0, ~low[1:0]} + {2'b00, negate_carry};
  assign digit = (job == J_GAIN && negative) ? negated[1:0] : low[1:0];

  logic [18:0] addend_one;
  logic [18:0] addend_two;
  logic [18:0] first_sum;
  logic [18:0] first_carry;
  logic [18:0] next_sum;
  logic [18:0] next_carry;

  assign addend_one = digit[0] ? {2'b00, multiplicand} : 19'd0;
  assign addend_two = digit[1] ? {1'b0, multiplicand, 1'b0} : 19'd0;
  assign first_sum = upper_sum ^ upper_carry ^ addend_one;
  assign first_carry = {(upper_sum[17:0] & upper_carry[17:0]) | (upper_sum[17:0] & addend_one[17:0])
                        | (upper_carry[17:0] & addend_one[17:0]), low_carry};
  assign next_sum = first_sum ^ first_carry ^ addend_two;
  assign next_carry = {(first_sum[17:0] & first_carry[17:0]) | (first_sum[17:0] & addend_two[17:0])
                       | (first_carry[17:0] & addend_two[17:0]), 1'b0};

  // resolve the upper part in two halves
  logic [10:0] low_half;
  logic [8:0]  high_half;

  assign low_half = {1'b0, upper_sum[9:0]} + {1'b0, upper_carry[9:0]} + {10'd0, low_carry};
  assign high_half = upper_sum[18:10] + upper_carry[18:10] + {8'd0, resolve_carry};

  // The step after a sum uses it as it is completed.
  logic [18:0] resolved;

  assign resolved = {high_half, high[9:0]};

  // round the scaled gain sum at bit 30
  logic        round_up;

  assign round_up = negative ? (low[29] & (|low[28:0])) : low[29];

  // sequence the linear start, two Newton steps and the gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= J_LINEAR;
      second <= 1'b0;
      steps <= 5'd0;
      rcp_ready <= 1'b0;
      gain_ready <= 1'b0;
    end else begin
      gain_ready <= 1'b0;
      case (state)
        IDLE: begin
          second <= 1'b0;
          if (pivot_start) begin
            state <= NORMALIZE;
            job <= J_LINEAR;
          end else if (gain_start) begin
            state <= LOAD;
            job <= J_GAIN;
          end
        end
        NORMALIZE: begin
          if (normalized[31]) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= RUN;
          steps <= (job == J_GAIN) ? 5'd20 : 5'd8;
        end
        RUN: begin
          steps <= steps - 5'd1;
          if (steps == 5'd1) begin
            state <= RESOLVE_LOW;
          end
        end
        RESOLVE_LOW: begin
          state <= RESOLVE_HIGH;
        end
        RESOLVE_HIGH: begin
          case (job)
            J_LINEAR: begin
              state <= RESOLVE_LOW;
              job <= J_OFFSET;
            end
            J_OFFSET: begin
              state <= LOAD;
              job <= J_PRODUCT;
            end
            J_PRODUCT: begin
              state <= RESOLVE_LOW;
              job <= J_TWO;
            end
            J_TWO: begin
              state <= LOAD;
              job <= J_STEP;
            end
            J_STEP: begin
              second <= 1'b1;
              if (second) begin
                state <= HOLD;
                rcp_ready <= 1'b1;
              end else begin
                state <= LOAD;
                job <= J_PRODUCT;
              end
            end
            J_GAIN: begin
              state <= RESOLVE_LOW;
              job <= J_ROUND;
            end
            J_ROUND: begin
              if (!oversized && negative && !(resolved[16] || (resolved[15] && resolved[14:0] != 15'd0))) begin
                state <= RESOLVE_LOW;
                job <= J_NEGATE;
              end else begin
                state <= IDLE;
                gain_ready <= 1'b1;
              end
            end
            default: begin
              state <= IDLE;
              gain_ready <= 1'b1;
            end
          endcase
        end
        HOLD: begin
          if (rcp_taken) begin
            rcp_ready <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        normalized <= {1'b0, pivot};
        lead <= 5'd0;
        negative <= gain_sum[39];
        low <= gain_sum;
      end
      NORMALIZE: begin
        if (!normalized[31]) begin
          normalized <= normalized << 1;
          lead <= lead + 5'd1;
        end
      end
      LOAD: begin
        upper_carry <= 19'd0;
        low_carry <= 1'b0;
        negate_carry <= 1'b1;
        case (job)
          J_LINEAR: begin
            multiplicand <= SLOPE;
            upper_sum <= 19'd32768;
            low <= {24'd0, normalized[31:16]};
          end
          J_PRODUCT: begin
            multiplicand <= estimate;
            upper_sum <= 19'd32768;
            low <= {24'd0, normalized[31:16]};
          end
          J_STEP: begin
            multiplicand <= estimate;
            upper_sum <= 19'd8192;
            low <= {24'd0, high[15:0]};
          end
          default: begin
            multiplicand <= qam ? GAIN_QAM : GAIN_QPSK;
            upper_sum <= 19'd0;
          end
        endcase
      end
      RUN: begin
        upper_sum <= {2'b00, next_sum[18:2]};
        upper_carry <= {2'b00, next_carry[18:2]};
        low_carry <= next_sum[1] & next_carry[1];
        low <= {next_sum[1] ^ next_carry[1], next_sum[0], low[39:2]};
        negate_carry <= negated[2];
      end
      RESOLVE_LOW: begin
        high[9:0] <= low_half[9:0];
        resolve_carry <= low_half[10];
      end
      RESOLVE_HIGH: begin
        high[18:10] <= high_half;
        upper_carry <= 19'd0;
        case (job)
          J_LINEAR: begin
            upper_sum <= {2'b00, OFFSET};
            upper_carry <= {2'b00, ~resolved[16:0]};
            low_carry <= 1'b1;
          end
          J_OFFSET: begin
            estimate <= resolved[16:0];
          end
          J_PRODUCT: begin
            upper_sum <= {3'b000, TWO};
            upper_carry <= {3'b000, ~resolved[15:0]};
            low_carry <= 1'b1;
          end
          J_STEP: begin
            estimate <= {resolved[14:0], low[39:38]};
          end
          J_GAIN: begin
            oversized <= resolved[17:6] != 12'd0;
            upper_sum <= {3'b000, resolved[5:0], low[39:30]};
            low_carry <= round_up;
          end
          J_ROUND: begin
            upper_sum <= {3'b000, ~resolved[15:0]};
            low_carry <= 1'b1;
            if (oversized || resolved[16] || (resolved[15] && (!negative || resolved[14:0] != 15'd0))) begin
              gain <= negative ? 16'h8000 : 16'h7fff;
            end else begin
              gain <= resolved[15:0];
            end
          end
          default: begin
            gain <= resolved[15:0];
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign busy = (state != IDLE) | rcp_ready;
  assign rcp_word = {lead, estimate};

endmodule
