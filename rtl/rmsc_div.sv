// ===========================================================================
// rmsc_div.sv : pipelined divider of the solver gain
// ===========================================================================

module rmsc_div #(
  parameter int DIV_QBITS = 3
) (
  input  logic        clk,
  input  logic [16:0] dividend,
  input  logic        dividend_carry,
  input  logic [15:0] divisor,
  output logic [9:0]  quotient,
  output logic        saturated
);

  // Stage sizes
  // The first stage takes the bits left over when DIV_QBITS does not divide
  // the quotient width, so every later stage has exactly DIV_QBITS bits.
  localparam int QUOTIENT_BITS  = 10;
  localparam int REMAINDER_BITS = 17;
  localparam int STAGES         = (QUOTIENT_BITS + DIV_QBITS - 1) / DIV_QBITS;
  localparam int FIRST_BITS     = QUOTIENT_BITS - (STAGES - 1) * DIV_QBITS;

  // Stage registers
  // The remainder stays below twice the divisor, so each stage compares with
  // multiples of twice the divisor, and the ten quotient bits are
  // floor(dividend * 512 / divisor).
  logic [REMAINDER_BITS-1:0] remainder        [1:STAGES];
  logic [15:0]               stage_divisor    [1:STAGES];
  logic [QUOTIENT_BITS-1:0]  partial_quotient [1:STAGES];
  logic                      saturation       [1:STAGES];

  // Input
  // The dividend is dividend + dividend_carry, so that the solver can pass a
  // ones' complement magnitude. It must be below twice the divisor for the
  // quotient to fit. Otherwise the result saturates and the quotient is left
  // undefined.
  logic [17:0] dividend_sum;

  assign dividend_sum = 18'(dividend) + 18'(dividend_carry);

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage

    localparam int BITS   = (stage == 1) ? FIRST_BITS : DIV_QBITS;
    localparam int DIGITS = 2 ** BITS;
    localparam int WIDTH  = REMAINDER_BITS + BITS + 1;

    logic [REMAINDER_BITS-1:0] remainder_in;
    logic [15:0]               divisor_in;
    logic [QUOTIENT_BITS-1:0]  quotient_in;
    logic                      saturation_in;

    if (stage == 1) begin : g_first
      assign remainder_in  = dividend_sum[16:0];
      assign divisor_in    = divisor;
      assign quotient_in   = '0;
      assign saturation_in = dividend_sum >= 18'({divisor, 1'b0});
    end else begin : g_next
      assign remainder_in  = remainder[stage-1];
      assign divisor_in    = stage_divisor[stage-1];
      assign quotient_in   = partial_quotient[stage-1];
      assign saturation_in = saturation[stage-1];
    end

    logic [WIDTH-1:0]          shifted;
    logic [WIDTH-1:0]          double_divisor;
    logic [WIDTH-1:0]          difference [DIGITS];
    logic [DIGITS-1:0]         fits;
    logic [DIGITS-1:0]         chosen;
    logic [BITS-1:0]           digit;
    logic [REMAINDER_BITS-1:0] next_remainder;

    // Compare with every multiple of twice the divisor
    always_comb begin
      shifted        = WIDTH'(remainder_in) << BITS;
      double_divisor = WIDTH'({divisor_in, 1'b0});
      for (int multiple = 0; multiple < DIGITS; multiple++) begin
        difference[multiple] = shifted;
        for (int power = 0; power < BITS; power++) begin
          if (multiple[power]) begin
            difference[multiple] = difference[multiple] - (double_divisor << power);
          end
        end
        fits[multiple] = !difference[multiple][WIDTH-1];
      end
    end

    // Largest multiple that fits
    // The fits vector is a thermometer code, so the largest fitting multiple
    // is where it steps from one to zero. Both the digit and the remainder
    // are then an AND-OR of one-hot selects.
    always_comb begin
      chosen         = fits & ~(fits >> 1);
      digit          = '0;
      next_remainder = '0;
      for (int multiple = 0; multiple < DIGITS; multiple++) begin
        digit          = digit | ({BITS{chosen[multiple]}} & BITS'(multiple));
        next_remainder = next_remainder | ({REMAINDER_BITS{chosen[multiple]}} & difference[multiple][REMAINDER_BITS-1:0]);
      end
    end

    // Stage register
    always_ff @(posedge clk) begin
      remainder[stage]        <= next_remainder;
      stage_divisor[stage]    <= divisor_in;
      partial_quotient[stage] <= (quotient_in << BITS) | QUOTIENT_BITS'(digit);
      saturation[stage]       <= saturation_in;
    end

  end

  assign quotient  = partial_quotient[STAGES];
  assign saturated = saturation[STAGES];

endmodule
