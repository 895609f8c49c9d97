// ===========================================================================
// rmsc_rst_sync.sv : reset synchroniser with delayed synchronous copy
// ===========================================================================

module rmsc_rst_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_sampled_n,
  output logic reset_delayed_n
);

  logic first_n;
  logic second_n;
  logic delay_first_n;
  logic delay_second_n;

  // Synchroniser
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_n  <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n  <= 1'b1;
      second_n <= first_n;
    end
  end

  // Delayed copy
  // These two flip-flops have no asynchronous reset, so the delayed reset
  // both asserts and releases at a clock edge. It drives synchronous resets
  // of registers that the other clock domain reads, and the output of the
  // first holds those registers' updates in the cycle before.
  always_ff @(posedge clk) begin
    delay_first_n  <= second_n;
    delay_second_n <= delay_first_n;
  end

  // Test bypass
  assign reset_n         = test_mode ? 1'b1 : second_n;
  assign reset_sampled_n = test_mode ? 1'b1 : delay_first_n;
  assign reset_delayed_n = test_mode ? 1'b1 : delay_second_n;

endmodule
