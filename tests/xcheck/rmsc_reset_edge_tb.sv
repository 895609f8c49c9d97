// ===========================================================================
// rmsc_reset_edge_tb.sv : reset assertion at a clock edge, netlist
// ===========================================================================

`timescale 1ns/1ps

module rmsc_reset_edge_tb;

  localparam real         HALF_PERIOD    = 4.854;
  localparam real         RESET_LEAD     = 0.5;
  localparam real         RESET_TRAIL    = 0.5;
  localparam int          LINE_BLANKING  = 64;
  localparam int          SETTLE_CLOCKS  = 40;
  localparam int          PIXEL_SLOTS    = 4096;
  localparam int          SOF_POSITIONS  = 4;
  localparam int          SHADOW_CLOCKS  = 12;
  localparam int          EOF_TIMEOUT    = 20000;
  localparam int          RUN_MESSAGES   = 6;

  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_EPSILON = 12'h008;
  localparam logic [3:0]  CTRL_RESET      = 4'h0;
  localparam logic [15:0] EPSILON_RESET   = 16'h0010;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        axil_clk;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        pix_valid = 1'b0;
  logic [23:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        out_valid;
  logic [23:0] out_bayer;
  logic [23:0] out_white;
  logic        out_sof;
  logic        out_sol;
  logic        out_eol;
  logic        out_eof;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .axil_clk       (axil_clk),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .out_valid      (out_valid),
    .out_bayer      (out_bayer),
    .out_white      (out_white),
    .out_sof        (out_sof),
    .out_sol        (out_sol),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // ==========================================================================
  // Crossing registers in the netlist
  // ==========================================================================

  // Each register is observed at the input of the unit in the other clock
  // domain. The shadow phase bits are single nets in the synthesised
  // hierarchy, so they are named one by one.
  logic [3:0]  ctrl;
  logic [15:0] epsilon;
  logic [3:0]  shadow_ctrl;
  logic [15:0] shadow_epsilon;
  logic [15:0] frame_count;
  logic [3:0]  status;
  logic        busy;
  logic        axil_reset_delayed_n;
  logic        core_reset_delayed_n;

  assign ctrl                 = {dut.u_in.ctrl_phase, dut.u_in.ctrl_bypass};
  assign epsilon              = dut.u_in.ctrl_epsilon;
  assign shadow_ctrl          = {dut.u_in.\shadow_phase[2] , dut.u_in.\shadow_phase[1] , dut.u_in.\shadow_phase[0] ,
                                 dut.u_in.shadow_bypass};
  assign shadow_epsilon       = dut.u_in.epsilon;
  assign frame_count          = dut.u_regs.core_frame_count;
  assign status               = dut.u_regs.core_status;
  assign busy                 = dut.u_regs.core_busy;
  assign axil_reset_delayed_n = dut.axil_reset_delayed_n;
  assign core_reset_delayed_n = dut.core_reset_delayed_n;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    passed = 0;
  int    failed = 0;
  int    run_failed;
  string run_name;
  int    pixel [PIXEL_SLOTS];
  int    width;
  int    height;
  int    config_values [5];

  task automatic record(input bit good, input string message);
    if (good) begin
      passed = passed + 1;
    end else begin
      failed     = failed + 1;
      run_failed = run_failed + 1;
      if (run_failed <= RUN_MESSAGES) begin
        $display("%t  %s: %s", $realtime, run_name, message);
      end
    end
  endtask

  // sampled_n is the delayed reset as sampled by the last edge of its clock
  task automatic check_value(input string name, input logic [15:0] value, input logic [15:0] expected,
                             input int clocks, input logic sampled_n);
    record(value === expected, $sformatf("%s 0x%h, expected 0x%h, clk edge E+%0d, delayed reset %b",
                                         name, value, expected, clocks, sampled_n));
  endtask

  task automatic check_known(input string name, input logic [15:0] value, input int clocks, input logic sampled_n);
    record(!$isunknown(value), $sformatf("%s 0x%h unknown, clk edge E+%0d, delayed reset %b",
                                         name, value, clocks, sampled_n));
  endtask

  task automatic check_count(input logic [15:0] value, input logic [15:0] previous, input int clocks,
                             input logic sampled_n);
    record(!$isunknown(value) && (value == previous || value == previous + 1'b1),
           $sformatf("FRAME_COUNT 0x%h, expected 0x%h or one more, clk edge E+%0d, delayed reset %b",
                     value, previous, clocks, sampled_n));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic reset_block();
    @(negedge clk);
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (SETTLE_CLOCKS) @(negedge clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    @(posedge axil_clk);
    while (!(s_axil_awready && s_axil_wready)) begin
      @(posedge axil_clk);
    end
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  // Pixels of one frame at the minimum blanking, without the flush rows
  task automatic send_pixels();
    int pairs;
    pairs = width / 2;
    for (int row = 0; row < height; row++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_data  = {12'(pixel[row * width + 2 * pair + 1]), 12'(pixel[row * width + 2 * pair])};
        pix_sof   = (row == 0) && (pair == 0);
        pix_sol   = (pair == 0);
        pix_eol   = (pair == pairs - 1);
        pix_eof   = (row == height - 1) && (pair == pairs - 1);
      end
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_sol   = 1'b0;
      pix_eol   = 1'b0;
      pix_eof   = 1'b0;
      repeat (LINE_BLANKING - 1) @(negedge clk);
    end
  endtask

  // Returns at the falling clk edge before the edge that samples out_eof
  task automatic wait_frame_end(output bit found);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(out_valid === 1'b1 && out_eof === 1'b1) && waited < EOF_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    found = waited < EOF_TIMEOUT;
  endtask

  // ==========================================================================
  // Write met by a register-file reset
  // ==========================================================================

  // The write is accepted at the aclk edge E. axil_rst_n is unknown around
  // E and low after it. A pix_sof sampled at clk edge E+position is taken
  // by the core at the next clk edge. CTRL and EPSILON are checked while
  // the delayed reset is still high (E and E+1 aclk), the shadow copy
  // throughout.
  //
  // The flip-flop that samples the synchroniser's output at E
  // (axil_reset_sampled_n) takes the unknown. On silicon it settles to 0
  // or 1, so the bench holds it at the value given by sampled after the
  // unknown window until the next aclk edge, when it samples a clean 0.
  // With 1 the port took the write, and a pix_sof at E+0 or E+1 copies it;
  // with 0 it did not, and no pix_sof copies it. Either way the shadow copy
  // takes the whole write or none of it, and no pix_sof after E+1 copies
  // it. The sweep stops at E+3 because a later pix_sof meets the unknown
  // delayed reset in the register file's ready.
  task automatic write_at_reset(input string register_name, input logic [11:0] address,
                                input logic [31:0] data, input int position, input bit sampled,
                                input int register_clocks);
    logic [3:0]  ctrl_after;
    logic [15:0] epsilon_after;
    logic        sampled_n;
    bit          taken;
    bit          loaded;

    run_name      = $sformatf("%s write (sampled reset %0d), pix_sof at E+%0d", register_name, sampled, position);
    run_failed    = 0;
    ctrl_after    = (address == ADDRESS_CTRL) ? data[3:0] : CTRL_RESET;
    epsilon_after = (address == ADDRESS_EPSILON) ? data[15:0] : EPSILON_RESET;
    taken         = sampled && position < 2;

    reset_block();
    record(ctrl === CTRL_RESET, $sformatf("CTRL 0x%h before the write", ctrl));
    record(epsilon === EPSILON_RESET, $sformatf("EPSILON 0x%h before the write", epsilon));

    // Write presented until AWREADY is seen in the cycle before E
    @(negedge axil_clk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    do begin
      @(posedge axil_clk);
      #0.1;
    end while (s_axil_awready !== 1'b1);
    @(posedge clk);
    @(negedge clk);
    sampled_n = axil_reset_delayed_n;

    fork
      begin
        #(HALF_PERIOD - RESET_LEAD);
        axil_rst_n = 1'bx;
        #(RESET_LEAD + RESET_TRAIL);
        axil_rst_n = 1'b0;
      end

      begin
        @(posedge clk);
        #(RESET_TRAIL + 0.1);
        if (sampled) begin
          force dut.axil_reset_sampled_n = 1'b1;
        end else begin
          force dut.axil_reset_sampled_n = 1'b0;
        end
        @(posedge clk);
        @(posedge clk);
        #1;
        release dut.axil_reset_sampled_n;
      end

      begin
        repeat (position) @(negedge clk);
        pix_valid = 1'b1;
        pix_sof   = 1'b1;
        pix_sol   = 1'b1;
        @(negedge clk);
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_sol   = 1'b0;
      end

      begin
        @(posedge clk);
        #0.1;
        record(axil_clk === 1'b1, "no aclk edge at E");
        for (int clocks = 0; clocks < SHADOW_CLOCKS; clocks++) begin
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
          if (clocks < register_clocks) begin
            check_value("CTRL", 16'(ctrl), 16'(ctrl_after), clocks, sampled_n);
            check_value("EPSILON", epsilon, epsilon_after, clocks, sampled_n);
          end
          loaded = taken && clocks > position;
          check_value("shadow CTRL", 16'(shadow_ctrl), 16'(loaded ? ctrl_after : CTRL_RESET), clocks, sampled_n);
          check_value("shadow EPSILON", shadow_epsilon, loaded ? epsilon_after : EPSILON_RESET, clocks, sampled_n);

          // aclk rises at every second clk edge after E
          if (clocks % 2 == 1) begin
            sampled_n = axil_reset_delayed_n;
          end
        end
      end
    join

    axil_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Frame end met by a core reset
  // ==========================================================================

  // rst_n is unknown around the clk edge E that samples out_eof and
  // out_valid of the second frame, and low after it. FRAME_COUNT, STATUS
  // and BUSY are checked after E and E+1, before the delayed reset acts.
  task automatic frame_end_at_reset(input int core_clocks);
    bit          found;
    logic [15:0] count_before;
    logic        sampled_n;

    run_name   = "frame end";
    run_failed = 0;
    reset_block();
    register_write(ADDRESS_CTRL, {28'd0, config_values[2][2:0], config_values[3][0]});
    register_write(ADDRESS_EPSILON, config_values[4]);

    send_pixels();
    wait_frame_end(found);
    record(found, "no out_eof of the first frame");
    repeat (LINE_BLANKING) @(negedge clk);
    send_pixels();
    wait_frame_end(found);
    record(found, "no out_eof of the second frame");
    if (!found) begin
      return;
    end
    count_before = frame_count;
    record(count_before === 16'd1, $sformatf("FRAME_COUNT 0x%h after the first frame", count_before));
    sampled_n = core_reset_delayed_n;

    fork
      begin
        #(HALF_PERIOD - RESET_LEAD);
        rst_n = 1'bx;
        #(RESET_LEAD + RESET_TRAIL);
        rst_n = 1'b0;
      end

      begin
        @(posedge clk);
        for (int clocks = 0; clocks < core_clocks; clocks++) begin
          @(negedge clk);
          check_count(frame_count, count_before, clocks, sampled_n);
          check_known("STATUS", 16'(status), clocks, sampled_n);
          check_known("BUSY", 16'(busy), clocks, sampled_n);
          sampled_n = core_reset_delayed_n;
        end
      end
    join

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // +late_check extends the checks by one edge of each clock, past the
  // edge that samples the unknown delayed reset. The bench must then fail.
  string case_name;
  int    register_clocks;
  int    core_clocks;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/small_ph0";
    end
    $readmemh({case_name, ".cfg"}, config_values);
    width  = config_values[0];
    height = config_values[1];
    $readmemh({case_name, ".in.hex"}, pixel, 0, width * height - 1);

    register_clocks = 4;
    core_clocks     = 2;
    if ($test$plusargs("late_check")) begin
      register_clocks = 6;
      core_clocks     = 3;
    end

    #1;
    for (int position = 0; position < SOF_POSITIONS; position++) begin
      for (int sampled = 1; sampled >= 0; sampled--) begin
        write_at_reset("EPSILON", ADDRESS_EPSILON, 32'h0000_0800, position, sampled, register_clocks);
        write_at_reset("CTRL", ADDRESS_CTRL, 32'h0000_000F, position, sampled, register_clocks);
      end
    end
    frame_end_at_reset(core_clocks);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
