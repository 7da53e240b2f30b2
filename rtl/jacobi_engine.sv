// One group through both Jacobi passes. Pass 1 forms A = H^H H, finds the phase of a12 and
// the angle 2 theta with the CORDIC and quantizes them to the feedback index. Pass 2 takes the
// codebook precoder V, forms G = H V and writes W = S^-1 U^H of the left rotation that
// triangularizes G, with the LLR scales from sigma squared. A fixed schedule loads the
// operands of two multipliers, whose products feed one accumulator, and a finishing stage
// three cycles after each issue rounds, normalizes or stores what the accumulator holds.
module jacobi_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  output logic        t_request,
  input  logic        t_grant,
  input  logic        t_data_valid,
  input  logic [63:0] t_data,

  output logic        q_request,
  output logic [5:0]  q_index,
  input  logic        q_grant,
  input  logic        q_response_valid,
  input  logic [63:0] q_response_matrix,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_matrix,
  output logic [15:0] result_scales
);

  typedef enum logic [2:0] {
    IDLE,
    CHANNEL_REQUEST,
    CHANNEL_WAIT,
    PASS_ONE,
    PRECODER_REQUEST,
    PRECODER_WAIT,
    PASS_TWO,
    RESULT
  } state_t;

  // what the finishing stage does with the accumulator
  typedef enum logic [4:0] {
    KEEP,
    TO_B_RE,
    TO_DIFFERENCE,
    TO_G0,
    TO_G1,
    TO_G2,
    TO_G3,
    TO_G4,
    TO_G5,
    TO_G6,
    TO_G7,
    TO_NORM,
    TO_DET_RE,
    TO_DET_IM,
    TO_POWER,
    TO_W0,
    TO_W1,
    TO_W2,
    TO_W3,
    TO_W4,
    TO_W5,
    TO_W6,
    TO_W7,
    TO_SCALE1,
    TO_INVERSE_RE,
    TO_INVERSE_IM
  } target_t;

  localparam logic [5:0] PASS_ONE_LAST = 6'd35;
  localparam logic [5:0] PASS_TWO_LAST = 6'd50;

  state_t state;
  logic [5:0] step;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHANNEL_REQUEST;
          end
        end
        CHANNEL_REQUEST: begin
          if (t_grant) begin
            state <= CHANNEL_WAIT;
          end
        end
        CHANNEL_WAIT: begin
          if (t_data_valid) begin
            state <= PASS_ONE;
            step <= 6'd0;
          end
        end
        PASS_ONE: begin
          if (step == PASS_ONE_LAST) begin
            state <= PRECODER_REQUEST;
          end else begin
            step <= step + 6'd1;
          end
        end
        PRECODER_REQUEST: begin
          if (q_grant) begin
            state <= PRECODER_WAIT;
          end
        end
        PRECODER_WAIT: begin
          if (q_response_valid) begin
            state <= PASS_TWO;
            step <= 6'd0;
          end
        end
        PASS_TWO: begin
          if (step == PASS_TWO_LAST) begin
            state <= RESULT;
          end else begin
            step <= step + 6'd1;
          end
        end
        default: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign t_request = (state == CHANNEL_REQUEST);
  assign q_request = (state == PRECODER_REQUEST);
  assign result_valid = (state == RESULT);

  logic in_pass_one;
  logic in_pass_two;

  assign in_pass_one = (state == PASS_ONE);
  assign in_pass_two = (state == PASS_TWO);

  // channel and precoder words, eight codes each in matrix order
  logic signed [7:0] h [8];
  logic signed [7:0] v [8];

  always_ff @(posedge clk) begin
    if (state == CHANNEL_WAIT && t_data_valid) begin
      for (int k = 0; k < 8; k++) begin
        h[k] <= t_data[8*k +: 8];
      end
    end
    if (state == PRECODER_WAIT && q_response_valid) begin
      for (int k = 0; k < 8; k++) begin
        v[k] <= q_response_matrix[8*k +: 8];
      end
    end
  end

  // registers written by the finishing stage
  logic signed [17:0] b_re;
  logic signed [17:0] difference;
  logic signed [11:0] g [8];
  logic [11:0]        norm_mantissa;
  logic [4:0]         norm_zeros;
  logic [4:0]         row_one_shift;
  logic [23:0]        det_re_size;
  logic [23:0]        det_im_size;
  logic               det_re_negative;
  logic               det_im_negative;
  logic [11:0]        power_mantissa;
  logic [3:0]         power_exponent;
  logic signed [11:0] inverse_re;
  logic signed [11:0] inverse_im;
  logic signed [7:0]  w [8];
  logic [7:0]         scale0;
  logic [7:0]         scale1;

  // registers written by steps
  logic signed [15:0] phi;
  logic [5:0]         index;
  logic signed [11:0] d_re;
  logic signed [11:0] d_im;
  logic [4:0]         det_zeros;
  logic [10:0]        norm_inverse;
  logic [4:0]         row_two_shift;
  logic signed [7:0]  scale_shift;

  // CORDIC and divider
  logic               cordic_load;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic signed [21:0] cordic_magnitude;
  logic signed [15:0] cordic_angle;
  logic               divide_start;
  logic [11:0]        divide_divisor;
  logic [10:0]        divide_quotient;

  jacobi_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (cordic_load),
    .load_x    (cordic_x),
    .load_y    (cordic_y),
    .magnitude (cordic_magnitude),
    .angle     (cordic_angle)
  );

  jacobi_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (divide_divisor),
    .quotient (divide_quotient)
  );

  // Element k of G comes from row k[2] of H and column k[1] of V; k[0] picks the imaginary
  // part. Pass 2 forms them in the order g11, g21, g12, g22 so that n^2 can start early.
  logic [2:0] element;
  logic       half;
  logic [2:0] h_base;
  logic [2:0] v_base;

  always_comb begin
    case (step[3:1])
      3'd0:    element = 3'd0;
      3'd1:    element = 3'd1;
      3'd2:    element = 3'd4;
      3'd3:    element = 3'd5;
      3'd4:    element = 3'd2;
      3'd5:    element = 3'd3;
      3'd6:    element = 3'd6;
      default: element = 3'd7;
    endcase
    half = step[0];
    h_base = {element[2], half, 1'b0};
    v_base = {half, element[1], 1'b0};
  end

  // issue schedule: operands, signs and the finishing target
  logic signed [11:0] operand_a [2];
  logic signed [11:0] operand_b [2];
  logic [1:0]         issue_negate;
  logic               issue_clear;
  logic               issue_gain;
  target_t            issue_target;
  logic signed [11:0] reciprocal;
  logic signed [11:0] inverse;

  assign reciprocal = {1'b0, norm_inverse};
  assign inverse = {1'b0, divide_quotient};

  always_comb begin
    operand_a[0] = 12'sd0;
    operand_b[0] = 12'sd0;
    operand_a[1] = 12'sd0;
    operand_b[1] = 12'sd0;
    issue_negate = 2'b00;
    issue_clear = 1'b1;
    issue_gain = 1'b0;
    issue_target = KEEP;

    if (in_pass_one) begin
      case (step)
        // b.re
        6'd0: begin
          operand_a[0] = h[0];
          operand_b[0] = h[2];
          operand_a[1] = h[1];
          operand_b[1] = h[3];
        end
        6'd1: begin
          operand_a[0] = h[4];
          operand_b[0] = h[6];
          operand_a[1] = h[5];
          operand_b[1] = h[7];
          issue_clear = 1'b0;
          issue_target = TO_B_RE;
        end

        // b.im, loaded into the CORDIC from the accumulator
        6'd2: begin
          operand_a[0] = h[0];
          operand_b[0] = h[3];
          operand_a[1] = h[1];
          operand_b[1] = h[2];
          issue_negate = 2'b10;
        end
        6'd3: begin
          operand_a[0] = h[4];
          operand_b[0] = h[7];
          operand_a[1] = h[5];
          operand_b[1] = h[6];
          issue_negate = 2'b10;
          issue_clear = 1'b0;
        end

        // a11 - a22
        6'd4: begin
          operand_a[0] = h[0];
          operand_b[0] = h[0];
          operand_a[1] = h[1];
          operand_b[1] = h[1];
        end
        6'd5: begin
          operand_a[0] = h[4];
          operand_b[0] = h[4];
          operand_a[1] = h[5];
          operand_b[1] = h[5];
          issue_clear = 1'b0;
        end
        6'd6: begin
          operand_a[0] = h[2];
          operand_b[0] = h[2];
          operand_a[1] = h[3];
          operand_b[1] = h[3];
          issue_negate = 2'b11;
          issue_clear = 1'b0;
        end
        6'd7: begin
          operand_a[0] = h[6];
          operand_b[0] = h[6];
          operand_a[1] = h[7];
          operand_b[1] = h[7];
          issue_negate = 2'b11;
          issue_clear = 1'b0;
          issue_target = TO_DIFFERENCE;
        end

        // gain compensation of the magnitude, split at bit 11
        6'd19: begin
          operand_a[0] = {1'b0, cordic_magnitude[21:11]};
          operand_b[0] = 12'sd1244;
          operand_a[1] = {1'b0, cordic_magnitude[10:0]};
          operand_b[1] = 12'sd1244;
          issue_gain = 1'b1;
        end
        default: begin
        end
      endcase
    end

    if (in_pass_two) begin
      if (step < 6'd16) begin
        // G = H V, one element in two steps
        operand_a[0] = h[h_base];
        operand_a[1] = h[h_base + 3'd1];
        if (element[0]) begin
          operand_b[0] = v[v_base + 3'd1];
          operand_b[1] = v[v_base];
        end else begin
          operand_b[0] = v[v_base];
          operand_b[1] = v[v_base + 3'd1];
          issue_negate = 2'b10;
        end
        issue_clear = ~half;
        if (half) begin
          issue_target = target_t'(TO_G0 + element);
        end
      end else begin
        case (step)
          // n^2
          6'd16: begin
            operand_a[0] = g[0];
            operand_b[0] = g[0];
            operand_a[1] = g[1];
            operand_b[1] = g[1];
          end
          6'd17: begin
            operand_a[0] = g[4];
            operand_b[0] = g[4];
            operand_a[1] = g[5];
            operand_b[1] = g[5];
            issue_clear = 1'b0;
            issue_target = TO_NORM;
          end

          // det G, the g22 products last because g22 comes last
          6'd18: begin
            operand_a[0] = g[2];
            operand_b[0] = g[4];
            operand_a[1] = g[3];
            operand_b[1] = g[5];
            issue_negate = 2'b01;
          end
          6'd19: begin
            operand_a[0] = g[0];
            operand_b[0] = g[6];
            operand_a[1] = g[1];
            operand_b[1] = g[7];
            issue_negate = 2'b10;
            issue_clear = 1'b0;
            issue_target = TO_DET_RE;
          end
          6'd20: begin
            operand_a[0] = g[2];
            operand_b[0] = g[5];
            operand_a[1] = g[3];
            operand_b[1] = g[4];
            issue_negate = 2'b11;
          end
          6'd21: begin
            operand_a[0] = g[0];
            operand_b[0] = g[7];
            operand_a[1] = g[1];
            operand_b[1] = g[6];
            issue_clear = 1'b0;
            issue_target = TO_DET_IM;
          end

          // |D|^2
          6'd28: begin
            operand_a[0] = d_re;
            operand_b[0] = d_re;
            operand_a[1] = d_im;
            operand_b[1] = d_im;
            issue_target = TO_POWER;
          end

          // row 1
          6'd29: begin
            operand_a[0] = g[0];
            operand_b[0] = reciprocal;
            issue_target = TO_W0;
          end
          6'd30: begin
            operand_a[0] = g[1];
            operand_b[0] = reciprocal;
            issue_negate = 2'b01;
            issue_target = TO_W1;
          end
          6'd31: begin
            operand_a[0] = g[4];
            operand_b[0] = reciprocal;
            issue_target = TO_W2;
          end
          6'd32: begin
            operand_a[0] = g[5];
            operand_b[0] = reciprocal;
            issue_negate = 2'b01;
            issue_target = TO_W3;
          end

          // scale 1
          6'd33: begin
            operand_a[0] = {1'b0, power_mantissa[11:1]};
            operand_b[0] = reciprocal;
            issue_target = TO_SCALE1;
          end

          // 1/det
          6'd39: begin
            operand_a[0] = d_re;
            operand_b[0] = inverse;
            issue_target = TO_INVERSE_RE;
          end
          6'd40: begin
            operand_a[0] = d_im;
            operand_b[0] = inverse;
            issue_negate = 2'b01;
            issue_target = TO_INVERSE_IM;
          end

          // row 2
          6'd44: begin
            operand_a[0] = g[4];
            operand_b[0] = inverse_re;
            operand_a[1] = g[5];
            operand_b[1] = inverse_im;
            issue_negate = 2'b01;
            issue_target = TO_W4;
          end
          6'd45: begin
            operand_a[0] = g[4];
            operand_b[0] = inverse_im;
            operand_a[1] = g[5];
            operand_b[1] = inverse_re;
            issue_negate = 2'b11;
            issue_target = TO_W5;
          end
          6'd46: begin
            operand_a[0] = g[0];
            operand_b[0] = inverse_re;
            operand_a[1] = g[1];
            operand_b[1] = inverse_im;
            issue_negate = 2'b10;
            issue_target = TO_W6;
          end
          6'd47: begin
            operand_a[0] = g[0];
            operand_b[0] = inverse_im;
            operand_a[1] = g[1];
            operand_b[1] = inverse_re;
            issue_target = TO_W7;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // operand stage
  logic signed [11:0] factor_a [2];
  logic signed [11:0] factor_b [2];
  logic [1:0]         multiply_negate;
  logic               multiply_clear;
  logic               multiply_gain;
  target_t            multiply_target;

  always_ff @(posedge clk) begin
    factor_a[0] <= operand_a[0];
    factor_b[0] <= operand_b[0];
    factor_a[1] <= operand_a[1];
    factor_b[1] <= operand_b[1];
    multiply_negate <= issue_negate;
    multiply_clear <= issue_clear;
    multiply_gain <= issue_gain;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_target <= KEEP;
    end else begin
      multiply_target <= issue_target;
    end
  end

  // multiply stage
  logic signed [23:0] product [2];
  logic [1:0]         sum_negate;
  logic               sum_clear;
  logic               sum_gain;
  target_t            sum_target;

  always_ff @(posedge clk) begin
    product[0] <= factor_a[0] * factor_b[0];
    product[1] <= factor_a[1] * factor_b[1];
    sum_negate <= multiply_negate;
    sum_clear <= multiply_clear;
    sum_gain <= multiply_gain;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_target <= KEEP;
    end else begin
      sum_target <= multiply_target;
    end
  end

  // accumulate stage
  logic signed [25:0] accumulator;
  logic signed [25:0] term [2];
  logic signed [25:0] twice_b;
  target_t            finish_target;

  // A negated product enters as its complement plus a carry, so the sum is one adder tree.
  always_comb begin
    term[0] = sum_negate[0] ? ~26'(product[0]) : 26'(product[0]);
    term[1] = sum_negate[1] ? ~26'(product[1]) : 26'(product[1]);
    twice_b = (26'(product[0]) <<< 1) + (26'(product[1]) >>> 10) + 26'(product[1][9]);
  end

  always_ff @(posedge clk) begin
    if (sum_gain) begin
      accumulator <= twice_b;
    end else if (sum_clear) begin
      accumulator <= term[0] + term[1] + 26'(sum_negate[0]) + 26'(sum_negate[1]);
    end else begin
      accumulator <= accumulator + term[0] + term[1] + 26'(sum_negate[0]) + 26'(sum_negate[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_target <= KEEP;
    end else begin
      finish_target <= sum_target;
    end
  end

  // rounding shift picked one stage early
  logic [4:0] lane_shift;
  logic       lane_unsigned;

  always_ff @(posedge clk) begin
    lane_unsigned <= (sum_target == TO_SCALE1);
    if (sum_target == TO_SCALE1) begin
      lane_shift <= scale_shift[4:0];
    end else if (sum_target >= TO_W4 && sum_target <= TO_W7) begin
      lane_shift <= row_two_shift;
    end else begin
      lane_shift <= row_one_shift;
    end
  end

  // finishing stage
  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    logic [4:0] zeros;
    zeros = 5'd24;
    for (int k = 0; k < 24; k++) begin
      if (value[k]) begin
        zeros = 5'(23 - k);
      end
    end
    return zeros;
  endfunction

  logic signed [21:0] g_rounded;
  logic signed [11:0] g_next;
  logic [14:0]        scale0_sum;
  logic [23:0]        size_next;
  logic signed [25:0] inverse_sum;
  logic [7:0]         scale1_next;
  logic [7:0]         lane;

  // one normalizer for n^2 and the two parts of the determinant
  logic [23:0]        normalize_value;
  logic [4:0]         normalize_zeros;
  logic [4:0]         value_zeros;
  logic [23:0]        normalized;
  logic               normalize_det_re;
  logic               normalize_det_im;

  assign normalize_det_re = in_pass_two && step == 6'd26;
  assign normalize_det_im = in_pass_two && step == 6'd27;

  always_comb begin
    if (normalize_det_re) begin
      normalize_value = det_re_size;
    end else if (normalize_det_im) begin
      normalize_value = det_im_size;
    end else begin
      normalize_value = accumulator[23:0];
    end
    value_zeros = leading_zeros(accumulator[23:0]);
    normalize_zeros = (normalize_det_re || normalize_det_im) ? det_zeros : value_zeros;
    normalized = normalize_value << normalize_zeros;
  end

  always_comb begin
    g_rounded = 22'(accumulator >>> 4) + 22'(accumulator[3]);
    if (g_rounded > 22'sd2047) begin
      g_next = 12'sd2047;
    end else if (g_rounded < -22'sd2047) begin
      g_next = -12'sd2047;
    end else begin
      g_next = g_rounded[11:0];
    end

    scale0_sum = 15'(accumulator[23:11]) + 15'(accumulator[10]);

    size_next = accumulator[25] ? 24'(-accumulator) : accumulator[23:0];
    inverse_sum = (accumulator >>> 11) + 26'(accumulator[10]);

    // Products of a nonzero mantissa and reciprocal are at least 2^20, so shifts up to
    // 12 always saturate and shifts from 23 on always give zero.
    if (accumulator == 26'sd0 || scale_shift > 8'sd22) begin
      scale1_next = 8'd0;
    end else if (scale_shift < 8'sd13) begin
      scale1_next = 8'd255;
    end else begin
      scale1_next = lane;
    end

  end

  jacobi_round u_lane (
    .value           (accumulator[24:0]),
    .shift           (lane_shift),
    .unsigned_result (lane_unsigned),
    .result          (lane)
  );

  always_ff @(posedge clk) begin
    case (finish_target)
      TO_B_RE:       b_re <= accumulator[17:0];
      TO_DIFFERENCE: difference <= accumulator[17:0];
      TO_G0:         g[0] <= g_next;
      TO_G1:         g[1] <= g_next;
      TO_G2:         g[2] <= g_next;
      TO_G3:         g[3] <= g_next;
      TO_G4:         g[4] <= g_next;
      TO_G5:         g[5] <= g_next;
      TO_G6:         g[6] <= g_next;
      TO_G7:         g[7] <= g_next;
      TO_NORM: begin
        norm_zeros <= value_zeros;
        norm_mantissa <= normalized[23:12];
        row_one_shift <= (value_zeros > 5'd21) ? 5'd0 : 5'(5'd21 - value_zeros);
        scale0 <= (scale0_sum > 15'd255) ? 8'd255 : scale0_sum[7:0];
      end
      TO_DET_RE: begin
        det_re_size <= size_next;
        det_re_negative <= accumulator[25];
      end
      TO_DET_IM: begin
        det_im_size <= size_next;
        det_im_negative <= accumulator[25];
      end
      TO_POWER: begin
        // |D|^2 is zero or at least 2^20
        if (accumulator[22]) begin
          power_exponent <= 4'd11;
          power_mantissa <= accumulator[22:11];
        end else if (accumulator[21]) begin
          power_exponent <= 4'd10;
          power_mantissa <= accumulator[21:10];
        end else begin
          power_exponent <= 4'd9;
          power_mantissa <= accumulator[20:9];
        end
      end
      TO_W0:         w[0] <= lane;
      TO_W1:         w[1] <= lane;
      TO_W2:         w[2] <= lane;
      TO_W3:         w[3] <= lane;
      TO_W4:         w[4] <= lane;
      TO_W5:         w[5] <= lane;
      TO_W6:         w[6] <= lane;
      TO_W7:         w[7] <= lane;
      TO_SCALE1:     scale1 <= scale1_next;
      TO_INVERSE_RE: inverse_re <= inverse_sum[11:0];
      TO_INVERSE_IM: inverse_im <= inverse_sum[11:0];
      default: begin
      end
    endcase
  end

  // determinant to 12 bits, one exponent for both parts
  logic [11:0] det_part;
  logic        det_part_negative;

  assign det_part_negative = normalize_det_re ? det_re_negative : det_im_negative;
  assign det_part = det_part_negative ? -12'({1'b0, normalized[23:13]}) : 12'({1'b0, normalized[23:13]});

  // feedback index from the two angles
  logic signed [18:0] theta_sum;
  logic [2:0]         theta_index;
  logic [15:0]        phi_sum;

  always_comb begin
    theta_sum = (19'(cordic_angle) <<< 3) - 19'(cordic_angle) + 19'sd8192;
    if (theta_sum[18]) begin
      theta_index = 3'd0;
    end else if (theta_sum[17:14] > 4'd7) begin
      theta_index = 3'd7;
    end else begin
      theta_index = theta_sum[16:14];
    end
    phi_sum = phi + 16'sd2048;
  end

  assign q_index = index;

  // CORDIC loads and divider starts
  always_comb begin
    cordic_load = 1'b0;
    cordic_x = 22'(b_re) <<< 2;
    cordic_y = 22'(accumulator) <<< 2;
    if (in_pass_one && step == 6'd6) begin
      cordic_load = 1'b1;
    end else if (in_pass_one && step == 6'd22) begin
      cordic_load = 1'b1;
      cordic_x = 22'(difference) <<< 2;
      cordic_y = 22'(accumulator);
    end

    divide_start = 1'b0;
    divide_divisor = norm_mantissa;
    if (in_pass_two && step == 6'd21) begin
      divide_start = 1'b1;
    end else if (in_pass_two && step == 6'd32) begin
      divide_start = 1'b1;
      divide_divisor = power_mantissa;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pass_one && step == 6'd19) begin
      phi <= cordic_angle;
    end
    if (in_pass_one && step == PASS_ONE_LAST) begin
      index <= {theta_index, phi_sum[14:12]};
    end

    if (in_pass_two && step == 6'd25) begin
      det_zeros <= leading_zeros(det_re_size | det_im_size);
    end
    if (normalize_det_re) begin
      d_re <= det_part;
    end
    if (normalize_det_im) begin
      d_im <= det_part;
    end
    if (in_pass_two && step == 6'd28) begin
      norm_inverse <= divide_quotient;
    end

    // shifts of row 2 and scale 1 from the exponents
    if (in_pass_two && step == 6'd32) begin
      if (5'd11 + 5'(power_exponent) > det_zeros) begin
        row_two_shift <= 5'd11 + 5'(power_exponent) - det_zeros;
      end else begin
        row_two_shift <= 5'd0;
      end
      scale_shift <= 8'sd18 - 8'(norm_zeros) - 8'(power_exponent) + (8'(det_zeros) <<< 1);
    end
  end

  // result
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result_matrix[8*k +: 8] = w[k];
    end
    result_scales = {scale1, scale0};
  end

endmodule
