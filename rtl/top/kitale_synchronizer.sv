// ----------------------------------------------------------------------------
// kitale_synchronizer.sv : two-stage synchronizer of one bit
// ----------------------------------------------------------------------------

module kitale_synchronizer (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clock) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2;

endmodule
