// ----------------------------------------------------------------------------
// kitale_reset_synchronizer.sv : reset with asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------

module kitale_reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  // The only flops of the design with an asynchronous reset
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan shift takes the reset straight from the port
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
