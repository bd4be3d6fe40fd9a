// ----------------------------------------------------------------------------
// kitale_gain_compensation.sv : registered CORDIC gain compensation
// ----------------------------------------------------------------------------

module kitale_gain_compensation #(
  parameter int WORD_WIDTH       = 22,
  parameter int RESULT_SHIFT     = 16,
  parameter int SATURATION_WIDTH = 22,
  parameter int RESULT_WIDTH     = 22
) (
  input  logic                           core_clock,
  input  logic signed [WORD_WIDTH-1:0]   value,
  output logic signed [RESULT_WIDTH-1:0] result_q
);

  localparam longint GAIN          = 39797;
  localparam int     PRODUCT_WIDTH = WORD_WIDTH + 16;
  localparam int     SUM_WIDTH     = (SATURATION_WIDTH + RESULT_SHIFT < PRODUCT_WIDTH)
                                   ? SATURATION_WIDTH + RESULT_SHIFT : PRODUCT_WIDTH;
  localparam longint LIMIT         = longint'(1) << (SATURATION_WIDTH - 1);
  localparam longint HALF          = longint'(1) << (RESULT_SHIFT - 1);
  localparam longint HIGH_VALUE    = ((LIMIT << RESULT_SHIFT) - HALF + GAIN - 1) / GAIN;
  localparam longint LOW_VALUE     = -(((LIMIT << RESULT_SHIFT) + HALF) / GAIN);
  localparam longint WORD_MAX      = (longint'(1) << (WORD_WIDTH - 1)) - 1;

  // Constant operand
  // Each negative term -(v << n) is entered as (~v << n) + 2^n, and half an
  // output LSB is added for rounding. All of these go into one constant.
  localparam logic [SUM_WIDTH-1:0] CONSTANT = (SUM_WIDTH'(1) << 10)
                                            + (SUM_WIDTH'(1) << 7)
                                            + (SUM_WIDTH'(1) << 4)
                                            + (SUM_WIDTH'(1) << (RESULT_SHIFT - 1));

  logic signed [SUM_WIDTH-1:0]        extended;
  logic        [SUM_WIDTH-1:0]        term [8];
  logic        [SUM_WIDTH-1:0]        sum_1a;
  logic        [SUM_WIDTH-1:0]        carry_1a;
  logic        [SUM_WIDTH-1:0]        sum_1b;
  logic        [SUM_WIDTH-1:0]        carry_1b;
  logic        [SUM_WIDTH-1:0]        sum_2a;
  logic        [SUM_WIDTH-1:0]        carry_2a;
  logic        [SUM_WIDTH-1:0]        sum_2b;
  logic        [SUM_WIDTH-1:0]        carry_2b;
  logic        [SUM_WIDTH-1:0]        sum_3;
  logic        [SUM_WIDTH-1:0]        carry_3;
  logic        [SUM_WIDTH-1:0]        sum_4;
  logic        [SUM_WIDTH-1:0]        carry_4;
  logic        [SUM_WIDTH-1:0]        total;
  logic                               tie;
  logic signed [SATURATION_WIDTH-1:0] rounded;
  logic signed [RESULT_WIDTH-1:0]     result_next;

  // Only the bits up to the saturation range are summed, modulo 2^SUM_WIDTH
  assign extended = SUM_WIDTH'(value);

  // CSD terms of 39797: 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0
  assign term[0] = extended << 15;
  assign term[1] = extended << 13;
  assign term[2] = ~extended << 10;
  assign term[3] = ~extended << 7;
  assign term[4] = ~extended << 4;
  assign term[5] = extended << 2;
  assign term[6] = extended;
  assign term[7] = CONSTANT;

  // Carry-save tree, 8 operands to 2 in four levels
  assign sum_1a   = term[0] ^ term[1] ^ term[2];
  assign carry_1a = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_1b   = term[3] ^ term[4] ^ term[5];
  assign carry_1b = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

  assign sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b   = carry_1b ^ term[6] ^ term[7];
  assign carry_2b = ((carry_1b & term[6]) | (carry_1b & term[7]) | (term[6] & term[7])) << 1;

  assign sum_3    = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3  = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum_4    = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4  = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

  // Final adder
  assign total = sum_4 + carry_4;

  // Ties to even
  // Because 39797 is odd, the product lies exactly halfway between two
  // outputs only when the low RESULT_SHIFT bits of the input are 100...0. The
  // tie is therefore known from the input register, and a tie rounded up is
  // made even by clearing the LSB.
  assign tie     = value[RESULT_SHIFT-1] & ~|value[RESULT_SHIFT-2:0];
  assign rounded = {total[SUM_WIDTH-1:RESULT_SHIFT+1], total[RESULT_SHIFT] & ~tie};

  // Saturation
  // The rounded product is monotonic in the input, so the saturation is
  // decided by comparing the input with two constants, in parallel with the
  // sum, and the adder needs no bits above the saturation range.
  generate
    if (HIGH_VALUE <= WORD_MAX) begin : saturate
      localparam logic signed [WORD_WIDTH-1:0] HIGH_INPUT = WORD_WIDTH'(HIGH_VALUE);
      localparam logic signed [WORD_WIDTH-1:0] LOW_INPUT  = WORD_WIDTH'(LOW_VALUE);

      logic high;
      logic low;

      assign high = value >= HIGH_INPUT;
      assign low  = value < LOW_INPUT;

      always_comb begin
        if (high) begin
          result_next = RESULT_WIDTH'(LIMIT - 1);
        end else if (low) begin
          result_next = RESULT_WIDTH'(-LIMIT);
        end else begin
          result_next = RESULT_WIDTH'(rounded);
        end
      end
    end else begin : pass
      assign result_next = RESULT_WIDTH'(rounded);
    end
  endgenerate

  always_ff @(posedge core_clock) begin
    result_q <= result_next;
  end

endmodule
