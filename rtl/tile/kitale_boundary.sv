// ----------------------------------------------------------------------------
// kitale_boundary.sv : boundary unit of one tile
// ----------------------------------------------------------------------------

module kitale_boundary #(
  parameter int TAG_WIDTH  = 8,
  parameter int WORD_WIDTH = 22
) (
  input  logic                         core_clock,
  input  logic                         reset,

  input  logic                         in_valid,
  input  logic signed [WORD_WIDTH-1:0] in_re,
  input  logic signed [WORD_WIDTH-1:0] in_im,
  input  logic        [TAG_WIDTH-1:0]  in_tag,

  output logic                         quadrant_load,
  output logic                         quadrant_flag,
  output logic        [15:0]           phase_load,
  output logic        [15:0]           phase_dir,
  output logic        [15:0]           theta_load,
  output logic        [15:0]           theta_dir,

  output logic                         read_valid,
  output logic        [TAG_WIDTH-1:0]  read_tag,
  input  logic signed [15:0]           read_entry,
  input  logic        [3:0]            read_k,

  output logic                         write_valid,
  output logic        [TAG_WIDTH-1:0]  write_tag,
  output logic signed [15:0]           write_entry
);

  localparam int LAST_STAGE = 35;

  logic        [LAST_STAGE:1]   valid_q;
  logic        [TAG_WIDTH-1:0]  tag_q [1:LAST_STAGE];
  logic signed [WORD_WIDTH-1:0] quadrant_x_q;
  logic signed [WORD_WIDTH-1:0] quadrant_y_q;
  logic signed [WORD_WIDTH-1:0] phase_x [0:16];
  logic signed [WORD_WIDTH-1:0] phase_y [0:16];
  logic signed [WORD_WIDTH-1:0] theta_x [0:16];
  logic signed [WORD_WIDTH-1:0] theta_y [0:16];

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // valid_q[c] and tag_q[c] belong to the result held in cycle a + c
  always_ff @(posedge core_clock) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST_STAGE-1:1], in_valid};
    end
  end

  always_ff @(posedge core_clock) begin
    tag_q[1] <= in_tag;
    for (int c = 2; c <= LAST_STAGE; c++) begin
      tag_q[c] <= tag_q[c-1];
    end
  end

  // ==========================================================================
  // Quadrant stage
  // ==========================================================================

  assign quadrant_flag = in_re[WORD_WIDTH-1];
  assign quadrant_load = in_valid;

  always_ff @(posedge core_clock) begin
    quadrant_x_q <= (in_re ^ {WORD_WIDTH{quadrant_flag}}) + WORD_WIDTH'(quadrant_flag);
    quadrant_y_q <= (in_im ^ {WORD_WIDTH{quadrant_flag}}) + WORD_WIDTH'(quadrant_flag);
  end

  // ==========================================================================
  // Phase vectoring
  // ==========================================================================

  assign phase_x[0] = quadrant_x_q;
  assign phase_y[0] = quadrant_y_q;

  generate
    for (genvar s = 0; s < 16; s++) begin : phase_stage
      assign phase_dir[s]  = ~phase_y[s][WORD_WIDTH-1];
      assign phase_load[s] = valid_q[1+s];

      kitale_micro_rotation #(
        .SHIFT      (s),
        .WORD_WIDTH (WORD_WIDTH)
      ) u_stage (
        .core_clock (core_clock),
        .direction  (phase_dir[s]),
        .x          (phase_x[s]),
        .y          (phase_y[s]),
        .x_q        (phase_x[s+1]),
        .y_q        (phase_y[s+1])
      );
    end
  endgenerate

  // ==========================================================================
  // Magnitude compensation and diagonal scale
  // ==========================================================================

  assign read_valid = valid_q[16];
  assign read_tag   = tag_q[16];

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_magnitude (
    .core_clock (core_clock),
    .value      (phase_x[16]),
    .result_q   (theta_y[0])
  );

  kitale_forgetting_scale #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_scale (
    .core_clock (core_clock),
    .entry      (read_entry),
    .k          (read_k),
    .result_q   (theta_x[0])
  );

  // ==========================================================================
  // Theta vectoring
  // ==========================================================================

  generate
    for (genvar s = 0; s < 16; s++) begin : theta_stage
      assign theta_dir[s]  = ~theta_y[s][WORD_WIDTH-1];
      assign theta_load[s] = valid_q[18+s];

      kitale_micro_rotation #(
        .SHIFT      (s),
        .WORD_WIDTH (WORD_WIDTH)
      ) u_stage (
        .core_clock (core_clock),
        .direction  (theta_dir[s]),
        .x          (theta_x[s]),
        .y          (theta_y[s]),
        .x_q        (theta_x[s+1]),
        .y_q        (theta_y[s+1])
      );
    end
  endgenerate

  // ==========================================================================
  // Diagonal compensation
  // ==========================================================================

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (20),
    .SATURATION_WIDTH (16),
    .RESULT_WIDTH     (16)
  ) u_diagonal (
    .core_clock (core_clock),
    .value      (theta_x[16]),
    .result_q   (write_entry)
  );

  assign write_valid = valid_q[LAST_STAGE];
  assign write_tag   = tag_q[LAST_STAGE];

endmodule
