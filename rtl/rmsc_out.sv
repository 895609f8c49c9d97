// ===========================================================================
// rmsc_out.sv : output port registers and frame markers
// ===========================================================================

module rmsc_out (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // Output pair from apply
  input  logic        result_valid,
  input  logic        result_close,
  input  logic        result_first,
  input  logic        result_last,
  input  logic        result_output_first,
  input  logic        result_output_last,
  input  logic [23:0] result_bayer,
  input  logic [23:0] result_white,

  // Output ports
  output logic        out_valid,
  output logic [23:0] out_bayer,
  output logic [23:0] out_white,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_eof
);

  // Markers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_sol   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      out_valid <= result_valid;
      out_sof   <= result_valid & result_first & result_output_first;
      out_sol   <= result_valid & result_first;
      out_eol   <= result_valid & result_last;
      out_eof   <= (result_valid & result_last & result_output_last) | result_close;
    end
  end

  // Pixel data, clocked only for valid pairs
  logic data_clock;

  rmsc_cg u_data_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_bayer <= result_bayer;
    out_white <= result_white;
  end

endmodule
