// ===========================================================================
// rmsc_solver.sv : guided-filter gain and offset of one colour
// ===========================================================================

module rmsc_solver
  import rmsc_pkg::*;
#(
  parameter int DIV_QBITS    = 3,
  parameter int WINDOW_QUADS = 4,
  parameter int CONTEXT_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [CONTEXT_BITS-1:0] in_context,
  input  logic [15:0]             sum_white,
  input  logic [15:0]             sum_color,
  input  logic [29:0]             sum_white_white,
  input  logic [29:0]             sum_white_color,
  input  logic [EPSILON_BITS-1:0] epsilon,
  output logic                    out_valid,
  output logic [CONTEXT_BITS-1:0] out_context,
  output logic [GAIN_BITS-1:0]    gain,
  output logic [OFFSET_BITS-1:0]  offset
);

  // Pipeline depth
  // Input, scaling and gain take one stage each, the moments and the offset
  // two each. The offset register is followed by the stages that the divider
  // does not use, so the latency is the same for every DIV_QBITS.
  localparam int QUOTIENT_BITS  = 10;
  localparam int DIVIDER_STAGES = (QUOTIENT_BITS + DIV_QBITS - 1) / DIV_QBITS;
  localparam int OUTPUT_STAGES  = SOLVER_LATENCY - 6 - DIVIDER_STAGES;

  // Product split
  // Each 16 x 16 product is split by the bits of its second factor into a
  // low and a high part, summed in successive stages, because the whole
  // product and its sum do not fit in one clock.
  localparam int LOW_BITS  = 9;
  localparam int HIGH_BITS = 16 - LOW_BITS;

  // Window constants
  localparam int                 WINDOW_SHIFT  = $clog2(WINDOW_QUADS);
  localparam int                 EPSILON_SHIFT = 2 + 2 * WINDOW_SHIFT;
  localparam int                 OFFSET_SHIFT  = 11 + WINDOW_SHIFT;
  localparam logic signed [17:0] WHITE_CENTRE  = 18'(4096 * WINDOW_QUADS);
  localparam logic signed [27:0] OFFSET_BIAS   = 28'(512 * WINDOW_QUADS * 2050);

  // ==========================================================================
  // Valid and context
  // ==========================================================================

  logic                    valid_pipe   [SOLVER_LATENCY];
  logic [CONTEXT_BITS-1:0] context_pipe [SOLVER_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SOLVER_LATENCY; stage++) begin
        valid_pipe[stage]   <= 1'b0;
        context_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe[0]   <= in_valid;
      context_pipe[0] <= in_context;
      for (int stage = 1; stage < SOLVER_LATENCY; stage++) begin
        valid_pipe[stage]   <= valid_pipe[stage-1];
        context_pipe[stage] <= context_pipe[stage-1];
      end
    end
  end

  assign out_valid   = valid_pipe[SOLVER_LATENCY-1];
  assign out_context = context_pipe[SOLVER_LATENCY-1];

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [15:0] input_sum_white;
  logic [15:0] input_sum_color;
  logic [29:0] input_sum_white_white;
  logic [29:0] input_sum_white_color;
  logic [15:0] input_epsilon;

  always_ff @(posedge clk) begin
    input_sum_white       <= sum_white;
    input_sum_color       <= sum_color;
    input_sum_white_white <= sum_white_white;
    input_sum_white_color <= sum_white_color;
    input_epsilon         <= epsilon;
  end

  // ==========================================================================
  // Moments
  // ==========================================================================

  // Low products
  // Only the bits that the low products reach are summed here, and the upper
  // bits of the window sums join in the next stage, so the carry chain of
  // this stage is as short as the low product. The low parts can be
  // negative. The epsilon term lies wholly in the low part.
  localparam int LOW_WIDTH   = 16 + LOW_BITS;
  localparam int UPPER_WIDTH = 34 - LOW_WIDTH;

  if (EPSILON_SHIFT + EPSILON_BITS > LOW_WIDTH) begin : g_epsilon_check
    $error("epsilon term wider than the low product");
  end

  logic [LOW_WIDTH-1:0]        white_square_low;
  logic [LOW_WIDTH-1:0]        white_color_low;
  logic [33:0]                 white_white_scaled;
  logic [33:0]                 white_color_scaled;
  logic [LOW_WIDTH-1:0]        epsilon_scaled;
  logic signed [LOW_WIDTH+1:0] divisor_low;
  logic signed [LOW_WIDTH+1:0] covariance_low;

  always_comb begin
    white_square_low   = input_sum_white * input_sum_white[LOW_BITS-1:0];
    white_color_low    = input_sum_white * input_sum_color[LOW_BITS-1:0];
    white_white_scaled = 34'(input_sum_white_white) << WINDOW_SHIFT;
    white_color_scaled = 34'(input_sum_white_color) << WINDOW_SHIFT;
    epsilon_scaled     = LOW_WIDTH'(input_epsilon) << EPSILON_SHIFT;
    divisor_low        = signed'((LOW_WIDTH+2)'(white_white_scaled[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(epsilon_scaled) - (LOW_WIDTH+2)'(white_square_low));
    covariance_low     = signed'((LOW_WIDTH+2)'(white_color_scaled[LOW_WIDTH-1:0]) - (LOW_WIDTH+2)'(white_color_low));
  end

  logic signed [LOW_WIDTH+1:0] partial_divisor;
  logic signed [LOW_WIDTH+1:0] partial_covariance;
  logic [UPPER_WIDTH-1:0]      partial_white_white;
  logic [UPPER_WIDTH-1:0]      partial_white_color;
  logic [15:0]                 partial_sum_white;
  logic [15:0]                 partial_sum_color;

  always_ff @(posedge clk) begin
    partial_divisor     <= divisor_low;
    partial_covariance  <= covariance_low;
    partial_white_white <= white_white_scaled[33:LOW_WIDTH];
    partial_white_color <= white_color_scaled[33:LOW_WIDTH];
    partial_sum_white   <= input_sum_white;
    partial_sum_color   <= input_sum_color;
  end

  // High products
  logic [15+HIGH_BITS:0] white_square_high;
  logic [15+HIGH_BITS:0] white_color_high;
  logic [33:0]           divisor;
  logic signed [33:0]    covariance;

  always_comb begin
    white_square_high = partial_sum_white * partial_sum_white[15:LOW_BITS];
    white_color_high  = partial_sum_white * partial_sum_color[15:LOW_BITS];
    divisor           = (34'(partial_white_white) << LOW_WIDTH) + 34'(partial_divisor) - (34'(white_square_high) << LOW_BITS);
    covariance        = signed'((34'(partial_white_color) << LOW_WIDTH) + 34'(partial_covariance) - (34'(white_color_high) << LOW_BITS));
  end

  logic [33:0]        moment_divisor;
  logic signed [33:0] moment_covariance;
  logic [15:0]        moment_sum_white;
  logic [15:0]        moment_sum_color;

  always_ff @(posedge clk) begin
    moment_divisor    <= divisor;
    moment_covariance <= covariance;
    moment_sum_white  <= partial_sum_white;
    moment_sum_color  <= partial_sum_color;
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // Shift to 16 divisor bits
  // The covariance magnitude is taken as its ones' complement, with no carry
  // chain. The one that a negative covariance lacks reaches the shifted
  // dividend only when every bit shifted out is zero in the covariance, and
  // it is added in the divider. The clip and that test compare bit counts
  // with the shift amount.
  logic [4:0]  scale_shift;
  logic [32:0] covariance_ones;
  logic [5:0]  covariance_length;
  logic [5:0]  covariance_trailing;
  logic        dividend_large;
  logic        dividend_low_zero;

  always_comb begin
    scale_shift = '0;
    for (int bit_index = 16; bit_index < 34; bit_index++) begin
      if (moment_divisor[bit_index]) begin
        scale_shift = 5'(bit_index - 15);
      end
    end
    covariance_ones   = 33'(moment_covariance) ^ {33{moment_covariance[33]}};
    covariance_length = '0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (covariance_ones[bit_index]) begin
        covariance_length = 6'(bit_index + 1);
      end
    end
    covariance_trailing = 6'd34;
    for (int bit_index = 33; bit_index >= 0; bit_index--) begin
      if (moment_covariance[bit_index]) begin
        covariance_trailing = 6'(bit_index);
      end
    end
    dividend_large    = covariance_length > 6'(scale_shift) + 6'd17;
    dividend_low_zero = covariance_trailing >= 6'(scale_shift);
  end

  // Shifters
  // The shift is made in steps of four through one-hot selects, then by the
  // last two bits, to keep the fanout of each select line low.
  localparam int COARSE_STEPS = 5;

  logic [COARSE_STEPS-1:0] coarse_select;
  logic [18:0]             divisor_coarse;
  logic [19:0]             dividend_coarse;
  logic [15:0]             divisor_next;
  logic [16:0]             dividend_shifted;

  always_comb begin
    divisor_coarse  = '0;
    dividend_coarse = '0;
    for (int step = 0; step < COARSE_STEPS; step++) begin
      coarse_select[step] = scale_shift[4:2] == 3'(step);
      divisor_coarse      = divisor_coarse | ({19{coarse_select[step]}} & 19'(moment_divisor >> (4 * step)));
      dividend_coarse     = dividend_coarse | ({20{coarse_select[step]}} & 20'(covariance_ones >> (4 * step)));
    end
    divisor_next     = 16'(divisor_coarse >> scale_shift[1:0]);
    dividend_shifted = 17'(dividend_coarse >> scale_shift[1:0]);
  end

  // Dividend clip
  // A dividend of 2^17 or more is at least twice any 16-bit divisor, so it is
  // clipped to all ones and the divider reports saturation.
  logic [16:0] dividend_next;
  logic        dividend_carry_next;

  assign dividend_next       = dividend_large ? '1 : dividend_shifted;
  assign dividend_carry_next = moment_covariance[33] && dividend_low_zero;

  logic [15:0] scaled_divisor;
  logic [16:0] scaled_dividend;
  logic        scaled_carry;
  logic        scaled_zero;
  logic        scaled_negative;
  logic [15:0] scaled_sum_white;
  logic [15:0] scaled_sum_color;

  always_ff @(posedge clk) begin
    scaled_divisor   <= divisor_next;
    scaled_dividend  <= dividend_next;
    scaled_carry     <= dividend_carry_next;
    scaled_zero      <= moment_divisor == '0;
    scaled_negative  <= moment_covariance[33];
    scaled_sum_white <= moment_sum_white;
    scaled_sum_color <= moment_sum_color;
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic [9:0] quotient;
  logic       saturated;

  rmsc_div #(
    .DIV_QBITS (DIV_QBITS)
  ) u_div (
    .clk            (clk),
    .dividend       (scaled_dividend),
    .dividend_carry (scaled_carry),
    .divisor        (scaled_divisor),
    .quotient       (quotient),
    .saturated      (saturated)
  );

  // Side data alongside the divider
  logic        divide_zero      [DIVIDER_STAGES];
  logic        divide_negative  [DIVIDER_STAGES];
  logic [15:0] divide_sum_white [DIVIDER_STAGES];
  logic [15:0] divide_sum_color [DIVIDER_STAGES];

  always_ff @(posedge clk) begin
    divide_zero[0]      <= scaled_zero;
    divide_negative[0]  <= scaled_negative;
    divide_sum_white[0] <= scaled_sum_white;
    divide_sum_color[0] <= scaled_sum_color;
    for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
      divide_zero[stage]      <= divide_zero[stage-1];
      divide_negative[stage]  <= divide_negative[stage-1];
      divide_sum_white[stage] <= divide_sum_white[stage-1];
      divide_sum_color[stage] <= divide_sum_color[stage-1];
    end
  end

  // ==========================================================================
  // Gain
  // ==========================================================================

  // Round and saturate
  logic [9:0] magnitude;
  logic [9:0] gain_next;

  always_comb begin
    magnitude = saturated ? 10'd512 : 10'((11'(quotient) + 11'd1) >> 1);
    if (divide_zero[DIVIDER_STAGES-1]) begin
      gain_next = '0;
    end else if (divide_negative[DIVIDER_STAGES-1]) begin
      gain_next = -magnitude;
    end else if (magnitude[9]) begin
      gain_next = 10'd511;
    end else begin
      gain_next = magnitude;
    end
  end

  logic signed [9:0] gain_value;
  logic [15:0]       gain_sum_white;
  logic [15:0]       gain_sum_color;

  always_ff @(posedge clk) begin
    gain_value     <= signed'(gain_next);
    gain_sum_white <= divide_sum_white[DIVIDER_STAGES-1];
    gain_sum_color <= divide_sum_color[DIVIDER_STAGES-1];
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  // Offset numerator
  logic signed [17:0] white_centred;
  logic signed [27:0] gain_product;
  logic signed [27:0] numerator;

  always_comb begin
    white_centred = signed'(18'(gain_sum_white)) - WHITE_CENTRE;
    gain_product  = gain_value * white_centred;
    numerator     = signed'(28'(gain_sum_color) << 8) + OFFSET_BIAS - gain_product;
  end

  logic signed [9:0]  offset_gain;
  logic signed [27:0] offset_numerator;

  always_ff @(posedge clk) begin
    offset_gain      <= gain_value;
    offset_numerator <= numerator;
  end

  // Offset code about mid-scale
  logic signed [27:0] offset_scaled;
  logic [10:0]        offset_next;

  always_comb begin
    offset_scaled = offset_numerator >>> OFFSET_SHIFT;
    if (offset_scaled < 0) begin
      offset_next = '0;
    end else if (offset_scaled > 28'sd2047) begin
      offset_next = 11'd2047;
    end else begin
      offset_next = offset_scaled[10:0];
    end
  end

  // Output registers, padded to the fixed latency
  logic [9:0]  output_gain   [OUTPUT_STAGES];
  logic [10:0] output_offset [OUTPUT_STAGES];

  always_ff @(posedge clk) begin
    output_gain[0]   <= offset_gain;
    output_offset[0] <= offset_next;
    for (int stage = 1; stage < OUTPUT_STAGES; stage++) begin
      output_gain[stage]   <= output_gain[stage-1];
      output_offset[stage] <= output_offset[stage-1];
    end
  end

  assign gain   = output_gain[OUTPUT_STAGES-1];
  assign offset = output_offset[OUTPUT_STAGES-1];

endmodule
