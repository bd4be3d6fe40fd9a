// ----------------------------------------------------------------------------
// kitale_micro_rotation.sv : one registered CORDIC micro-rotation
// ----------------------------------------------------------------------------

module kitale_micro_rotation #(
  parameter int SHIFT      = 0,
  parameter int WORD_WIDTH = 22
) (
  input  logic                         core_clock,
  input  logic                         direction,
  input  logic signed [WORD_WIDTH-1:0] x,
  input  logic signed [WORD_WIDTH-1:0] y,
  output logic signed [WORD_WIDTH-1:0] x_q,
  output logic signed [WORD_WIDTH-1:0] y_q
);

  logic signed [WORD_WIDTH-1:0] x_shifted;
  logic signed [WORD_WIDTH-1:0] y_shifted;
  logic                         x_carry;
  logic                         y_carry;
  logic        [WORD_WIDTH-1:0] x_operand;
  logic        [WORD_WIDTH-1:0] y_operand;
  logic        [WORD_WIDTH-1:0] x_next;
  logic        [WORD_WIDTH-1:0] y_next;

  // Truncating shifts
  assign x_shifted = x >>> SHIFT;
  assign y_shifted = y >>> SHIFT;

  // The direction bit inverts the operand and supplies the carry, so each
  // output is one adder and the direction net only drives the XOR gates.
  assign x_carry   = ~direction;
  assign y_carry   = direction;
  assign x_operand = y_shifted ^ {WORD_WIDTH{x_carry}};
  assign y_operand = x_shifted ^ {WORD_WIDTH{y_carry}};

  assign x_next = x + x_operand + WORD_WIDTH'(x_carry);
  assign y_next = y + y_operand + WORD_WIDTH'(y_carry);

  always_ff @(posedge core_clock) begin
    x_q <= x_next;
    y_q <= y_next;
  end

endmodule
