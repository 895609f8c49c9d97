// ===========================================================================
// rmsc_linebuf.sv : six raw rows in turn, reads and writes
// ===========================================================================

module rmsc_linebuf
  import rmsc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  // Column slots
  input  logic                                   slot_valid,
  input  logic [COLUMN_BITS-1:0]                 slot_column,
  input  logic                                   slot_pair,
  input  logic                                   slot_input,
  input  logic [23:0]                            slot_data,
  input  logic [2:0]                             row_buffer,
  input  logic [RAW_ROWS-1:0]                    row_read,

  // Raw row memories
  output logic [RAW_ROWS-1:0]                    raw_read_enable,
  output logic [RAW_ROWS-1:0]                    raw_write_enable,
  output logic [8:0]                             raw_address,
  output logic [RAW_WORD_BITS-1:0]               raw_write_data,
  input  logic [RAW_ROWS-1:0][RAW_WORD_BITS-1:0] raw_read_data,

  // Pairs of rows r .. r-6, two clocks after the slot
  output logic [RAW_ROWS:0][23:0]                row_pairs
);

  // ==========================================================================
  // Memory access
  // ==========================================================================

  // Word k is read in the slot of pair 2k and written in the slot of pair
  // 2k+1, when both of its pairs have arrived.
  logic [23:0] input_second;

  always_comb begin
    raw_address    = slot_column[COLUMN_BITS-1:1];
    raw_write_data = {slot_data, input_second};
    for (int buffer = 0; buffer < RAW_ROWS; buffer++) begin
      raw_read_enable[buffer]  = slot_valid & slot_pair & !slot_column[0] & row_read[buffer];
      raw_write_enable[buffer] = slot_valid & slot_input & slot_column[0] & (row_buffer == 3'(buffer));
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [RAW_ROWS-1:0]                    capture_enable;
  logic [RAW_ROWS-1:0]                    capture_clock;
  logic [RAW_ROWS-1:0][RAW_WORD_BITS-1:0] capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= raw_read_enable;
    end
  end

  // One gate per macro, open only on the edge after a read
  for (genvar buffer = 0; buffer < RAW_ROWS; buffer++) begin : g_capture

    rmsc_cg u_gate (
      .clk         (clk),
      .enable      (capture_enable[buffer]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock[buffer])
    );

    logic [RAW_WORD_BITS-1:0] word;

    always_ff @(posedge capture_clock[buffer]) begin
      word <= raw_read_data[buffer];
    end

    assign capture[buffer] = word;

  end

  // ==========================================================================
  // Input pair and slot context
  // ==========================================================================

  logic       pipeline_enable;
  logic       pipeline_clock;
  logic       stage2_valid;
  logic       stage2_odd;
  logic [2:0] stage2_buffer;
  logic       stage3_odd;
  logic [2:0] stage3_buffer;
  logic [23:0] input_third;

  assign pipeline_enable = slot_valid | stage2_valid;

  rmsc_cg u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= slot_valid;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    input_second  <= slot_data;
    input_third   <= input_second;
    stage2_odd    <= slot_column[0];
    stage2_buffer <= row_buffer;
    stage3_odd    <= stage2_odd;
    stage3_buffer <= stage2_buffer;
  end

  // ==========================================================================
  // Rows by age
  // ==========================================================================

  // Row r-i is in buffer (r - i) mod 6
  logic [RAW_ROWS-1:0][23:0] half_word;
  logic [3:0]                buffer_sum [RAW_ROWS+1];
  logic [2:0]                buffer_of  [RAW_ROWS+1];

  for (genvar buffer = 0; buffer < RAW_ROWS; buffer++) begin : g_half
    assign half_word[buffer] = stage3_odd ? capture[buffer][47:24] : capture[buffer][23:0];
  end

  always_comb begin
    row_pairs[0]  = input_third;
    buffer_sum[0] = '0;
    buffer_of[0]  = '0;
    for (int age = 1; age <= RAW_ROWS; age++) begin
      buffer_sum[age] = 4'(stage3_buffer) + 4'(RAW_ROWS - age);
      buffer_of[age]  = (buffer_sum[age] >= 4'(RAW_ROWS)) ? 3'(buffer_sum[age] - 4'(RAW_ROWS)) : 3'(buffer_sum[age]);
      row_pairs[age]  = half_word[buffer_of[age]];
    end
  end

endmodule
