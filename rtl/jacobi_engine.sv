// One group through both Jacobi passes. Pass 1 forms A = H^H H, finds the phase of a12 and
// the angle 2 theta with the CORDIC and quantizes them to the feedback index. Pass 2 takes the
// codebook precoder V, forms G = H V and writes W = S^-1 U^H of the left rotation that
// triangularizes G, with the LLR scales from sigma squared. A fixed schedule, decoded one cycle
// ahead into registers, loads the operands of two multipliers, whose partial products are summed
// and then accumulated, and a finishing stage four cycles after each issue rounds, normalizes or
// stores what the accumulator holds.
module jacobi_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // multiplier operands
  typedef enum logic [5:0] {
    ZERO,
    H0,
    H1,
    H2,
    H3,
    H4,
    H5,
    H6,
    H7,
    V0,
    V1,
    V2,
    V3,
    V4,
    V5,
    V6,
    V7,
    G0,
    G1,
    G2,
    G3,
    G4,
    G5,
    G6,
    G7,
    RECIPROCAL,
    INVERSE,
    INVERSE_RE,
    INVERSE_IM,
    DET_RE,
    DET_IM,
    POWER_HALF,
    MAGNITUDE_HIGH,
    MAGNITUDE_LOW,
    GAIN,
    TWICE_GAIN,
    ONE,
    ROUNDING
  } source_t;

  // how the accumulator takes the products
  typedef enum logic [1:0] {
    CLEAR,
    ADD,
    SHIFT
  } mode_t;

  localparam logic [5:0] PASS_ONE_LAST = 6'd40;
  localparam logic [5:0] PASS_TWO_LAST = 6'd56;

  state_t     state;
  state_t     state_next;
  logic [5:0] step;
  logic [5:0] step_next;

  // sequencer
  always_comb begin
    state_next = state;
    step_next = step;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = CHANNEL_REQUEST;
        end
      end
      CHANNEL_REQUEST: begin
        if (t_grant) begin
          state_next = CHANNEL_WAIT;
        end
      end
      CHANNEL_WAIT: begin
        if (t_data_valid) begin
          state_next = PASS_ONE;
          step_next = 6'd0;
        end
      end
      PASS_ONE: begin
        if (step == PASS_ONE_LAST) begin
          state_next = PRECODER_REQUEST;
        end else begin
          step_next = step + 6'd1;
        end
      end
      PRECODER_REQUEST: begin
        if (q_grant) begin
          state_next = PRECODER_WAIT;
        end
      end
      PRECODER_WAIT: begin
        if (q_response_valid) begin
          state_next = PASS_TWO;
          step_next = 6'd0;
        end
      end
      PASS_TWO: begin
        if (step == PASS_TWO_LAST) begin
          state_next = RESULT;
        end else begin
          step_next = step + 6'd1;
        end
      end
      default: begin
        if (result_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 6'd0;
    end else begin
      state <= state_next;
      step <= step_next;
    end
  end

  assign t_request = (state == CHANNEL_REQUEST);
  assign q_request = (state == PRECODER_REQUEST);
  assign result_valid = (state == RESULT);

  // Channel and precoder words, eight codes each in matrix order. Each is clocked in every
  // cycle of its wait state, which ends with the valid word, so the late valid inputs
  // reach no clock gate.
  logic signed [7:0] h [8];
  logic signed [7:0] v [8];
  logic              channel_clk;
  logic              precoder_clk;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (state == CHANNEL_WAIT),
    .scan_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  clock_gate u_precoder_gate (
    .clk         (clk),
    .enable      (state == PRECODER_WAIT),
    .scan_enable (scan_en),
    .gated_clk   (precoder_clk)
  );

  always_ff @(posedge channel_clk) begin
    for (int k = 0; k < 8; k++) begin
      h[k] <= t_data[8*k +: 8];
    end
  end

  always_ff @(posedge precoder_clk) begin
    for (int k = 0; k < 8; k++) begin
      v[k] <= q_response_matrix[8*k +: 8];
    end
  end

  // registers written by the finishing stage
  logic signed [17:0] b_re;
  logic signed [17:0] difference;
  logic signed [11:0] g [8];
  logic [23:0]        norm_value;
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
  logic               scale1_empty;
  logic               scale1_full;

  // registers written by steps
  logic signed [15:0] phi;
  logic [5:0]         index;
  logic [11:0]        norm_mantissa;
  logic [10:0]        det_re_mantissa;
  logic [10:0]        det_im_mantissa;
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

  // The schedule is decoded from the step that comes next, so that every operand select,
  // sign and strobe leaves a register at the start of its own step.
  logic       upcoming_one;
  logic       upcoming_two;
  logic [2:0] element;
  logic       half;
  logic [2:0] h_base;
  logic [2:0] v_base;

  assign upcoming_one = (state_next == PASS_ONE);
  assign upcoming_two = (state_next == PASS_TWO);

  // Element k of G comes from row k[2] of H and column k[1] of V; k[0] picks the imaginary
  // part. Pass 2 forms them in the order g11, g21, g12, g22 so that n^2 can start early.
  always_comb begin
    case (step_next[3:1])
      3'd0:    element = 3'd0;
      3'd1:    element = 3'd1;
      3'd2:    element = 3'd4;
      3'd3:    element = 3'd5;
      3'd4:    element = 3'd2;
      3'd5:    element = 3'd3;
      3'd6:    element = 3'd6;
      default: element = 3'd7;
    endcase
    half = step_next[0];
    h_base = {element[2], half, 1'b0};
    v_base = {half, element[1], 1'b0};
  end

  // issue schedule: operand sources, signs, accumulator mode and the finishing target
  source_t   issue_a [2];
  source_t   issue_b [2];
  logic [1:0] issue_negate;
  mode_t     issue_mode;
  target_t   issue_target;

  always_comb begin
    issue_a[0] = ZERO;
    issue_b[0] = ZERO;
    issue_a[1] = ZERO;
    issue_b[1] = ZERO;
    issue_negate = 2'b00;
    issue_mode = CLEAR;
    issue_target = KEEP;

    if (upcoming_one) begin
      case (step_next)
        // b.re
        6'd0: begin
          issue_a[0] = H0;
          issue_b[0] = H2;
          issue_a[1] = H1;
          issue_b[1] = H3;
        end
        6'd1: begin
          issue_a[0] = H4;
          issue_b[0] = H6;
          issue_a[1] = H5;
          issue_b[1] = H7;
          issue_mode = ADD;
          issue_target = TO_B_RE;
        end

        // b.im, loaded into the CORDIC from the accumulator
        6'd2: begin
          issue_a[0] = H0;
          issue_b[0] = H3;
          issue_a[1] = H1;
          issue_b[1] = H2;
          issue_negate = 2'b10;
        end
        6'd3: begin
          issue_a[0] = H4;
          issue_b[0] = H7;
          issue_a[1] = H5;
          issue_b[1] = H6;
          issue_negate = 2'b10;
          issue_mode = ADD;
        end

        // a11 - a22
        6'd4: begin
          issue_a[0] = H0;
          issue_b[0] = H0;
          issue_a[1] = H1;
          issue_b[1] = H1;
        end
        6'd5: begin
          issue_a[0] = H4;
          issue_b[0] = H4;
          issue_a[1] = H5;
          issue_b[1] = H5;
          issue_mode = ADD;
        end
        6'd6: begin
          issue_a[0] = H2;
          issue_b[0] = H2;
          issue_a[1] = H3;
          issue_b[1] = H3;
          issue_negate = 2'b11;
          issue_mode = ADD;
        end
        6'd7: begin
          issue_a[0] = H6;
          issue_b[0] = H6;
          issue_a[1] = H7;
          issue_b[1] = H7;
          issue_negate = 2'b11;
          issue_mode = ADD;
          issue_target = TO_DIFFERENCE;
        end

        // Gain compensation of the magnitude, split at bit 11. The low part is rounded at
        // bit 10 first, and the accumulator shifts it down while it adds the high part.
        6'd21: begin
          issue_a[0] = MAGNITUDE_LOW;
          issue_b[0] = GAIN;
          issue_a[1] = ONE;
          issue_b[1] = ROUNDING;
        end
        6'd22: begin
          issue_a[0] = MAGNITUDE_HIGH;
          issue_b[0] = TWICE_GAIN;
          issue_mode = SHIFT;
        end
        default: begin
        end
      endcase
    end

    if (upcoming_two) begin
      if (step_next < 6'd16) begin
        // G = H V, one element in two steps
        issue_a[0] = source_t'(H0 + h_base);
        issue_a[1] = source_t'(H1 + h_base);
        if (element[0]) begin
          issue_b[0] = source_t'(V1 + v_base);
          issue_b[1] = source_t'(V0 + v_base);
        end else begin
          issue_b[0] = source_t'(V0 + v_base);
          issue_b[1] = source_t'(V1 + v_base);
          issue_negate = 2'b10;
        end
        if (half) begin
          issue_mode = ADD;
          issue_target = target_t'(TO_G0 + element);
        end
      end else begin
        case (step_next)
          // n^2
          6'd16: begin
            issue_a[0] = G0;
            issue_b[0] = G0;
            issue_a[1] = G1;
            issue_b[1] = G1;
          end
          6'd17: begin
            issue_a[0] = G4;
            issue_b[0] = G4;
            issue_a[1] = G5;
            issue_b[1] = G5;
            issue_mode = ADD;
            issue_target = TO_NORM;
          end

          // det G, the g22 products last because g22 comes last. Step 19 adds nothing and
          // only waits for g22.
          6'd18: begin
            issue_a[0] = G2;
            issue_b[0] = G4;
            issue_a[1] = G3;
            issue_b[1] = G5;
            issue_negate = 2'b01;
          end
          6'd19: begin
            issue_mode = ADD;
          end
          6'd20: begin
            issue_a[0] = G0;
            issue_b[0] = G6;
            issue_a[1] = G1;
            issue_b[1] = G7;
            issue_negate = 2'b10;
            issue_mode = ADD;
            issue_target = TO_DET_RE;
          end
          6'd21: begin
            issue_a[0] = G2;
            issue_b[0] = G5;
            issue_a[1] = G3;
            issue_b[1] = G4;
            issue_negate = 2'b11;
          end
          6'd22: begin
            issue_a[0] = G0;
            issue_b[0] = G7;
            issue_a[1] = G1;
            issue_b[1] = G6;
            issue_mode = ADD;
            issue_target = TO_DET_IM;
          end

          // |D|^2 from the magnitudes, since the signs drop out
          6'd30: begin
            issue_a[0] = DET_RE;
            issue_b[0] = DET_RE;
            issue_a[1] = DET_IM;
            issue_b[1] = DET_IM;
            issue_target = TO_POWER;
          end

          // row 1
          6'd31: begin
            issue_a[0] = G0;
            issue_b[0] = RECIPROCAL;
            issue_target = TO_W0;
          end
          6'd32: begin
            issue_a[0] = G1;
            issue_b[0] = RECIPROCAL;
            issue_negate = 2'b01;
            issue_target = TO_W1;
          end
          6'd33: begin
            issue_a[0] = G4;
            issue_b[0] = RECIPROCAL;
            issue_target = TO_W2;
          end
          6'd34: begin
            issue_a[0] = G5;
            issue_b[0] = RECIPROCAL;
            issue_negate = 2'b01;
            issue_target = TO_W3;
          end

          // scale 1
          6'd35: begin
            issue_a[0] = POWER_HALF;
            issue_b[0] = RECIPROCAL;
            issue_target = TO_SCALE1;
          end

          // 1/det, with the sign of each part of D applied as a negation
          6'd42: begin
            issue_a[0] = DET_RE;
            issue_b[0] = INVERSE;
            issue_negate = {1'b0, det_re_negative};
            issue_target = TO_INVERSE_RE;
          end
          6'd43: begin
            issue_a[0] = DET_IM;
            issue_b[0] = INVERSE;
            issue_negate = {1'b0, ~det_im_negative};
            issue_target = TO_INVERSE_IM;
          end

          // row 2
          6'd48: begin
            issue_a[0] = G4;
            issue_b[0] = INVERSE_RE;
            issue_a[1] = G5;
            issue_b[1] = INVERSE_IM;
            issue_negate = 2'b01;
            issue_target = TO_W4;
          end
          6'd49: begin
            issue_a[0] = G4;
            issue_b[0] = INVERSE_IM;
            issue_a[1] = G5;
            issue_b[1] = INVERSE_RE;
            issue_negate = 2'b11;
            issue_target = TO_W5;
          end
          6'd50: begin
            issue_a[0] = G0;
            issue_b[0] = INVERSE_RE;
            issue_a[1] = G1;
            issue_b[1] = INVERSE_IM;
            issue_negate = 2'b10;
            issue_target = TO_W6;
          end
          6'd51: begin
            issue_a[0] = G0;
            issue_b[0] = INVERSE_IM;
            issue_a[1] = G1;
            issue_b[1] = INVERSE_RE;
            issue_target = TO_W7;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // strobes of the steps outside the multiplier pipeline
  logic upcoming_load_first;
  logic upcoming_load_second;
  logic upcoming_phi;
  logic upcoming_index;
  logic upcoming_normalize_norm;
  logic upcoming_divide_first;
  logic upcoming_det_zeros;
  logic upcoming_normalize_det_re;
  logic upcoming_normalize_det_im;
  logic upcoming_norm_inverse;
  logic upcoming_divide_second;

  assign upcoming_load_first = upcoming_one && step_next == 6'd7;
  assign upcoming_phi = upcoming_one && step_next == 6'd21;
  assign upcoming_load_second = upcoming_one && step_next == 6'd26;
  assign upcoming_index = upcoming_one && step_next == PASS_ONE_LAST;
  assign upcoming_normalize_norm = upcoming_two && step_next == 6'd22;
  assign upcoming_divide_first = upcoming_two && step_next == 6'd23;
  assign upcoming_det_zeros = upcoming_two && step_next == 6'd27;
  assign upcoming_normalize_det_re = upcoming_two && step_next == 6'd28;
  assign upcoming_normalize_det_im = upcoming_two && step_next == 6'd29;
  assign upcoming_norm_inverse = upcoming_two && step_next == 6'd30;
  assign upcoming_divide_second = upcoming_two && step_next == 6'd35;

  // schedule registers
  source_t    select_a [2];
  source_t    select_b [2];
  logic [1:0] select_negate;
  mode_t      select_mode;
  target_t    select_target;
  logic       load_second;
  logic       capture_phi;
  logic       capture_index;
  logic       normalize_norm;
  logic       divide_first;
  logic       capture_det_zeros;
  logic       normalize_det_re;
  logic       normalize_det_im;
  logic       capture_norm_inverse;
  logic       divide_second;

  always_ff @(posedge clk) begin
    select_a[0] <= issue_a[0];
    select_b[0] <= issue_b[0];
    select_a[1] <= issue_a[1];
    select_b[1] <= issue_b[1];
    select_negate <= issue_negate;
    select_mode <= issue_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_target <= KEEP;
      cordic_load <= 1'b0;
      load_second <= 1'b0;
      capture_phi <= 1'b0;
      capture_index <= 1'b0;
      normalize_norm <= 1'b0;
      divide_first <= 1'b0;
      capture_det_zeros <= 1'b0;
      normalize_det_re <= 1'b0;
      normalize_det_im <= 1'b0;
      capture_norm_inverse <= 1'b0;
      divide_second <= 1'b0;
    end else begin
      select_target <= issue_target;
      cordic_load <= upcoming_load_first | upcoming_load_second;
      load_second <= upcoming_load_second;
      capture_phi <= upcoming_phi;
      capture_index <= upcoming_index;
      normalize_norm <= upcoming_normalize_norm;
      divide_first <= upcoming_divide_first;
      capture_det_zeros <= upcoming_det_zeros;
      normalize_det_re <= upcoming_normalize_det_re;
      normalize_det_im <= upcoming_normalize_det_im;
      capture_norm_inverse <= upcoming_norm_inverse;
      divide_second <= upcoming_divide_second;
    end
  end

  // operand selection
  logic signed [11:0] operand_a [2];
  logic signed [12:0] operand_b [2];
  logic signed [11:0] det_re_operand;
  logic signed [11:0] det_im_operand;
  logic signed [11:0] reciprocal;
  logic signed [11:0] inverse;

  assign det_re_operand = {1'b0, det_re_mantissa};
  assign det_im_operand = {1'b0, det_im_mantissa};
  assign reciprocal = {1'b0, norm_inverse};
  assign inverse = {1'b0, divide_quotient};

  always_comb begin
    case (select_a[0])
      H0:             operand_a[0] = h[0];
      H2:             operand_a[0] = h[2];
      H4:             operand_a[0] = h[4];
      H6:             operand_a[0] = h[6];
      G0:             operand_a[0] = g[0];
      G1:             operand_a[0] = g[1];
      G2:             operand_a[0] = g[2];
      G4:             operand_a[0] = g[4];
      G5:             operand_a[0] = g[5];
      DET_RE:         operand_a[0] = det_re_operand;
      DET_IM:         operand_a[0] = det_im_operand;
      POWER_HALF:     operand_a[0] = {1'b0, power_mantissa[11:1]};
      MAGNITUDE_HIGH: operand_a[0] = {1'b0, cordic_magnitude[21:11]};
      MAGNITUDE_LOW:  operand_a[0] = {1'b0, cordic_magnitude[10:0]};
      default:        operand_a[0] = 12'sd0;
    endcase

    case (select_a[1])
      H1:      operand_a[1] = h[1];
      H3:      operand_a[1] = h[3];
      H5:      operand_a[1] = h[5];
      H7:      operand_a[1] = h[7];
      G1:      operand_a[1] = g[1];
      G3:      operand_a[1] = g[3];
      G5:      operand_a[1] = g[5];
      DET_IM:  operand_a[1] = det_im_operand;
      ONE:     operand_a[1] = 12'sd1;
      default: operand_a[1] = 12'sd0;
    endcase

    case (select_b[0])
      H0:         operand_b[0] = h[0];
      H2:         operand_b[0] = h[2];
      H3:         operand_b[0] = h[3];
      H4:         operand_b[0] = h[4];
      H6:         operand_b[0] = h[6];
      H7:         operand_b[0] = h[7];
      V0:         operand_b[0] = v[0];
      V1:         operand_b[0] = v[1];
      V2:         operand_b[0] = v[2];
      V3:         operand_b[0] = v[3];
      V4:         operand_b[0] = v[4];
      V5:         operand_b[0] = v[5];
      V6:         operand_b[0] = v[6];
      V7:         operand_b[0] = v[7];
      G0:         operand_b[0] = g[0];
      G4:         operand_b[0] = g[4];
      G5:         operand_b[0] = g[5];
      G6:         operand_b[0] = g[6];
      G7:         operand_b[0] = g[7];
      RECIPROCAL: operand_b[0] = reciprocal;
      INVERSE:    operand_b[0] = inverse;
      INVERSE_RE: operand_b[0] = inverse_re;
      INVERSE_IM: operand_b[0] = inverse_im;
      DET_RE:     operand_b[0] = det_re_operand;
      GAIN:       operand_b[0] = 13'sd1244;
      TWICE_GAIN: operand_b[0] = 13'sd2488;
      default:    operand_b[0] = 13'sd0;
    endcase

    case (select_b[1])
      H1:         operand_b[1] = h[1];
      H2:         operand_b[1] = h[2];
      H3:         operand_b[1] = h[3];
      H5:         operand_b[1] = h[5];
      H6:         operand_b[1] = h[6];
      H7:         operand_b[1] = h[7];
      V0:         operand_b[1] = v[0];
      V1:         operand_b[1] = v[1];
      V2:         operand_b[1] = v[2];
      V3:         operand_b[1] = v[3];
      V4:         operand_b[1] = v[4];
      V5:         operand_b[1] = v[5];
      V6:         operand_b[1] = v[6];
      V7:         operand_b[1] = v[7];
      G1:         operand_b[1] = g[1];
      G4:         operand_b[1] = g[4];
      G5:         operand_b[1] = g[5];
      G6:         operand_b[1] = g[6];
      G7:         operand_b[1] = g[7];
      INVERSE_RE: operand_b[1] = inverse_re;
      INVERSE_IM: operand_b[1] = inverse_im;
      DET_IM:     operand_b[1] = det_im_operand;
      ROUNDING:   operand_b[1] = 13'sd512;
      default:    operand_b[1] = 13'sd0;
    endcase
  end

  // Operand stage. A negated product is formed by negating its second factor, which is one
  // bit wider so that -2048 can be negated.
  logic signed [11:0] factor_a [2];
  logic signed [12:0] factor_b [2];
  mode_t              multiply_mode;
  target_t            multiply_target;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      factor_a[k] <= operand_a[k];
      factor_b[k] <= select_negate[k] ? -operand_b[k] : operand_b[k];
    end
    multiply_mode <= select_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_target <= KEEP;
    end else begin
      multiply_target <= select_target;
    end
  end

  // multiply stage, each product as two partial products on the halves of its second factor
  logic signed [18:0] product_high [2];
  logic signed [18:0] product_low [2];
  mode_t              partial_mode;
  target_t            partial_target;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      product_high[k] <= factor_a[k] * $signed(factor_b[k][12:6]);
      product_low[k] <= factor_a[k] * $signed({1'b0, factor_b[k][5:0]});
    end
    partial_mode <= multiply_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_target <= KEEP;
    end else begin
      partial_target <= multiply_target;
    end
  end

  // both products from their four partial products
  logic signed [25:0] product_sum;
  mode_t              sum_mode;
  target_t            sum_target;

  always_ff @(posedge clk) begin
    product_sum <= (26'(product_high[0]) <<< 6) + 26'(product_low[0])
                 + (26'(product_high[1]) <<< 6) + 26'(product_low[1]);
    sum_mode <= partial_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_target <= KEEP;
    end else begin
      sum_target <= partial_target;
    end
  end

  // accumulate stage
  logic signed [25:0] accumulator;
  logic signed [25:0] base;
  target_t            finish_target;

  always_comb begin
    case (sum_mode)
      ADD:     base = accumulator;
      SHIFT:   base = accumulator >>> 10;
      default: base = 26'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    accumulator <= base + product_sum;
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

  // The saturation limits of G are compared on the accumulator itself, beside the increment.
  logic               g_high;
  logic               g_low;
  logic signed [11:0] g_next;
  logic               scale0_full;
  logic [23:0]        size_next;
  logic [11:0]        inverse_next;
  logic [4:0]         value_zeros;

  always_comb begin
    g_high = (accumulator > 26'sd32759);
    g_low = (accumulator < -26'sd32760);
    if (g_high) begin
      g_next = 12'sd2047;
    end else if (g_low) begin
      g_next = -12'sd2047;
    end else begin
      g_next = accumulator[15:4] + 12'(accumulator[3]);
    end

    scale0_full = (accumulator[23:10] >= 14'd511);
    size_next = accumulator[25] ? 24'(-accumulator) : accumulator[23:0];
    inverse_next = accumulator[22:11] + 12'(accumulator[10]);
    value_zeros = leading_zeros(accumulator[23:0]);
  end

  // The rounding lane is two stages deep, so the W and scale 1 targets land one cycle later.
  logic [7:0] lane;
  target_t    lane_target;

  jacobi_round u_lane (
    .clk             (clk),
    .value           (accumulator[24:0]),
    .shift           (lane_shift),
    .unsigned_result (lane_unsigned),
    .result          (lane)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_target <= KEEP;
    end else if (finish_target >= TO_W0 && finish_target <= TO_SCALE1) begin
      lane_target <= finish_target;
    end else begin
      lane_target <= KEEP;
    end
  end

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
      TO_SCALE1: begin
        // Products of a nonzero mantissa and reciprocal are at least 2^20, so shifts up to
        // 12 always saturate and shifts from 23 on always give zero.
        scale1_empty <= (accumulator == 26'sd0 || scale_shift > 8'sd22);
        scale1_full <= (scale_shift < 8'sd13);
      end
      TO_INVERSE_RE: inverse_re <= inverse_next;
      TO_INVERSE_IM: inverse_im <= inverse_next;
      default: begin
      end
    endcase

    case (lane_target)
      TO_W0:     w[0] <= lane;
      TO_W1:     w[1] <= lane;
      TO_W2:     w[2] <= lane;
      TO_W3:     w[3] <= lane;
      TO_W4:     w[4] <= lane;
      TO_W5:     w[5] <= lane;
      TO_W6:     w[6] <= lane;
      TO_W7:     w[7] <= lane;
      TO_SCALE1: scale1 <= scale1_empty ? 8'd0 : (scale1_full ? 8'd255 : lane);
      default: begin
      end
    endcase
  end

  // n^2 and the two parts of det G, each on a clock that runs only for its target
  logic norm_clk;
  logic det_re_clk;
  logic det_im_clk;

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (finish_target == TO_NORM),
    .scan_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  clock_gate u_det_re_gate (
    .clk         (clk),
    .enable      (finish_target == TO_DET_RE),
    .scan_enable (scan_en),
    .gated_clk   (det_re_clk)
  );

  clock_gate u_det_im_gate (
    .clk         (clk),
    .enable      (finish_target == TO_DET_IM),
    .scan_enable (scan_en),
    .gated_clk   (det_im_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_value <= accumulator[23:0];
    norm_zeros <= value_zeros;
    row_one_shift <= (value_zeros > 5'd21) ? 5'd0 : 5'(5'd21 - value_zeros);
    scale0 <= scale0_full ? 8'd255 : accumulator[18:11] + 8'(accumulator[10]);
  end

  always_ff @(posedge det_re_clk) begin
    det_re_size <= size_next;
    det_re_negative <= accumulator[25];
  end

  always_ff @(posedge det_im_clk) begin
    det_im_size <= size_next;
    det_im_negative <= accumulator[25];
  end

  // one normalizer for n^2 and the two parts of the determinant
  logic [23:0] normalize_value;
  logic [4:0]  normalize_zeros;
  logic [23:0] normalized;

  always_comb begin
    if (normalize_det_re) begin
      normalize_value = det_re_size;
    end else if (normalize_det_im) begin
      normalize_value = det_im_size;
    end else begin
      normalize_value = norm_value;
    end
    normalize_zeros = normalize_norm ? norm_zeros : det_zeros;
    normalized = normalize_value << normalize_zeros;
  end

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
  assign cordic_x = load_second ? (22'(difference) <<< 2) : (22'(b_re) <<< 2);
  assign cordic_y = load_second ? 22'(accumulator) : (22'(accumulator) <<< 2);
  assign divide_start = divide_first | divide_second;
  assign divide_divisor = divide_second ? power_mantissa : norm_mantissa;

  always_ff @(posedge clk) begin
    if (capture_phi) begin
      phi <= cordic_angle;
    end
    if (capture_index) begin
      index <= {theta_index, phi_sum[14:12]};
    end

    if (normalize_norm) begin
      norm_mantissa <= normalized[23:12];
    end
    if (capture_det_zeros) begin
      det_zeros <= leading_zeros(det_re_size | det_im_size);
    end
    if (normalize_det_re) begin
      det_re_mantissa <= normalized[23:13];
    end
    if (normalize_det_im) begin
      det_im_mantissa <= normalized[23:13];
    end
    if (capture_norm_inverse) begin
      norm_inverse <= divide_quotient;
    end

    // shifts of row 2 and scale 1 from the exponents
    if (divide_second) begin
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
