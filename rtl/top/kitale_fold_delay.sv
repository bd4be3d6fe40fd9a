// ----------------------------------------------------------------------------
// kitale_fold_delay.sv : alignment registers on the fold loop of tile 7
// ----------------------------------------------------------------------------

module kitale_fold_delay #(
  parameter int DEPTH = 3
) (
  input  logic        core_clock,
  input  logic        reset_n,
  input  logic        start_in,
  input  logic [24:0] header_in,
  input  logic [43:0] data_in,
  output logic        start_out,
  output logic [24:0] header_out,
  output logic [43:0] data_out
);

  logic [DEPTH-1:0]       start_stage;
  logic [DEPTH-1:0][24:0] header_stage;
  logic [DEPTH-1:0][43:0] data_stage;

  // Start flags
  always_ff @(posedge core_clock) begin
    if (!reset_n)
      start_stage <= '0;
    else
      start_stage <= {start_stage[DEPTH-2:0], start_in};
  end

  // Header and element
  always_ff @(posedge core_clock) begin
    header_stage <= {header_stage[DEPTH-2:0], header_in};
    data_stage   <= {data_stage[DEPTH-2:0], data_in};
  end

  assign start_out  = start_stage[DEPTH-1];
  assign header_out = header_stage[DEPTH-1];
  assign data_out   = data_stage[DEPTH-1];

endmodule
