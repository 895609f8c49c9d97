// ===========================================================================
// rmsc_coefbuf.sv : two corner rows in turn and forwarding
// ===========================================================================

module rmsc_coefbuf
  import rmsc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,

  // Slot of the output row, 19 clocks after the line timer
  input  logic                             white_valid,
  input  logic                             white_output_odd,
  input  logic                             white_quad_odd,

  // Solver lanes
  input  logic                             solver_valid,
  input  logic                             solver_context,
  input  logic [GAIN_BITS-1:0]             red_gain,
  input  logic [OFFSET_BITS-1:0]           red_offset,
  input  logic [GAIN_BITS-1:0]             green_gain,
  input  logic [OFFSET_BITS-1:0]           green_offset,
  input  logic [GAIN_BITS-1:0]             blue_gain,
  input  logic [OFFSET_BITS-1:0]           blue_offset,

  // Corner row memories
  output logic [1:0]                       coef_read_enable,
  output logic [1:0]                       coef_write_enable,
  output logic [1:0][9:0]                  coef_address,
  output logic [COEF_WORD_BITS-1:0]        coef_write_data,
  input  logic [1:0][COEF_WORD_BITS-1:0]   coef_read_data,

  // Corners p and p+1 of quad rows qy and qy+1, colours of the even and
  // odd pixel
  output logic [1:0][COEF_BITS-1:0]        top_current,
  output logic [1:0][COEF_BITS-1:0]        top_next,
  output logic [1:0][COEF_BITS-1:0]        bottom_current,
  output logic [1:0][COEF_BITS-1:0]        bottom_next
);

  // Stages, numbered by clocks after the slot
  localparam int STAGE_CAPTURE = 20;
  localparam int STAGE_CORNER  = 21;

  // Colours of the even and odd pixel in even and odd output rows
  function automatic logic [1:0][COEF_BITS-1:0] pixel_colours(input logic [COEF_WORD_BITS-1:0] word, input logic odd_row);
    logic [1:0][COEF_BITS-1:0] colours;
    if (odd_row) begin
      colours[0] = word[2*COEF_BITS-1:COEF_BITS];
      colours[1] = word[3*COEF_BITS-1:2*COEF_BITS];
    end else begin
      colours[0] = word[COEF_BITS-1:0];
      colours[1] = word[2*COEF_BITS-1:COEF_BITS];
    end
    return colours;
  endfunction

  // ==========================================================================
  // Memory access
  // ==========================================================================

  // Corner row c is written into memory c mod 2 as the lanes solve it.
  // Output row y reads corner row qy from memory qy mod 2, and in odd rows
  // also corner row qy+1 from the other memory. In even rows that row is
  // the one being solved, and it comes from the lanes.
  logic [9:0] read_address;
  logic [9:0] write_address;

  always_comb begin
    coef_write_data = {blue_gain, blue_offset, green_gain, green_offset, red_gain, red_offset};
    for (int memory = 0; memory < 2; memory++) begin
      coef_write_enable[memory] = solver_valid & (solver_context == 1'(memory));
      coef_read_enable[memory]  = white_valid & ((white_quad_odd == 1'(memory)) | white_output_odd);
      coef_address[memory]      = coef_write_enable[memory] ? write_address : read_address;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address  <= '0;
      write_address <= '0;
    end else begin
      read_address  <= white_valid ? read_address + 1'b1 : '0;
      write_address <= solver_valid ? write_address + 1'b1 : '0;
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [1:0]                     capture_enable;
  logic [1:0]                     capture_clock;
  logic [1:0][COEF_WORD_BITS-1:0] capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= coef_read_enable;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_capture

    rmsc_cg u_gate (
      .clk         (clk),
      .enable      (capture_enable[memory]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock[memory])
    );

    logic [COEF_WORD_BITS-1:0] word;

    always_ff @(posedge capture_clock[memory]) begin
      word <= coef_read_data[memory];
    end

    assign capture[memory] = word;

  end

  // ==========================================================================
  // Slot pipeline and clock gate
  // ==========================================================================

  logic stage_valid      [STAGE_CAPTURE:STAGE_CORNER];
  logic stage_output_odd [STAGE_CAPTURE:STAGE_CORNER];
  logic stage_quad_odd   [STAGE_CAPTURE:STAGE_CORNER];
  logic pipeline_enable;
  logic pipeline_clock;

  always_comb begin
    pipeline_enable = white_valid;
    for (int stage = STAGE_CAPTURE; stage <= STAGE_CORNER; stage++) begin
      pipeline_enable = pipeline_enable | stage_valid[stage];
    end
  end

  rmsc_cg u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = STAGE_CAPTURE; stage <= STAGE_CORNER; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[STAGE_CAPTURE] <= white_valid;
      for (int stage = STAGE_CAPTURE + 1; stage <= STAGE_CORNER; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_output_odd[STAGE_CAPTURE] <= white_output_odd;
    stage_quad_odd[STAGE_CAPTURE]   <= white_quad_odd;
    for (int stage = STAGE_CAPTURE + 1; stage <= STAGE_CORNER; stage++) begin
      stage_output_odd[stage] <= stage_output_odd[stage-1];
      stage_quad_odd[stage]   <= stage_quad_odd[stage-1];
    end
  end

  // ==========================================================================
  // Corners of the pair
  // ==========================================================================

  // Corner n of slot n arrives 21 clocks after the slot and is kept one
  // clock more, so pair p sees corners p and p+1 together.
  logic                      corner_odd_row;
  logic                      corner_top;
  logic [COEF_WORD_BITS-1:0] bottom_word;

  always_comb begin
    corner_odd_row = stage_output_odd[STAGE_CORNER];
    corner_top     = stage_quad_odd[STAGE_CORNER];
    bottom_word    = corner_odd_row ? capture[!corner_top] : coef_write_data;
    top_next       = pixel_colours(capture[corner_top], corner_odd_row);
    bottom_next    = pixel_colours(bottom_word, corner_odd_row);
  end

  always_ff @(posedge pipeline_clock) begin
    top_current    <= top_next;
    bottom_current <= bottom_next;
  end

endmodule
