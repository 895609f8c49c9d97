// ===========================================================================
// rmsc_delay.sv : fixed delay line for tokens and data
// ===========================================================================

module rmsc_delay #(
  parameter int DEPTH        = 1,
  parameter int CONTROL_BITS = 1,
  parameter int DATA_BITS    = 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [DATA_BITS-1:0]    data_in,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [DATA_BITS-1:0]    data_out,
  output logic                    occupied
);

  logic [CONTROL_BITS-1:0] control_stage [DEPTH];
  logic [DATA_BITS-1:0]    data_stage    [DEPTH];

  // Control bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        control_stage[stage] <= '0;
      end
    end else begin
      control_stage[0] <= control_in;
      for (int stage = 1; stage < DEPTH; stage++) begin
        control_stage[stage] <= control_stage[stage-1];
      end
    end
  end

  // Data bits
  always_ff @(posedge clk) begin
    data_stage[0] <= data_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      data_stage[stage] <= data_stage[stage-1];
    end
  end

  // Any token in flight
  always_comb begin
    occupied = 1'b0;
    for (int stage = 0; stage < DEPTH; stage++) begin
      occupied = occupied | (|control_stage[stage]);
    end
  end

  assign control_out = control_stage[DEPTH-1];
  assign data_out    = data_stage[DEPTH-1];

endmodule
