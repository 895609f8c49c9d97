// ===========================================================================
// rmsc_clkdiv.sv : register clock at half the core clock
// ===========================================================================

module rmsc_clkdiv (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic aclk,
  output logic aclk_rise_next
);

  logic phase;

  // Phase toggle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign aclk_rise_next = phase;

  // Clock gate, held on in test mode
  rmsc_cg u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

endmodule
