// ===========================================================================
// rmsc_sram_1024x64.sv : 1024 x 64 single-port SRAM wrapper
// ===========================================================================

module rmsc_sram_1024x64 #(
  parameter int USED_BITS = 64
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 read_enable,
  input  logic                 write_enable,
  input  logic [9:0]           address,
  input  logic [USED_BITS-1:0] write_data,
  output logic [USED_BITS-1:0] read_data
);

  localparam int          DATA_BITS = 64;
  localparam logic [63:0] USED_MASK = 64'((65'd1 << USED_BITS) - 65'd1);

  logic                 macro_enable;
  logic [DATA_BITS-1:0] macro_write_data;
  logic [DATA_BITS-1:0] macro_read_data;

  // Memory enable
  // The macro is held disabled in test mode, so scan shift never reads or
  // writes it.
  assign macro_enable     = (read_enable | write_enable) & !test_mode;
  assign macro_write_data = DATA_BITS'(write_data);
  assign read_data        = macro_read_data[USED_BITS-1:0];

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (USED_MASK),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
