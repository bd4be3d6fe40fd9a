// ----------------------------------------------------------------------------
// kitale_forgetting_scale.sv : registered forgetting scale of an entry
// ----------------------------------------------------------------------------

module kitale_forgetting_scale #(
  parameter int WORD_WIDTH = 22
) (
  input  logic                         core_clock,
  input  logic signed [15:0]           entry,
  input  logic        [3:0]            k,
  output logic signed [WORD_WIDTH-1:0] result_q
);

  logic signed [15:0]           entry_q;
  logic        [3:0]            k_q;
  logic signed [15:0]           quotient;
  logic                         half;
  logic                         sticky;
  logic                         round_up;
  logic                         carry;
  logic        [WORD_WIDTH-1:0] entry_times_sixteen;
  logic        [WORD_WIDTH-1:0] quotient_inverted;
  logic        [WORD_WIDTH-1:0] result_next;

  // Read register
  // The bank read mux leaves too little of the cycle for the scale, so the
  // entry is read one cycle earlier and registered here.
  always_ff @(posedge core_clock) begin
    entry_q <= entry;
    k_q     <= k;
  end

  // Shift by k - 4
  // Values of k outside 4 to 10 take the nearest limit, as the ring does.
  always_comb begin
    case (k_q)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4: begin
        quotient = entry_q;
        half     = 1'b0;
        sticky   = 1'b0;
      end
      4'd5: begin
        quotient = entry_q >>> 1;
        half     = entry_q[0];
        sticky   = 1'b0;
      end
      4'd6: begin
        quotient = entry_q >>> 2;
        half     = entry_q[1];
        sticky   = entry_q[0];
      end
      4'd7: begin
        quotient = entry_q >>> 3;
        half     = entry_q[2];
        sticky   = |entry_q[1:0];
      end
      4'd8: begin
        quotient = entry_q >>> 4;
        half     = entry_q[3];
        sticky   = |entry_q[2:0];
      end
      4'd9: begin
        quotient = entry_q >>> 5;
        half     = entry_q[4];
        sticky   = |entry_q[3:0];
      end
      default: begin
        quotient = entry_q >>> 6;
        half     = entry_q[5];
        sticky   = |entry_q[4:0];
      end
    endcase
  end

  // Round to nearest even
  assign round_up = half & (sticky | quotient[0]);

  // 16 r - q - round_up as one adder: -q - round_up equals ~q + ~round_up.
  // The result stays within 21 bits, so the saturation to the word never
  // needs logic.
  assign entry_times_sixteen = {{(WORD_WIDTH-20){entry_q[15]}}, entry_q, 4'b0000};
  assign quotient_inverted   = ~{{(WORD_WIDTH-16){quotient[15]}}, quotient};
  assign carry               = ~round_up;
  assign result_next         = entry_times_sixteen + quotient_inverted + WORD_WIDTH'(carry);

  always_ff @(posedge core_clock) begin
    result_q <= result_next;
  end

endmodule
