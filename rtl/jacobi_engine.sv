// One group through both Jacobi passes. Pass 1 forms A = H^H H, finds the phase of a12 and
// the angle 2 theta with the CORDIC and quantizes them to the feedback index. Pass 2 takes the
// codebook precoder V, forms G = H V and writes W = S^-1 U^H of the left rotation that
// triangularizes G, with the LLR scales from sigma squared. Four multipliers feed a sum stage
// and a rounding stage, each product carrying its operation code down the pipeline.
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

  typedef enum logic [4:0] {
    OP_NONE,
    OP_B_RE,
    OP_B_IM,
    OP_A11,
    OP_A22,
    OP_GAIN,
    OP_G11_RE,
    OP_G11_IM,
    OP_G21_RE,
    OP_G21_IM,
    OP_G12_RE,
    OP_G12_IM,
    OP_G22_RE,
    OP_G22_IM,
    OP_NORM,
    OP_DET_RE,
    OP_DET_IM,
    OP_POWER,
    OP_ROW1_A,
    OP_ROW1_B,
    OP_SCALE1,
    OP_INVERSE,
    OP_ROW2_A,
    OP_ROW2_B
  } op_t;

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
          if (step == 6'd21) begin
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
          if (step == 6'd33) begin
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

  // datapath registers written by the rounding stage
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [17:0] a11;
  logic signed [17:0] a22;
  logic signed [21:0] twice_b;
  logic signed [11:0] g [8];
  logic [23:0]        norm;
  logic signed [25:0] det_re;
  logic signed [25:0] det_im;
  logic [22:0]        power;
  logic signed [11:0] inverse_re;
  logic signed [11:0] inverse_im;
  logic signed [7:0]  w [8];
  logic [7:0]         scale0;
  logic [7:0]         scale1;

  // normalization and reciprocal registers
  logic [11:0]        norm_mantissa;
  logic [4:0]         norm_zeros;
  logic [10:0]        norm_inverse;
  logic signed [11:0] d_re;
  logic signed [11:0] d_im;
  logic [4:0]         det_zeros;
  logic [11:0]        power_mantissa;
  logic [3:0]         power_exponent;
  logic [4:0]         row_one_shift;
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

  // issue schedule
  op_t issue;

  always_comb begin
    issue = OP_NONE;
    if (in_pass_one) begin
      case (step)
        6'd0:    issue = OP_B_RE;
        6'd1:    issue = OP_B_IM;
        6'd2:    issue = OP_A11;
        6'd3:    issue = OP_A22;
        6'd11:   issue = OP_GAIN;
        default: issue = OP_NONE;
      endcase
    end else if (in_pass_two) begin
      case (step)
        6'd0:    issue = OP_G11_RE;
        6'd1:    issue = OP_G11_IM;
        6'd2:    issue = OP_G21_RE;
        6'd3:    issue = OP_G21_IM;
        6'd4:    issue = OP_G12_RE;
        6'd5:    issue = OP_G12_IM;
        6'd6:    issue = OP_G22_RE;
        6'd7:    issue = OP_G22_IM;
        6'd8:    issue = OP_NORM;
        6'd10:   issue = OP_DET_RE;
        6'd11:   issue = OP_DET_IM;
        6'd15:   issue = OP_POWER;
        6'd20:   issue = OP_ROW1_A;
        6'd21:   issue = OP_ROW1_B;
        6'd22:   issue = OP_SCALE1;
        6'd26:   issue = OP_INVERSE;
        6'd29:   issue = OP_ROW2_A;
        6'd30:   issue = OP_ROW2_B;
        default: issue = OP_NONE;
      endcase
    end
  end

  // operand selection
  logic signed [11:0] operand_a [4];
  logic signed [11:0] operand_b [4];
  logic signed [11:0] gain_high;
  logic signed [11:0] gain_low;
  logic signed [11:0] reciprocal;

  assign gain_high = {1'b0, cordic_magnitude[21:11]};
  assign gain_low = {1'b0, cordic_magnitude[10:0]};
  assign reciprocal = {1'b0, divide_quotient};

  // row of H and column of V for an element of G
  logic [1:0] g_row;
  logic [1:0] g_column;
  logic       g_imaginary;

  assign g_row = (issue == OP_G21_RE || issue == OP_G21_IM || issue == OP_G22_RE || issue == OP_G22_IM) ? 2'd1 : 2'd0;
  assign g_column = (issue == OP_G12_RE || issue == OP_G12_IM || issue == OP_G22_RE || issue == OP_G22_IM) ? 2'd1 : 2'd0;
  assign g_imaginary = (issue == OP_G11_IM || issue == OP_G21_IM || issue == OP_G12_IM || issue == OP_G22_IM);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      operand_a[k] = 12'sd0;
      operand_b[k] = 12'sd0;
    end
    case (issue)
      OP_B_RE: begin
        operand_a[0] = h[0];
        operand_b[0] = h[2];
        operand_a[1] = h[1];
        operand_b[1] = h[3];
        operand_a[2] = h[4];
        operand_b[2] = h[6];
        operand_a[3] = h[5];
        operand_b[3] = h[7];
      end
      OP_B_IM: begin
        operand_a[0] = h[0];
        operand_b[0] = h[3];
        operand_a[1] = h[1];
        operand_b[1] = h[2];
        operand_a[2] = h[4];
        operand_b[2] = h[7];
        operand_a[3] = h[5];
        operand_b[3] = h[6];
      end
      OP_A11: begin
        operand_a[0] = h[0];
        operand_b[0] = h[0];
        operand_a[1] = h[1];
        operand_b[1] = h[1];
        operand_a[2] = h[4];
        operand_b[2] = h[4];
        operand_a[3] = h[5];
        operand_b[3] = h[5];
      end
      OP_A22: begin
        operand_a[0] = h[2];
        operand_b[0] = h[2];
        operand_a[1] = h[3];
        operand_b[1] = h[3];
        operand_a[2] = h[6];
        operand_b[2] = h[6];
        operand_a[3] = h[7];
        operand_b[3] = h[7];
      end
      OP_GAIN: begin
        operand_a[0] = gain_high;
        operand_b[0] = 12'sd1244;
        operand_a[2] = gain_low;
        operand_b[2] = 12'sd1244;
      end
      OP_G11_RE, OP_G11_IM, OP_G21_RE, OP_G21_IM, OP_G12_RE, OP_G12_IM, OP_G22_RE, OP_G22_IM: begin
        operand_a[0] = h[4*g_row];
        operand_a[1] = h[4*g_row + 1];
        operand_a[2] = h[4*g_row + 2];
        operand_a[3] = h[4*g_row + 3];
        if (g_imaginary) begin
          operand_b[0] = v[2*g_column + 1];
          operand_b[1] = v[2*g_column];
          operand_b[2] = v[4 + 2*g_column + 1];
          operand_b[3] = v[4 + 2*g_column];
        end else begin
          operand_b[0] = v[2*g_column];
          operand_b[1] = v[2*g_column + 1];
          operand_b[2] = v[4 + 2*g_column];
          operand_b[3] = v[4 + 2*g_column + 1];
        end
      end
      OP_NORM: begin
        operand_a[0] = g[0];
        operand_b[0] = g[0];
        operand_a[1] = g[1];
        operand_b[1] = g[1];
        operand_a[2] = g[4];
        operand_b[2] = g[4];
        operand_a[3] = g[5];
        operand_b[3] = g[5];
      end
      OP_DET_RE: begin
        operand_a[0] = g[0];
        operand_b[0] = g[6];
        operand_a[1] = g[1];
        operand_b[1] = g[7];
        operand_a[2] = g[2];
        operand_b[2] = g[4];
        operand_a[3] = g[3];
        operand_b[3] = g[5];
      end
      OP_DET_IM: begin
        operand_a[0] = g[0];
        operand_b[0] = g[7];
        operand_a[1] = g[1];
        operand_b[1] = g[6];
        operand_a[2] = g[2];
        operand_b[2] = g[5];
        operand_a[3] = g[3];
        operand_b[3] = g[4];
      end
      OP_POWER: begin
        operand_a[0] = d_re;
        operand_b[0] = d_re;
        operand_a[1] = d_im;
        operand_b[1] = d_im;
      end
      OP_ROW1_A: begin
        operand_a[0] = g[0];
        operand_b[0] = {1'b0, norm_inverse};
        operand_a[2] = g[1];
        operand_b[2] = {1'b0, norm_inverse};
      end
      OP_ROW1_B: begin
        operand_a[0] = g[4];
        operand_b[0] = {1'b0, norm_inverse};
        operand_a[2] = g[5];
        operand_b[2] = {1'b0, norm_inverse};
      end
      OP_SCALE1: begin
        operand_a[0] = {1'b0, power_mantissa[11:1]};
        operand_b[0] = {1'b0, norm_inverse};
      end
      OP_INVERSE: begin
        operand_a[0] = d_re;
        operand_b[0] = reciprocal;
        operand_a[2] = d_im;
        operand_b[2] = reciprocal;
      end
      OP_ROW2_A: begin
        operand_a[0] = g[4];
        operand_b[0] = inverse_re;
        operand_a[1] = g[5];
        operand_b[1] = inverse_im;
        operand_a[2] = g[4];
        operand_b[2] = inverse_im;
        operand_a[3] = g[5];
        operand_b[3] = inverse_re;
      end
      OP_ROW2_B: begin
        operand_a[0] = g[0];
        operand_b[0] = inverse_re;
        operand_a[1] = g[1];
        operand_b[1] = inverse_im;
        operand_a[2] = g[0];
        operand_b[2] = inverse_im;
        operand_a[3] = g[1];
        operand_b[3] = inverse_re;
      end
      default: begin
      end
    endcase
  end

  // multiply stage
  logic signed [23:0] product [4];
  op_t                sum_op;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= operand_a[k] * operand_b[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_op <= OP_NONE;
    end else begin
      sum_op <= issue;
    end
  end

  // sum stage: two signed pairs and their total
  logic [3:0]         negate;
  logic signed [24:0] pair_next [2];
  logic signed [24:0] pair [2];
  logic signed [25:0] total;
  op_t                round_op;

  always_comb begin
    case (sum_op)
      OP_B_IM:   negate = 4'b1010;
      OP_G11_RE: negate = 4'b1010;
      OP_G21_RE: negate = 4'b1010;
      OP_G12_RE: negate = 4'b1010;
      OP_G22_RE: negate = 4'b1010;
      OP_DET_RE: negate = 4'b0110;
      OP_DET_IM: negate = 4'b1100;
      OP_ROW1_A: negate = 4'b0100;
      OP_ROW1_B: negate = 4'b0100;
      OP_INVERSE: negate = 4'b0100;
      OP_ROW2_A: negate = 4'b1101;
      OP_ROW2_B: negate = 4'b0010;
      default:   negate = 4'b0000;
    endcase
  end

  logic signed [24:0] term [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[k] = negate[k] ? -25'(product[k]) : 25'(product[k]);
    end
    pair_next[0] = term[0] + term[1];
    pair_next[1] = term[2] + term[3];
  end

  always_ff @(posedge clk) begin
    pair[0] <= pair_next[0];
    pair[1] <= pair_next[1];
    total <= 26'(pair_next[0]) + 26'(pair_next[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_op <= OP_NONE;
    end else begin
      round_op <= sum_op;
    end
  end

  // rounding stage
  logic signed [7:0]  lane [2];
  logic [4:0]         lane_shift;
  logic signed [21:0] g_rounded;
  logic signed [11:0] g_next;
  logic [13:0]        scale0_sum;
  logic signed [24:0] inverse_sum [2];
  logic [7:0]         scale1_next;
  logic [22:0]        scale1_sum;

  assign lane_shift = (round_op == OP_ROW2_A || round_op == OP_ROW2_B) ? row_two_shift : row_one_shift;

  jacobi_round u_lane0 (
    .value  (pair[0]),
    .shift  (lane_shift),
    .result (lane[0])
  );

  jacobi_round u_lane1 (
    .value  (pair[1]),
    .shift  (lane_shift),
    .result (lane[1])
  );

  always_comb begin
    g_rounded = 22'(total + 26'sd8) >>> 4;
    if (g_rounded > 22'sd2047) begin
      g_next = 12'sd2047;
    end else if (g_rounded < -22'sd2047) begin
      g_next = -12'sd2047;
    end else begin
      g_next = g_rounded[11:0];
    end

    scale0_sum = 14'(({2'b00, total[23:0]} + 26'd1024) >> 11);
    inverse_sum[0] = (pair[0] + 25'sd1024) >>> 11;
    inverse_sum[1] = (pair[1] + 25'sd1024) >>> 11;

    // Products of a nonzero mantissa and reciprocal are at least 2^20, so shifts up to
    // 12 always saturate and shifts from 23 on always give zero.
    scale1_sum = 23'((pair[0][21:0] + (23'd1 << (scale_shift[4:0] - 5'd1))) >> scale_shift[4:0]);
    if (pair[0] == 25'sd0 || scale_shift > 8'sd22) begin
      scale1_next = 8'd0;
    end else if (scale_shift < 8'sd13 || scale1_sum > 23'd255) begin
      scale1_next = 8'd255;
    end else begin
      scale1_next = scale1_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    case (round_op)
      OP_B_RE:   b_re <= total[17:0];
      OP_B_IM:   b_im <= total[17:0];
      OP_A11:    a11 <= total[17:0];
      OP_A22:    a22 <= total[17:0];
      OP_GAIN:   twice_b <= 22'((pair[0] <<< 1) + ((pair[1] + 25'sd512) >>> 10));
      OP_G11_RE: g[0] <= g_next;
      OP_G11_IM: g[1] <= g_next;
      OP_G12_RE: g[2] <= g_next;
      OP_G12_IM: g[3] <= g_next;
      OP_G21_RE: g[4] <= g_next;
      OP_G21_IM: g[5] <= g_next;
      OP_G22_RE: g[6] <= g_next;
      OP_G22_IM: g[7] <= g_next;
      OP_NORM: begin
        norm <= total[23:0];
        scale0 <= (scale0_sum > 14'd255) ? 8'd255 : scale0_sum[7:0];
      end
      OP_DET_RE: det_re <= total;
      OP_DET_IM: det_im <= total;
      OP_POWER:  power <= total[22:0];
      OP_ROW1_A: begin
        w[0] <= lane[0];
        w[1] <= lane[1];
      end
      OP_ROW1_B: begin
        w[2] <= lane[0];
        w[3] <= lane[1];
      end
      OP_SCALE1: scale1 <= scale1_next;
      OP_INVERSE: begin
        inverse_re <= inverse_sum[0][11:0];
        inverse_im <= inverse_sum[1][11:0];
      end
      OP_ROW2_A: begin
        w[4] <= lane[0];
        w[5] <= lane[1];
      end
      OP_ROW2_B: begin
        w[6] <= lane[0];
        w[7] <= lane[1];
      end
      default: begin
      end
    endcase
  end

  // leading zeros of the norm, the determinant and its power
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

  logic [4:0]  norm_zeros_next;
  logic [23:0] norm_shifted;
  logic [23:0] det_re_size;
  logic [23:0] det_im_size;
  logic [4:0]  det_zeros_next;
  logic [23:0] det_re_shifted;
  logic [23:0] det_im_shifted;

  always_comb begin
    norm_zeros_next = leading_zeros(norm);
    norm_shifted = norm << norm_zeros_next;

    det_re_size = det_re[25] ? 24'(-det_re) : det_re[23:0];
    det_im_size = det_im[25] ? 24'(-det_im) : det_im[23:0];
    det_zeros_next = leading_zeros(det_re_size | det_im_size);
    det_re_shifted = det_re_size << det_zeros_next;
    det_im_shifted = det_im_size << det_zeros_next;
  end

  // pass 1 angles and the feedback index
  logic signed [15:0] phi;
  logic signed [18:0] theta_sum;
  logic [2:0]         theta_index;
  logic [15:0]        phi_sum;
  logic [5:0]         index;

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

  // step actions outside the multiplier pipeline
  always_comb begin
    cordic_load = 1'b0;
    cordic_x = 22'sd0;
    cordic_y = 22'sd0;
    if (in_pass_one && step == 6'd4) begin
      cordic_load = 1'b1;
      cordic_x = 22'(b_re) <<< 2;
      cordic_y = 22'(b_im) <<< 2;
    end else if (in_pass_one && step == 6'd14) begin
      cordic_load = 1'b1;
      cordic_x = 22'(a11 - a22) <<< 2;
      cordic_y = twice_b;
    end

    divide_start = 1'b0;
    divide_divisor = norm_mantissa;
    if (in_pass_two && step == 6'd12) begin
      divide_start = 1'b1;
    end else if (in_pass_two && step == 6'd19) begin
      divide_start = 1'b1;
      divide_divisor = power_mantissa;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pass_one && step == 6'd11) begin
      phi <= cordic_angle;
    end
    if (in_pass_one && step == 6'd21) begin
      index <= {theta_index, phi_sum[14:12]};
    end

    // n^2 to a 12-bit mantissa
    if (in_pass_two && step == 6'd11) begin
      norm_zeros <= norm_zeros_next;
      norm_mantissa <= norm_shifted[23:12];
      row_one_shift <= (norm_zeros_next > 5'd21) ? 5'd0 : 5'(5'd21 - norm_zeros_next);
    end

    // determinant to 12 bits, sign and magnitude
    if (in_pass_two && step == 6'd14) begin
      det_zeros <= det_zeros_next;
      d_re <= det_re[25] ? -12'({1'b0, det_re_shifted[23:13]}) : 12'({1'b0, det_re_shifted[23:13]});
      d_im <= det_im[25] ? -12'({1'b0, det_im_shifted[23:13]}) : 12'({1'b0, det_im_shifted[23:13]});
    end

    // |D|^2 to a 12-bit mantissa; it is zero or at least 2^20
    if (in_pass_two && step == 6'd18) begin
      if (power[22]) begin
        power_exponent <= 4'd11;
        power_mantissa <= power[22:11];
      end else if (power[21]) begin
        power_exponent <= 4'd10;
        power_mantissa <= power[21:10];
      end else begin
        power_exponent <= 4'd9;
        power_mantissa <= power[20:9];
      end
    end

    if (in_pass_two && step == 6'd19) begin
      norm_inverse <= divide_quotient;
    end

    // shifts of row 2 and scale 1 from the exponents
    if (in_pass_two && step == 6'd20) begin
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
