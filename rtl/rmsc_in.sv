// ===========================================================================
// rmsc_in.sv : input registers, frame checks, line timer and status
// ===========================================================================

module rmsc_in
  import rmsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    reset_sampled_n,
  input  logic                    reset_delayed_n,

  // Pixel input
  input  logic                    pix_valid,
  input  logic [23:0]             pix_data,
  input  logic                    pix_sof,
  input  logic                    pix_sol,
  input  logic                    pix_eol,
  input  logic                    pix_eof,

  // Register file
  input  logic                    regs_ready,
  input  logic                    ctrl_bypass,
  input  logic [2:0]              ctrl_phase,
  input  logic [EPSILON_BITS-1:0] ctrl_epsilon,
  input  logic                    aclk_rise_next,
  input  logic [3:0]              status_clear,
  output logic [3:0]              core_status,
  output logic                    core_busy,
  output logic [15:0]             core_frame_count,
  output logic [EPSILON_BITS-1:0] epsilon,

  // Output frame end
  input  logic                    out_valid,
  input  logic                    out_eof,

  // Column slots
  output logic                    slot_valid,
  output logic [COLUMN_BITS-1:0]  slot_column,
  output logic                    slot_first,
  output logic                    slot_pair,
  output logic                    slot_last,
  output logic                    slot_final,
  output logic                    slot_input,
  output logic [23:0]             slot_data,
  output logic                    slot_close,

  // Row context
  output logic [2:0]              row_buffer,
  output logic [RAW_ROWS-1:0]     row_read,
  output logic                    row_stats,
  output logic                    row_corner_first,
  output logic                    row_corner_early,
  output logic                    row_corner_late,
  output logic                    row_corner_last,
  output logic                    row_corner_odd,
  output logic                    row_qmean_read,
  output logic                    row_qmean_write,
  output logic                    row_output,
  output logic                    row_output_first,
  output logic                    row_output_last,
  output logic                    row_output_odd,
  output logic                    row_quad_odd,
  output logic                    row_colour_even,
  output logic [2:0]              row_phase,
  output logic                    row_bypass
);

  localparam logic [EPSILON_BITS-1:0] EPSILON_RESET  = 16'h0010;
  localparam int                      BLANKING_BITS  = $clog2(BLANKING_MIN + 1);
  localparam int                      DISCARD_BITS   = PERIOD_BITS + 3;
  localparam int                      STARTUP_CLOCKS = 15;
  localparam int                      STARTUP_BITS   = 4;

  // STATUS bits
  localparam int MARKER   = 0;
  localparam int SIZE     = 1;
  localparam int BLANKING = 2;
  localparam int FLUSH    = 3;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        port_valid;
  logic        port_sof;
  logic        port_sol;
  logic        port_eol;
  logic        port_eof;
  logic [23:0] port_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
      port_sol   <= 1'b0;
      port_eol   <= 1'b0;
      port_eof   <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_sof   <= pix_sof;
      port_sol   <= pix_sol;
      port_eol   <= pix_eol;
      port_eof   <= pix_eof;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_data;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic                     frame_open;
  logic                     line_open;
  logic                     flushing;
  logic                     discarding;
  logic                     abort_pending;
  logic                     output_started;
  logic                     width_known;
  logic [COLUMN_BITS-1:0]   pair_count;
  logic [COLUMN_BITS-1:0]   frame_pairs;
  logic [ROW_BITS-1:0]      row_index;
  logic [2:0]               buffer_next;
  logic [2:0]               flush_count;
  logic [PERIOD_BITS-1:0]   since_start;
  logic [PERIOD_BITS-1:0]   line_period;
  logic [BLANKING_BITS-1:0] blanking_count;
  logic [DISCARD_BITS-1:0]  discard_count;

  // Start-up hold-off
  logic [STARTUP_BITS-1:0]  startup_count;
  logic                     started;

  // Line and frame checks
  logic                     sof_acceptable;
  logic                     frame_start;
  logic                     line_start;
  logic                     pair_accept;
  logic                     first_line;
  logic [COLUMN_BITS-1:0]   line_pairs;
  logic [COLUMN_BITS-1:0]   pair_limit;
  logic [ROW_BITS-1:0]      frame_rows;
  logic                     width_bad;
  logic                     height_bad;
  logic                     line_end;
  logic                     frame_end;
  logic                     marker_error;
  logic                     size_error;
  logic                     blanking_error;
  logic                     flush_error;
  logic                     abort;
  logic                     any_error;

  assign sof_acceptable = port_valid & port_sof & port_sol & started & !slot_valid & !abort_pending & !flushing;

  // Start-up hold-off
  // The register clock starts only after a reset release, and the register
  // file's synchronous reset needs about eight clk cycles to act, so no
  // frame is accepted, and no shadow copy loaded, before then.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 1'b1;
    end
  end

  assign started = startup_count == STARTUP_BITS'(STARTUP_CLOCKS);

  always_comb begin
    frame_start    = 1'b0;
    line_start     = 1'b0;
    pair_accept    = 1'b0;
    marker_error   = 1'b0;
    blanking_error = 1'b0;
    flush_error    = 1'b0;
    size_error     = 1'b0;
    if (discarding) begin
      frame_start = sof_acceptable & (discard_count == '0);
    end else if (flushing) begin
      flush_error = port_valid;
    end else if (!frame_open) begin
      frame_start  = sof_acceptable;
      marker_error = port_valid & !sof_acceptable;
    end else if (line_open) begin
      marker_error = !port_valid | port_sol | port_sof;
      pair_accept  = !marker_error;
    end else if (port_valid) begin
      if (port_sof | !port_sol) begin
        marker_error = 1'b1;
      end else if (blanking_count < BLANKING_BITS'(BLANKING_MIN)) begin
        blanking_error = 1'b1;
      end else if (row_index == ROW_BITS'(MAX_HEIGHT)) begin
        size_error = 1'b1;
      end else begin
        line_start  = 1'b1;
        pair_accept = 1'b1;
      end
    end

    // Width and height
    first_line = frame_start | !width_known;
    line_pairs = (frame_start | line_start) ? COLUMN_BITS'(1) : pair_count + 1'b1;
    pair_limit = first_line ? COLUMN_BITS'(MAX_PAIRS) : frame_pairs;
    frame_rows = frame_start ? ROW_BITS'(1) : row_index;
    if (first_line) begin
      width_bad = (line_pairs[1:0] != 2'd0) | (line_pairs < COLUMN_BITS'(16)) | (line_pairs > COLUMN_BITS'(MAX_PAIRS));
    end else begin
      width_bad = line_pairs != frame_pairs;
    end
    height_bad = (frame_rows[1:0] != 2'd0) | (frame_rows < ROW_BITS'(16)) | (frame_rows > ROW_BITS'(MAX_HEIGHT));
    if ((frame_start | pair_accept) & ((line_pairs > pair_limit) | (port_eol & width_bad) | (port_eol & port_eof & height_bad))) begin
      size_error = 1'b1;
    end

    line_end  = (frame_start | pair_accept) & port_eol & !size_error;
    frame_end = line_end & port_eof;
    abort     = (marker_error | size_error | blanking_error) & (frame_open | frame_start);
    any_error = marker_error | size_error | blanking_error | flush_error;
  end

  // Flush rows and row starts
  logic                    flush_start;
  logic                    flush_done;
  logic                    row_start;
  logic                    close_now;
  logic [ROW_BITS-1:0]     start_row;
  logic [2:0]              start_buffer;
  logic [DISCARD_BITS-1:0] period_clocks;
  logic [DISCARD_BITS-1:0] period_six;
  logic [DISCARD_BITS-1:0] discard_load;

  assign flush_start   = flushing & (flush_count != 3'(FLUSH_ROWS)) & (since_start == line_period);
  assign flush_done    = flushing & (flush_count == 3'(FLUSH_ROWS)) & (since_start == line_period);
  assign row_start     = frame_start | line_start | flush_start;
  assign start_row     = frame_start ? '0 : row_index;
  assign start_buffer  = frame_start ? '0 : buffer_next;
  assign close_now     = abort_pending & !slot_valid;

  // line_period holds the period less one, the count at the next row's
  // start. It is zero until a period has been measured, and then nothing
  // is discarded.
  assign period_clocks = DISCARD_BITS'(line_period) + 1'b1;
  assign period_six    = (line_period == '0) ? '0 : period_clocks * DISCARD_BITS'(DISCARD_PERIODS);
  assign discard_load  = (period_six == '0) ? '0 : period_six - 1'b1;

  // Reset leaves the block discarding with an expired count, so input is
  // ignored without an error until the first acceptable pix_sof.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_open     <= 1'b0;
      line_open      <= 1'b0;
      flushing       <= 1'b0;
      discarding     <= 1'b1;
      abort_pending  <= 1'b0;
      output_started <= 1'b0;
      width_known    <= 1'b0;
      pair_count     <= '0;
      frame_pairs    <= '0;
      row_index      <= '0;
      buffer_next    <= '0;
      flush_count    <= '0;
      since_start    <= '0;
      line_period    <= '0;
      blanking_count <= '0;
      discard_count  <= '0;
    end else begin
      // Frame and line
      if (abort | frame_end) begin
        frame_open <= 1'b0;
      end else if (frame_start) begin
        frame_open <= 1'b1;
      end

      if (abort | line_end) begin
        line_open <= 1'b0;
      end else if (frame_start | line_start) begin
        line_open <= 1'b1;
      end

      if (frame_start | pair_accept) begin
        pair_count <= line_pairs;
      end

      if (line_end & first_line) begin
        width_known <= 1'b1;
        frame_pairs <= line_pairs;
      end else if (frame_start) begin
        width_known <= 1'b0;
      end

      if (line_end) begin
        blanking_count <= '0;
      end else if (blanking_count != BLANKING_BITS'(BLANKING_MIN)) begin
        blanking_count <= blanking_count + 1'b1;
      end

      // Rows
      if (row_start) begin
        row_index   <= start_row + 1'b1;
        buffer_next <= (start_buffer == 3'(RAW_ROWS - 1)) ? '0 : start_buffer + 1'b1;
        since_start <= '0;
      end else if (since_start != '1) begin
        since_start <= since_start + 1'b1;
      end

      if (line_start) begin
        line_period <= since_start;
      end

      if (frame_start) begin
        output_started <= 1'b0;
      end else if (row_start & (start_row >= ROW_BITS'(5))) begin
        output_started <= 1'b1;
      end

      // Flush
      if (frame_end) begin
        flushing    <= 1'b1;
        flush_count <= '0;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end else if (flush_start) begin
        flush_count <= flush_count + 1'b1;
      end

      // Errors
      if (any_error) begin
        discarding <= 1'b1;
      end else if (frame_start) begin
        discarding <= 1'b0;
      end

      if (any_error) begin
        discard_count <= discard_load;
      end else if (discard_count != '0) begin
        discard_count <= discard_count - 1'b1;
      end

      if (abort) begin
        abort_pending <= 1'b1;
      end else if (close_now) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shadow copy of CTRL and EPSILON
  // ==========================================================================

  logic       shadow_bypass;
  logic [2:0] shadow_phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_bypass <= 1'b0;
      shadow_phase  <= '0;
      epsilon       <= EPSILON_RESET;
    end else if (frame_start & regs_ready) begin
      shadow_bypass <= ctrl_bypass;
      shadow_phase  <= ctrl_phase;
      epsilon       <= ctrl_epsilon;
    end
  end

  // ==========================================================================
  // Line timer
  // ==========================================================================

  logic [COLUMN_BITS-1:0] column_next;
  logic [COLUMN_BITS-1:0] column_limit;

  assign column_next  = slot_column + 1'b1;
  assign column_limit = width_known ? frame_pairs : COLUMN_BITS'(MAX_PAIRS);

  // Slots 0 .. P+1 of every row, the last two after pix_eol
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid  <= 1'b0;
      slot_column <= '0;
      slot_first  <= 1'b0;
      slot_pair   <= 1'b0;
      slot_last   <= 1'b0;
      slot_final  <= 1'b0;
      slot_input  <= 1'b0;
      slot_close  <= 1'b0;
    end else begin
      if (row_start) begin
        slot_valid  <= 1'b1;
        slot_column <= '0;
        slot_first  <= 1'b1;
        slot_pair   <= 1'b1;
        slot_last   <= 1'b0;
        slot_final  <= 1'b0;
      end else if (slot_valid & !slot_final) begin
        slot_column <= column_next;
        slot_first  <= 1'b0;
        slot_pair   <= column_next < column_limit;
        slot_last   <= column_next == column_limit - 1'b1;
        slot_final  <= column_next == column_limit + 1'b1;
      end else begin
        slot_valid  <= 1'b0;
        slot_first  <= 1'b0;
        slot_pair   <= 1'b0;
        slot_last   <= 1'b0;
        slot_final  <= 1'b0;
      end
      slot_input <= (frame_start | pair_accept) & !abort;
      slot_close <= close_now & output_started;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= port_data;
  end

  // ==========================================================================
  // Row context
  // ==========================================================================

  // Rows r-1 .. r-6 that the row reads, index by age 1 .. 6
  logic [RAW_ROWS:1]   age_needed;
  logic [RAW_ROWS-1:0] start_read;
  logic [3:0]          age_sum [RAW_ROWS];
  logic [2:0]          age_of  [RAW_ROWS];
  logic                start_stats;
  logic                start_corner_first;
  logic                start_corner_late;
  logic                start_corner_last;
  logic                start_output;
  logic                start_output_first;
  logic                start_output_last;

  always_comb begin
    start_stats        = start_row[0] & (start_row >= ROW_BITS'(3));
    start_corner_first = start_row == ROW_BITS'(3);
    start_corner_late  = flush_start & start_row[0];
    start_corner_last  = flush_start & (flush_count == 3'd3);
    start_output       = start_row >= ROW_BITS'(5);
    start_output_first = start_row == ROW_BITS'(5);
    start_output_last  = flush_start & (flush_count == 3'd4);

    // Edge rule of the window and of the white plane
    age_needed[1] = start_stats & !start_corner_late;
    age_needed[2] = start_stats & !start_corner_last;
    age_needed[3] = start_stats & !start_corner_last;
    age_needed[4] = (start_stats & !start_corner_first) | (start_output & !start_output_last);
    age_needed[5] = (start_stats & !start_corner_first) | start_output;
    age_needed[6] = start_output & !start_output_first;

    // Buffer b holds row r-age, age 6 being the buffer that row r overwrites
    for (int buffer = 0; buffer < RAW_ROWS; buffer++) begin
      age_sum[buffer]    = 4'(start_buffer) + 4'(RAW_ROWS - buffer);
      age_of[buffer]     = (age_sum[buffer] > 4'(RAW_ROWS)) ? 3'(age_sum[buffer] - 4'(RAW_ROWS)) : 3'(age_sum[buffer]);
      start_read[buffer] = age_needed[age_of[buffer]];
    end
  end

  // Row 0 starts in the cycle that loads the shadow copy, so it sees the
  // previous phase and bypass. It uses neither.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_buffer       <= '0;
      row_read         <= '0;
      row_stats        <= 1'b0;
      row_corner_first <= 1'b0;
      row_corner_early <= 1'b0;
      row_corner_late  <= 1'b0;
      row_corner_last  <= 1'b0;
      row_corner_odd   <= 1'b0;
      row_qmean_read   <= 1'b0;
      row_qmean_write  <= 1'b0;
      row_output       <= 1'b0;
      row_output_first <= 1'b0;
      row_output_last  <= 1'b0;
      row_output_odd   <= 1'b0;
      row_quad_odd     <= 1'b0;
      row_colour_even  <= 1'b0;
      row_phase        <= '0;
      row_bypass       <= 1'b0;
    end else if (row_start) begin
      row_buffer       <= start_buffer;
      row_read         <= start_read;
      row_stats        <= start_stats;
      row_corner_first <= start_corner_first;
      row_corner_early <= start_corner_first | (start_row == ROW_BITS'(5));
      row_corner_late  <= start_corner_late;
      row_corner_last  <= start_corner_last;
      row_corner_odd   <= !start_row[1];
      row_qmean_read   <= start_stats & (start_row >= ROW_BITS'(7));
      row_qmean_write  <= start_stats & (start_row >= ROW_BITS'(5)) & !start_corner_last;
      row_output       <= start_output;
      row_output_first <= start_output_first;
      row_output_last  <= start_output_last;
      row_output_odd   <= !start_row[0];
      row_quad_odd     <= !(start_row[1] ^ start_row[0]);
      row_colour_even  <= start_row[0] == shadow_phase[0];
      row_phase        <= shadow_phase;
      row_bypass       <= shadow_bypass;
    end
  end

  // ==========================================================================
  // STATUS, BUSY and FRAME_COUNT
  // ==========================================================================

  // The clear pulse from the register file lasts two clk cycles and is
  // taken only in the first, where aclk does not rise next. A set in that
  // cycle wins over the clear.
  logic [3:0] status_set;
  logic [3:0] clear_now;
  logic       busy_start;
  logic       busy_end;
  logic       count_step;

  always_comb begin
    status_set           = '0;
    status_set[MARKER]   = marker_error;
    status_set[SIZE]     = size_error;
    status_set[BLANKING] = blanking_error;
    status_set[FLUSH]    = flush_error;
    clear_now            = aclk_rise_next ? 4'd0 : status_clear;
    busy_start           = frame_start;
    busy_end             = out_eof | (close_now & !output_started);
    count_step           = out_eof & out_valid;
  end

  // Event stages
  // The events come from registers that rst_n clears asynchronously. They
  // pass two flip-flops without a reset, and the registers below take them
  // only while the synchroniser's output, sampled once, is high. An event
  // caught in the edge of an assertion is thus held until the delayed reset
  // clears the registers, and a read sees their value before the reset or
  // their reset value.
  logic [3:0] status_set_first;
  logic [3:0] status_set_second;
  logic [3:0] clear_first;
  logic [3:0] clear_second;
  logic       busy_start_first;
  logic       busy_start_second;
  logic       busy_end_first;
  logic       busy_end_second;
  logic       count_step_first;
  logic       count_step_second;

  always_ff @(posedge clk) begin
    status_set_first  <= status_set;
    status_set_second <= status_set_first;
    clear_first       <= clear_now;
    clear_second      <= clear_first;
    busy_start_first  <= busy_start;
    busy_start_second <= busy_start_first;
    busy_end_first    <= busy_end;
    busy_end_second   <= busy_end_first;
    count_step_first  <= count_step;
    count_step_second <= count_step_first;
  end

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      core_status      <= '0;
      core_busy        <= 1'b0;
      core_frame_count <= '0;
    end else if (reset_sampled_n) begin
      core_status <= (core_status & ~clear_second) | status_set_second;

      if (busy_start_second) begin
        core_busy <= 1'b1;
      end else if (busy_end_second) begin
        core_busy <= 1'b0;
      end

      if (count_step_second) begin
        core_frame_count <= core_frame_count + 1'b1;
      end
    end
  end

endmodule
