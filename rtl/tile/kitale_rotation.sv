// ----------------------------------------------------------------------------
// kitale_rotation.sv : rotation unit of one tile
// ----------------------------------------------------------------------------

module kitale_rotation #(
  parameter int TAG_WIDTH  = 8,
  parameter int WORD_WIDTH = 22
) (
  input  logic                         core_clock,
  input  logic                         reset,

  input  logic                         in_valid,
  input  logic signed [WORD_WIDTH-1:0] in_re,
  input  logic signed [WORD_WIDTH-1:0] in_im,
  input  logic        [TAG_WIDTH-1:0]  in_tag,

  input  logic                         quadrant_load,
  input  logic                         quadrant_flag,
  input  logic        [15:0]           phase_load,
  input  logic        [15:0]           phase_dir,
  input  logic        [15:0]           theta_load,
  input  logic        [15:0]           theta_dir,

  output logic                         read_valid,
  output logic        [TAG_WIDTH-1:0]  read_tag,
  input  logic signed [15:0]           read_re,
  input  logic signed [15:0]           read_im,
  input  logic        [3:0]            read_k,

  output logic                         out_valid,
  output logic        [TAG_WIDTH-1:0]  out_tag,
  output logic signed [15:0]           out_entry_re,
  output logic signed [15:0]           out_entry_im,
  output logic signed [WORD_WIDTH-1:0] out_element_re,
  output logic signed [WORD_WIDTH-1:0] out_element_im
);

  localparam int LAST_STAGE = 35;

  logic        [LAST_STAGE:1]   valid_q;
  logic        [TAG_WIDTH-1:0]  tag_q [1:LAST_STAGE];
  logic                         quadrant_flag_q;
  logic        [15:0]           phase_direction_q;
  logic        [15:0]           theta_direction_q;
  logic signed [WORD_WIDTH-1:0] quadrant_x_q;
  logic signed [WORD_WIDTH-1:0] quadrant_y_q;
  logic signed [WORD_WIDTH-1:0] phase_x [0:16];
  logic signed [WORD_WIDTH-1:0] phase_y [0:16];
  logic signed [WORD_WIDTH-1:0] theta_re_x [0:16];
  logic signed [WORD_WIDTH-1:0] theta_re_y [0:16];
  logic signed [WORD_WIDTH-1:0] theta_im_x [0:16];
  logic signed [WORD_WIDTH-1:0] theta_im_y [0:16];

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // valid_q[c] and tag_q[c] belong to the result held in cycle a + m + c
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
  // Direction registers
  // ==========================================================================

  // Each register is loaded in the cycle before the row's first element
  // reaches its stage, and holds while the row's elements pass.
  always_ff @(posedge core_clock) begin
    if (quadrant_load) begin
      quadrant_flag_q <= quadrant_flag;
    end
  end

  always_ff @(posedge core_clock) begin
    for (int s = 0; s < 16; s++) begin
      if (phase_load[s]) begin
        phase_direction_q[s] <= phase_dir[s];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int s = 0; s < 16; s++) begin
      if (theta_load[s]) begin
        theta_direction_q[s] <= theta_dir[s];
      end
    end
  end

  // ==========================================================================
  // Quadrant stage
  // ==========================================================================

  always_ff @(posedge core_clock) begin
    quadrant_x_q <= (in_re ^ {WORD_WIDTH{quadrant_flag_q}}) + WORD_WIDTH'(quadrant_flag_q);
    quadrant_y_q <= (in_im ^ {WORD_WIDTH{quadrant_flag_q}}) + WORD_WIDTH'(quadrant_flag_q);
  end

  // ==========================================================================
  // Phase rotation
  // ==========================================================================

  assign phase_x[0] = quadrant_x_q;
  assign phase_y[0] = quadrant_y_q;

  generate
    for (genvar s = 0; s < 16; s++) begin : phase_stage
      kitale_micro_rotation #(
        .SHIFT      (s),
        .WORD_WIDTH (WORD_WIDTH)
      ) u_stage (
        .core_clock (core_clock),
        .direction  (phase_direction_q[s]),
        .x          (phase_x[s]),
        .y          (phase_y[s]),
        .x_q        (phase_x[s+1]),
        .y_q        (phase_y[s+1])
      );
    end
  endgenerate

  // ==========================================================================
  // Phase compensation and entry scale
  // ==========================================================================

  assign read_valid = valid_q[16];
  assign read_tag   = tag_q[16];

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_phase_u (
    .core_clock (core_clock),
    .value      (phase_x[16]),
    .result_q   (theta_re_y[0])
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_phase_v (
    .core_clock (core_clock),
    .value      (phase_y[16]),
    .result_q   (theta_im_y[0])
  );

  kitale_forgetting_scale #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_scale_re (
    .core_clock (core_clock),
    .entry      (read_re),
    .k          (read_k),
    .result_q   (theta_re_x[0])
  );

  kitale_forgetting_scale #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_scale_im (
    .core_clock (core_clock),
    .entry      (read_im),
    .k          (read_k),
    .result_q   (theta_im_x[0])
  );

  // ==========================================================================
  // Theta rotation
  // ==========================================================================

  generate
    for (genvar s = 0; s < 16; s++) begin : theta_re_stage
      kitale_micro_rotation #(
        .SHIFT      (s),
        .WORD_WIDTH (WORD_WIDTH)
      ) u_stage (
        .core_clock (core_clock),
        .direction  (theta_direction_q[s]),
        .x          (theta_re_x[s]),
        .y          (theta_re_y[s]),
        .x_q        (theta_re_x[s+1]),
        .y_q        (theta_re_y[s+1])
      );
    end

    for (genvar s = 0; s < 16; s++) begin : theta_im_stage
      kitale_micro_rotation #(
        .SHIFT      (s),
        .WORD_WIDTH (WORD_WIDTH)
      ) u_stage (
        .core_clock (core_clock),
        .direction  (theta_direction_q[s]),
        .x          (theta_im_x[s]),
        .y          (theta_im_y[s]),
        .x_q        (theta_im_x[s+1]),
        .y_q        (theta_im_y[s+1])
      );
    end
  endgenerate

  // ==========================================================================
  // Output compensation
  // ==========================================================================

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (20),
    .SATURATION_WIDTH (16),
    .RESULT_WIDTH     (16)
  ) u_entry_re (
    .core_clock (core_clock),
    .value      (theta_re_x[16]),
    .result_q   (out_entry_re)
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (20),
    .SATURATION_WIDTH (16),
    .RESULT_WIDTH     (16)
  ) u_entry_im (
    .core_clock (core_clock),
    .value      (theta_im_x[16]),
    .result_q   (out_entry_im)
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH-2),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_element_re (
    .core_clock (core_clock),
    .value      (theta_re_y[16]),
    .result_q   (out_element_re)
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH-2),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_element_im (
    .core_clock (core_clock),
    .value      (theta_im_y[16]),
    .result_q   (out_element_im)
  );

  assign out_valid = valid_q[LAST_STAGE];
  assign out_tag   = tag_q[LAST_STAGE];

endmodule
