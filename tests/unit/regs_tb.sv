// ===========================================================================
// regs_tb.sv : unit testbench of registers, resets and divider
// ===========================================================================

`timescale 1ns/1ps

module regs_tb;

  // Register offsets
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_EPSILON     = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h010;

  localparam logic [1:0]  OKAY                = 2'b00;
  localparam logic [1:0]  SLVERR              = 2'b10;

  localparam realtime     CLK_HALF_PERIOD     = 4.854ns;
  localparam int          RESPONSE_TIMEOUT    = 20;

  // Clock, resets and modes
  logic        clk;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        test_mode = 1'b0;

  logic        divider_reset_in_n;
  logic        divider_reset_n;
  logic        aclk;
  logic        aclk_rise_next;
  logic        axil_reset_n;
  logic        axil_reset_sampled_n;
  logic        axil_reset_delayed_n;

  // AXI4-Lite master
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Core side
  logic [3:0]  core_status;
  logic [3:0]  status_set = '0;
  logic        core_busy = 1'b0;
  logic [15:0] core_frame_count = '0;
  logic        ctrl_bypass;
  logic [2:0]  ctrl_phase;
  logic [15:0] epsilon;
  logic        regs_ready;
  logic [3:0]  status_clear;

  int          passed = 0;
  int          failed = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      clk = !clk;
    end
  end

  // Devices under test
  assign divider_reset_in_n = rst_n | axil_rst_n;

  rmsc_rst_sync u_divider_reset (
    .clk             (clk),
    .reset_in_n      (divider_reset_in_n),
    .test_mode       (test_mode),
    .reset_n         (divider_reset_n),
    .reset_delayed_n ()
  );

  rmsc_clkdiv u_clkdiv (
    .clk            (clk),
    .reset_n        (divider_reset_n),
    .test_mode      (test_mode),
    .aclk           (aclk),
    .aclk_rise_next (aclk_rise_next)
  );

  rmsc_rst_sync u_register_reset (
    .clk             (aclk),
    .reset_in_n      (axil_rst_n),
    .test_mode       (test_mode),
    .reset_n         (axil_reset_n),
    .reset_sampled_n (axil_reset_sampled_n),
    .reset_delayed_n (axil_reset_delayed_n)
  );

  rmsc_regs u_regs (
    .aclk             (aclk),
    .reset_n          (axil_reset_n),
    .reset_sampled_n  (axil_reset_sampled_n),
    .reset_delayed_n  (axil_reset_delayed_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .core_status      (core_status),
    .core_busy        (core_busy),
    .core_frame_count (core_frame_count),
    .ctrl_bypass      (ctrl_bypass),
    .ctrl_phase       (ctrl_phase),
    .epsilon          (epsilon),
    .regs_ready       (regs_ready),
    .status_clear     (status_clear)
  );

  // Core status model
  // The clear is taken in the first of its two clk cycles, which ends
  // without an aclk rising edge, and a set in that cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status <= '0;
    end else if (!aclk_rise_next) begin
      core_status <= (core_status & ~status_clear) | status_set;
    end else begin
      core_status <= core_status | status_set;
    end
  end

  // aclk waveform monitor
  // Each clk edge is checked half a nanosecond after it. aclk is low after
  // every falling edge and rises at a rising edge exactly when
  // aclk_rise_next (or test_mode) was high in the cycle before.
  int   clk_edges;
  int   aclk_edges;
  int   waveform_errors;
  logic rise_expected;
  logic rise_next_before;
  logic divider_running;

  initial begin
    aclk_edges = 0;
    forever begin
      @(posedge aclk);
      aclk_edges++;
    end
  end

  initial begin
    clk_edges       = 0;
    waveform_errors = 0;
    forever begin
      @(negedge clk);
      #0.5ns;
      if (aclk !== 1'b0) begin
        waveform_errors++;
      end
      rise_expected    = test_mode || aclk_rise_next;
      rise_next_before = aclk_rise_next;
      divider_running  = divider_reset_n && !test_mode;
      @(posedge clk);
      #0.5ns;
      clk_edges++;
      if (aclk !== rise_expected) begin
        waveform_errors++;
      end
      if (divider_running && aclk_rise_next === rise_next_before) begin
        waveform_errors++;
      end
    end
  end

  // status_clear monitor
  int         clear_pulses;
  int         clear_length;
  logic [3:0] clear_value;
  bit         clear_steady;
  int         clear_run;
  logic [3:0] clear_run_value;
  logic [1:0] clear_run_phase;
  logic [1:0] clear_phase;

  initial begin
    clear_pulses = 0;
    clear_steady = 1'b1;
    clear_run    = 0;
    forever begin
      @(negedge clk);
      if (status_clear != 4'd0) begin
        if (clear_run == 0) begin
          clear_run_value = status_clear;
          clear_run_phase = '0;
        end else if (status_clear != clear_run_value) begin
          clear_steady = 1'b0;
        end
        if (clear_run < 2) begin
          clear_run_phase[clear_run] = aclk_rise_next;
        end
        clear_run++;
      end else if (clear_run != 0) begin
        clear_pulses++;
        clear_length = clear_run;
        clear_value  = clear_run_value;
        clear_phase  = clear_run_phase;
        clear_run    = 0;
      end
    end
  end

  // Refused-write monitor
  // While refused_watch is high, a clk cycle with regs_ready high ends in an
  // edge at which the core may copy CTRL and EPSILON into its shadow, so
  // neither may then hold the value of a write that the port refused, and
  // no STATUS clear may reach the core.
  bit          refused_watch = 1'b0;
  logic [3:0]  refused_ctrl;
  logic [15:0] refused_epsilon;
  int          refused_loads;
  int          refused_clears;

  initial begin
    refused_loads  = 0;
    refused_clears = 0;
    forever begin
      @(negedge clk);
      if (refused_watch) begin
        if (regs_ready && ({ctrl_phase, ctrl_bypass} == refused_ctrl || epsilon == refused_epsilon)) begin
          refused_loads++;
        end
        if (status_clear != 4'd0) begin
          refused_clears++;
        end
      end
    end
  end

  // Test state
  logic [31:0] read_value;
  logic [1:0]  read_status;
  logic [1:0]  write_status;
  int          write_accept_cycle;
  int          read_accept_cycle;
  int          edges_before;
  int          pulses_before;
  realtime     edge_time;

  // Checks
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count) begin
      @(negedge aclk);
    end
  endtask

  // Write address and data channels
  // Both channels are driven at the falling edge of aclk. The handshake
  // takes place at the next rising edge when valid and ready are high.
  task automatic write_request(
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    input  int          address_delay,
    input  int          data_delay,
    output int          accept_cycle
  );
    bit address_done;
    bit data_done;
    int cycle;
    address_done  = 1'b0;
    data_done     = 1'b0;
    cycle         = 0;
    accept_cycle  = 0;
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    while (!(address_done && data_done) && cycle < RESPONSE_TIMEOUT + address_delay + data_delay) begin
      s_axil_awvalid = !address_done && cycle >= address_delay;
      s_axil_wvalid  = !data_done && cycle >= data_delay;
      #1ns;
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        accept_cycle = cycle + 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (address_done != data_done) begin
        check(1'b0, "AWREADY and WREADY together");
      end
      @(negedge aclk);
      cycle++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (!(address_done && data_done)) begin
      check(1'b0, "write accepted");
    end
  endtask

  // Write response channel, BREADY held low for ready_delay cycles
  task automatic write_response(input int ready_delay, output logic [1:0] response);
    int waited;
    logic [1:0] first_response;
    waited = 0;
    while (!s_axil_bvalid && waited < RESPONSE_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    first_response = s_axil_bresp;
    repeat (ready_delay) begin
      @(negedge aclk);
      if (!(s_axil_bvalid && s_axil_bresp == first_response)) begin
        check(1'b0, "BVALID and BRESP held until BREADY");
      end
    end
    s_axil_bready = 1'b1;
    response      = s_axil_bresp;
    if (!s_axil_bvalid) begin
      check(1'b0, "write response");
      response = 2'bxx;
    end
    @(negedge aclk);
    s_axil_bready = 1'b0;
  endtask

  // Read address channel
  task automatic read_request(input logic [11:0] address, input int address_delay, output int accept_cycle);
    bit address_done;
    int cycle;
    address_done  = 1'b0;
    cycle         = 0;
    accept_cycle  = 0;
    s_axil_araddr = address;
    while (!address_done && cycle < RESPONSE_TIMEOUT + address_delay) begin
      s_axil_arvalid = cycle >= address_delay;
      #1ns;
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        accept_cycle = cycle + 1;
      end
      @(negedge aclk);
      cycle++;
    end
    s_axil_arvalid = 1'b0;
    if (!address_done) begin
      check(1'b0, "read accepted");
    end
  endtask

  // Read data channel, RREADY held low for ready_delay cycles
  task automatic read_response(input int ready_delay, output logic [31:0] data, output logic [1:0] response);
    int waited;
    logic [31:0] first_data;
    logic [1:0] first_response;
    waited = 0;
    while (!s_axil_rvalid && waited < RESPONSE_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    first_data     = s_axil_rdata;
    first_response = s_axil_rresp;
    repeat (ready_delay) begin
      @(negedge aclk);
      if (!(s_axil_rvalid && s_axil_rdata == first_data && s_axil_rresp == first_response)) begin
        check(1'b0, "RVALID, RDATA and RRESP held until RREADY");
      end
    end
    s_axil_rready = 1'b1;
    data          = s_axil_rdata;
    response      = s_axil_rresp;
    if (!s_axil_rvalid) begin
      check(1'b0, "read response");
      response = 2'bxx;
    end
    @(negedge aclk);
    s_axil_rready = 1'b0;
  endtask

  // Whole transfers
  task automatic write(
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    output logic [1:0]  response
  );
    write_request(address, data, strobe, 0, 0, write_accept_cycle);
    if (!s_axil_bvalid) begin
      check(1'b0, "BVALID in the cycle after the write");
    end
    write_response(0, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_request(address, 0, read_accept_cycle);
    if (!s_axil_rvalid) begin
      check(1'b0, "RVALID in the cycle after the read");
    end
    read_response(0, data, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response, input string name);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    check(data == expected && response == expected_response, name);
    if (data != expected || response != expected_response) begin
      $display("  read 0x%03h: 0x%08h %0d, expected 0x%08h %0d", address, data, response, expected, expected_response);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected_response, input string name);
    logic [1:0] response;
    write(address, data, strobe, response);
    check(response == expected_response, name);
  endtask

  task automatic set_status(input logic [3:0] bits);
    @(negedge clk);
    status_set = bits;
    @(negedge clk);
    status_set = '0;
  endtask

  function automatic bit handshake_outputs_low();
    return !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endfunction

  function automatic bit register_defaults();
    return !ctrl_bypass && ctrl_phase == 3'd0 && epsilon == 16'h0010;
  endfunction

  // Write and read presented in one cycle
  task automatic write_and_read(
    input logic [11:0] write_address,
    input logic [31:0] write_data,
    input logic [3:0]  strobe,
    input logic [11:0] read_address,
    input int          read_ready_delay
  );
    bit write_done;
    bit read_done;
    int cycle;

    // Requests
    write_done         = 1'b0;
    read_done          = 1'b0;
    cycle              = 0;
    write_accept_cycle = 0;
    read_accept_cycle  = 0;
    s_axil_awaddr      = write_address;
    s_axil_wdata       = write_data;
    s_axil_wstrb       = strobe;
    s_axil_araddr      = read_address;
    while (!(write_done && read_done) && cycle < RESPONSE_TIMEOUT) begin
      s_axil_awvalid = !write_done;
      s_axil_wvalid  = !write_done;
      s_axil_arvalid = !read_done;
      #1ns;
      if (s_axil_awvalid && s_axil_awready && s_axil_wready) begin
        write_done         = 1'b1;
        write_accept_cycle = cycle + 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_done         = 1'b1;
        read_accept_cycle = cycle + 1;
      end
      @(negedge aclk);
      cycle++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!(write_done && read_done)) begin
      check(1'b0, "write and read accepted");
    end

    // Responses
    write_done   = 1'b0;
    read_done    = 1'b0;
    cycle        = 0;
    write_status = 2'bxx;
    read_status  = 2'bxx;
    while (!(write_done && read_done) && cycle < RESPONSE_TIMEOUT) begin
      s_axil_bready = s_axil_bvalid && !write_done;
      s_axil_rready = s_axil_rvalid && !read_done && cycle >= read_ready_delay;
      if (s_axil_bready) begin
        write_status = s_axil_bresp;
        write_done   = 1'b1;
      end
      if (s_axil_rready) begin
        read_value  = s_axil_rdata;
        read_status = s_axil_rresp;
        read_done   = 1'b1;
      end
      @(negedge aclk);
      cycle++;
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (!(write_done && read_done)) begin
      check(1'b0, "write and read responses");
    end
  endtask

  // Register reset release with an access in the first cycle
  // axil_rst_n is released at a falling edge of aclk, and a write to CTRL
  // and a read of EPSILON are presented at once. Cycle 1 ends at the next
  // rising edge of aclk.
  task automatic first_access(input logic [3:0] ctrl_value, input string name);
    axil_rst_n = 1'b1;
    write_and_read(ADDRESS_CTRL, {28'h0, ctrl_value}, 4'hF, ADDRESS_EPSILON, 0);
    $display("  %s: write accepted in aclk cycle %0d, read in cycle %0d", name, write_accept_cycle, read_accept_cycle);
    check(write_accept_cycle > 4 && read_accept_cycle > 4, {name, ": nothing accepted in the first 4 aclk cycles"});
    check(write_status == OKAY && read_status == OKAY && read_value == 32'h0000_0010, {name, ": access completes normally"});
    check(regs_ready && ctrl_bypass == ctrl_value[0] && ctrl_phase == ctrl_value[3:1], {name, ": CTRL written"});
  endtask

  // Power-up with both resets low
  task automatic power_up();
    // The resets start high and fall at time 0, because flip-flops with
    // asynchronous reset react only to its falling edge in simulation.
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    #1ns;
    check(handshake_outputs_low(), "power-up: handshake outputs low");
    repeat (10) begin
      @(negedge clk);
    end
    edges_before = aclk_edges;
    repeat (8) begin
      @(negedge clk);
    end
    check(aclk_edges == edges_before, "both resets low: aclk stopped");
    check(handshake_outputs_low(), "both resets low: handshake outputs low");

    // Register reset released alone
    axil_rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
    end
    check(aclk_edges > edges_before + 6 && regs_ready, "axil_rst_n alone: aclk runs, register file out of reset");
  endtask

  // Reset values, read while the core is in reset
  task automatic reset_values();
    aclk_cycles(1);
    expect_read(ADDRESS_ID, 32'h524D_5343, OKAY, "ID reset value");
    expect_read(ADDRESS_CTRL, 32'h0000_0000, OKAY, "CTRL reset value");
    expect_read(ADDRESS_EPSILON, 32'h0000_0010, OKAY, "EPSILON reset value");
    expect_read(ADDRESS_STATUS, 32'h0000_0000, OKAY, "STATUS reset value");
    expect_read(ADDRESS_FRAME_COUNT, 32'h0000_0000, OKAY, "FRAME_COUNT reset value");
    check(register_defaults() && status_clear == 4'h0 && regs_ready, "control outputs at reset");
    rst_n = 1'b1;
    aclk_cycles(4);
  endtask

  // CTRL with byte strobes
  task automatic ctrl_strobes();
    expect_write(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "CTRL write");
    expect_read(ADDRESS_CTRL, 32'h0000_000F, OKAY, "CTRL unused bits read 0");
    check(ctrl_bypass && ctrl_phase == 3'd7, "CTRL outputs");
    expect_write(ADDRESS_CTRL, 32'h0000_0000, 4'hE, OKAY, "CTRL write without byte 0");
    expect_read(ADDRESS_CTRL, 32'h0000_000F, OKAY, "CTRL kept without byte 0");
    expect_write(ADDRESS_CTRL, 32'h0000_0006, 4'h1, OKAY, "CTRL write byte 0");
    expect_read(ADDRESS_CTRL, 32'h0000_0006, OKAY, "CTRL byte 0 written");
    check(!ctrl_bypass && ctrl_phase == 3'd3, "CTRL outputs after byte 0");
  endtask

  // EPSILON with byte strobes
  task automatic epsilon_strobes();
    expect_write(ADDRESS_EPSILON, 32'hFFFF_ABCD, 4'h1, OKAY, "EPSILON write byte 0");
    expect_read(ADDRESS_EPSILON, 32'h0000_00CD, OKAY, "EPSILON byte 0 written");
    expect_write(ADDRESS_EPSILON, 32'h1234_5600, 4'h2, OKAY, "EPSILON write byte 1");
    expect_read(ADDRESS_EPSILON, 32'h0000_56CD, OKAY, "EPSILON byte 1 written");
    expect_write(ADDRESS_EPSILON, 32'hFFFF_FFFF, 4'hC, OKAY, "EPSILON write bytes 2 and 3");
    expect_read(ADDRESS_EPSILON, 32'h0000_56CD, OKAY, "EPSILON kept, unused bits read 0");
    check(epsilon == 16'h56CD, "EPSILON output");
  endtask

  // Read-only registers
  task automatic read_only();
    core_frame_count = 16'hBEEF;
    expect_read(ADDRESS_FRAME_COUNT, 32'h0000_BEEF, OKAY, "FRAME_COUNT read");
    expect_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "FRAME_COUNT write responds OKAY");
    expect_read(ADDRESS_FRAME_COUNT, 32'h0000_BEEF, OKAY, "FRAME_COUNT write ignored");
    expect_write(ADDRESS_ID, 32'h0000_0000, 4'hF, OKAY, "ID write responds OKAY");
    expect_read(ADDRESS_ID, 32'h524D_5343, OKAY, "ID write ignored");
    check(!ctrl_bypass && ctrl_phase == 3'd3 && epsilon == 16'h56CD, "read-only writes change no register");
  endtask

  // Unmapped offsets and ignored address bits
  task automatic unmapped();
    expect_read(12'h014, 32'h0000_0000, SLVERR, "read 0x014 SLVERR");
    expect_read(12'hFFC, 32'h0000_0000, SLVERR, "read 0xFFC SLVERR");
    expect_read(12'h104, 32'h0000_0000, SLVERR, "read 0x104 SLVERR, no alias");
    expect_write(12'h014, 32'hFFFF_FFFF, 4'hF, SLVERR, "write 0x014 SLVERR");
    expect_write(12'h408, 32'hFFFF_FFFF, 4'hF, SLVERR, "write 0x408 SLVERR, no alias");
    check(!ctrl_bypass && ctrl_phase == 3'd3 && epsilon == 16'h56CD, "unmapped writes change no register");
    expect_read(12'h007, 32'h0000_0006, OKAY, "address bits 1:0 ignored on read");
    expect_write(12'h00B, 32'h0000_0321, 4'h3, OKAY, "address bits 1:0 ignored on write");
    check(epsilon == 16'h0321, "EPSILON written through 0x00B");
  endtask

  // STATUS and its clear pulse
  task automatic status_clear_pulse();
    set_status(4'hA);
    core_busy = 1'b1;
    expect_read(ADDRESS_STATUS, 32'h0000_010A, OKAY, "STATUS sticky bits and BUSY");
    pulses_before = clear_pulses;
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFF2, 4'h1, OKAY, "STATUS clear bit 1");
    #1ns;
    check(clear_pulses == pulses_before + 1 && clear_length == 2 && clear_value == 4'h2 && clear_steady, "status_clear one aclk cycle holding WDATA[3:0]");
    check(clear_phase == 2'b10, "status_clear spans both clk cycles of one aclk cycle");
    expect_read(ADDRESS_STATUS, 32'h0000_0108, OKAY, "STATUS bit 1 cleared");
    pulses_before = clear_pulses;
    expect_write(ADDRESS_STATUS, 32'h0000_000F, 4'hE, OKAY, "STATUS write without byte 0");
    expect_write(ADDRESS_STATUS, 32'h0000_0100, 4'hF, OKAY, "STATUS BUSY write responds OKAY");
    #1ns;
    check(clear_pulses == pulses_before && status_clear == 4'h0, "no status_clear without WSTRB[0] or WDATA[3:0]");
    expect_read(ADDRESS_STATUS, 32'h0000_0108, OKAY, "STATUS and BUSY kept");
    pulses_before = clear_pulses;
    expect_write(ADDRESS_STATUS, 32'h0000_000D, 4'h1, OKAY, "STATUS clear bits 0, 2 and 3");
    #1ns;
    check(clear_pulses == pulses_before + 1 && clear_length == 2 && clear_value == 4'hD, "status_clear holds 0xD");
    expect_read(ADDRESS_STATUS, 32'h0000_0100, OKAY, "STATUS cleared, BUSY kept");
    core_busy = 1'b0;
  endtask

  // AW before W, W before AW
  task automatic channel_order();
    write_request(ADDRESS_CTRL, 32'h0000_0003, 4'h1, 0, 3, write_accept_cycle);
    write_response(0, write_status);
    check(write_accept_cycle > 4 && write_status == OKAY && ctrl_bypass && ctrl_phase == 3'd1, "AW three cycles before W");
    write_request(ADDRESS_EPSILON, 32'h0000_7777, 4'h3, 4, 0, write_accept_cycle);
    write_response(0, write_status);
    check(write_accept_cycle > 5 && write_status == OKAY && epsilon == 16'h7777, "W four cycles before AW");
    read_request(ADDRESS_EPSILON, 2, read_accept_cycle);
    read_response(0, read_value, read_status);
    check(read_accept_cycle > 2 && read_value == 32'h0000_7777 && read_status == OKAY, "read after an idle ARVALID delay");
  endtask

  // Write response back-pressure
  task automatic write_back_pressure();
    write_request(ADDRESS_CTRL, 32'h0000_0004, 4'h1, 0, 0, write_accept_cycle);
    s_axil_awaddr  = ADDRESS_EPSILON;
    s_axil_wdata   = 32'h0000_0042;
    s_axil_wstrb   = 4'h3;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    repeat (5) begin
      #1ns;
      check(s_axil_bvalid && s_axil_bresp == OKAY && !s_axil_awready && !s_axil_wready && epsilon == 16'h7777, "no write accepted while BVALID is high");
      @(negedge aclk);
    end
    write_response(0, write_status);
    write_request(ADDRESS_EPSILON, 32'h0000_0042, 4'h3, 0, 0, write_accept_cycle);
    write_response(3, write_status);
    check(write_status == OKAY && epsilon == 16'h0042 && !ctrl_bypass && ctrl_phase == 3'd2, "second write after back-pressure");
  endtask

  // Read response back-pressure
  task automatic read_back_pressure();
    read_request(ADDRESS_ID, 0, read_accept_cycle);
    s_axil_araddr  = ADDRESS_FRAME_COUNT;
    s_axil_arvalid = 1'b1;
    repeat (5) begin
      #1ns;
      check(s_axil_rvalid && s_axil_rdata == 32'h524D_5343 && !s_axil_arready, "no read accepted while RVALID is high");
      @(negedge aclk);
    end
    read_response(0, read_value, read_status);
    read_request(ADDRESS_FRAME_COUNT, 0, read_accept_cycle);
    read_response(4, read_value, read_status);
    check(read_value == 32'h0000_BEEF && read_status == OKAY, "second read after back-pressure");
  endtask

  // Read and write collisions
  task automatic collisions();
    write_and_read(ADDRESS_CTRL, 32'h0000_000B, 4'h1, ADDRESS_CTRL, 2);
    check(write_accept_cycle == read_accept_cycle, "CTRL read and write accepted in one cycle");
    check(write_status == OKAY && read_value == 32'h0000_0004 && read_status == OKAY, "CTRL collision reads the old value");
    expect_read(ADDRESS_CTRL, 32'h0000_000B, OKAY, "CTRL collision write done");
    write_and_read(ADDRESS_EPSILON, 32'h0000_AA00, 4'h2, ADDRESS_EPSILON, 0);
    check(write_accept_cycle == read_accept_cycle && read_value == 32'h0000_0042, "EPSILON collision reads the old value");
    expect_read(ADDRESS_EPSILON, 32'h0000_AA42, OKAY, "EPSILON collision write done");
    set_status(4'h9);
    write_and_read(ADDRESS_STATUS, 32'h0000_0008, 4'h1, ADDRESS_STATUS, 0);
    check(write_accept_cycle == read_accept_cycle && read_value == 32'h0000_0009, "STATUS collision reads the value before the clear");
    expect_read(ADDRESS_STATUS, 32'h0000_0001, OKAY, "STATUS collision clear done");
  endtask

  // Core reset alone
  task automatic core_reset_alone();
    edges_before = aclk_edges;
    rst_n = 1'b0;
    aclk_cycles(2);
    expect_write(ADDRESS_EPSILON, 32'h0000_4321, 4'h3, OKAY, "write during rst_n");
    expect_read(ADDRESS_EPSILON, 32'h0000_4321, OKAY, "read during rst_n");
    expect_read(ADDRESS_CTRL, 32'h0000_000B, OKAY, "CTRL kept during rst_n");
    expect_read(ADDRESS_STATUS, 32'h0000_0000, OKAY, "STATUS reset by rst_n");
    check(aclk_edges > edges_before + 8 && regs_ready, "aclk runs during rst_n");
    rst_n = 1'b1;
    aclk_cycles(2);
  endtask

  // Register reset in mid-traffic
  task automatic register_reset_mid_traffic();
    write_request(ADDRESS_CTRL, 32'h0000_0005, 4'h1, 0, 0, write_accept_cycle);
    read_request(ADDRESS_EPSILON, 0, read_accept_cycle);
    check(s_axil_bvalid && s_axil_rvalid, "responses pending before axil_rst_n");
    axil_rst_n = 1'b0;
    #1ns;
    check(handshake_outputs_low(), "axil_rst_n: handshake outputs low at once");
    check(ctrl_bypass && ctrl_phase == 3'd2 && epsilon == 16'h4321, "axil_rst_n: registers change only at a clock edge");
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_arvalid = 1'b1;
    repeat (6) begin
      @(negedge aclk);
      #1ns;
      if (!handshake_outputs_low()) begin
        check(1'b0, "axil_rst_n: handshake outputs low throughout");
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    check(register_defaults() && !regs_ready && status_clear == 4'h0, "axil_rst_n: CTRL and EPSILON at reset values, regs_ready low");
    check(aclk_edges > edges_before, "aclk runs during axil_rst_n");
    first_access(4'hE, "axil_rst_n in mid-traffic");
    expect_read(ADDRESS_EPSILON, 32'h0000_0010, OKAY, "EPSILON after register reset");
  endtask

  // Short register reset pulse
  task automatic short_register_reset();
    axil_rst_n = 1'b0;
    #2ns;
    axil_rst_n = 1'b1;
    aclk_cycles(3);
    check(register_defaults() && !regs_ready, "short axil_rst_n pulse resets the registers");
    aclk_cycles(3);
    expect_read(ADDRESS_CTRL, 32'h0000_0000, OKAY, "port works after a short axil_rst_n pulse");
  endtask

  // Write refused by a register reset
  // CTRL holds 0x6, EPSILON 0x4321 and STATUS bit 0 is set. Edge t is the
  // aclk edge that first samples AWVALID and WVALID high, and axil_rst_n
  // falls fall_delay after it, before the accepting edge t + 2. The master
  // either holds the write through the reset or drops it after t + 2. Until
  // the release, no shadow load may see the refused value and no STATUS
  // clear may reach the core; a held write is accepted after the release.
  task automatic refused_write(
    input logic [11:0] address,
    input logic [31:0] data,
    input realtime     fall_delay,
    input bit          held,
    input string       name
  );
    int waited;
    expect_write(ADDRESS_CTRL, 32'h0000_0006, 4'h1, OKAY, {name, ": CTRL 0x6 before"});
    expect_write(ADDRESS_EPSILON, 32'h0000_4321, 4'h3, OKAY, {name, ": EPSILON 0x4321 before"});
    set_status(4'h1);
    refused_ctrl    = address == ADDRESS_CTRL ? data[3:0] : 4'hF;
    refused_epsilon = address == ADDRESS_EPSILON ? data[15:0] : 16'hFFFF;
    refused_loads   = 0;
    refused_clears  = 0;
    @(negedge aclk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    @(posedge aclk);
    refused_watch = 1'b1;
    edges_before  = aclk_edges;
    edge_time     = $realtime;
    #fall_delay;
    axil_rst_n = 1'b0;
    check($realtime - edge_time > fall_delay - 0.01ns && aclk_edges == edges_before, {name, ": axil_rst_n falls between t and t + 2"});
    #0.1ns;
    check(handshake_outputs_low(), {name, ": handshake outputs low at once"});
    @(posedge aclk);
    if (!held) begin
      @(negedge aclk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
    end
    repeat (40) begin
      @(negedge clk);
    end
    check(refused_loads == 0, {name, ": no shadow load sees the refused write"});
    check(refused_clears == 0, {name, ": no STATUS clear from the refused write"});
    @(negedge aclk);
    refused_watch = 1'b0;
    axil_rst_n    = 1'b1;
    if (held) begin
      waited = 0;
      while (!s_axil_awready && waited < RESPONSE_TIMEOUT) begin
        @(negedge aclk);
        #1ns;
        waited++;
      end
      @(negedge aclk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      write_response(0, write_status);
      check(waited >= 4 && write_status == OKAY, {name, ": held write accepted after the release"});
    end else begin
      aclk_cycles(8);
    end
    expect_read(ADDRESS_STATUS, 32'h0000_0001, OKAY, {name, ": STATUS kept"});
    if (held && address == ADDRESS_CTRL) begin
      check(regs_ready && {ctrl_phase, ctrl_bypass} == data[3:0] && epsilon == 16'h0010, {name, ": CTRL takes the write accepted after the release"});
    end else if (held && address == ADDRESS_EPSILON) begin
      check(regs_ready && ctrl_phase == 3'd0 && !ctrl_bypass && epsilon == data[15:0], {name, ": EPSILON takes the write accepted after the release"});
    end else begin
      check(regs_ready && register_defaults(), {name, ": CTRL and EPSILON at reset values"});
    end
  endtask

  task automatic refused_writes();
    refused_write(ADDRESS_CTRL, 32'h0000_0009, 7.281ns, 1'b1, "CTRL write held, reset 0.75 clk after t");
    refused_write(ADDRESS_CTRL, 32'h0000_0009, 16.989ns, 1'b1, "CTRL write held, reset 1.75 clk after t");
    refused_write(ADDRESS_EPSILON, 32'h0000_0BAD, 7.281ns, 1'b1, "EPSILON write held, reset 0.75 clk after t");
    refused_write(ADDRESS_EPSILON, 32'h0000_0BAD, 16.989ns, 1'b1, "EPSILON write held, reset 1.75 clk after t");
    refused_write(ADDRESS_CTRL, 32'h0000_0009, 7.281ns, 1'b0, "CTRL write dropped, reset 0.75 clk after t");
    refused_write(ADDRESS_EPSILON, 32'h0000_0BAD, 16.989ns, 1'b0, "EPSILON write dropped, reset 1.75 clk after t");
    refused_write(ADDRESS_STATUS, 32'h0000_000F, 7.281ns, 1'b0, "STATUS write dropped, reset 0.75 clk after t");
    refused_write(ADDRESS_STATUS, 32'h0000_000F, 16.989ns, 1'b0, "STATUS write dropped, reset 1.75 clk after t");
  endtask

  // Both resets low, then the core reset released first
  task automatic both_resets();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    #1ns;
    check(handshake_outputs_low(), "both resets low: handshake outputs low at once");
    repeat (4) begin
      @(negedge clk);
    end
    edges_before = aclk_edges;
    repeat (10) begin
      @(negedge clk);
    end
    check(aclk_edges == edges_before, "both resets low again: aclk stopped");
    rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
    end
    check(aclk_edges > edges_before + 6, "rst_n released: aclk runs");
    check(handshake_outputs_low() && register_defaults() && !regs_ready, "rst_n released: register file still in reset");
    first_access(4'h1, "axil_rst_n after rst_n");
    check(waveform_errors == 0 && clk_edges > 500, "aclk every second clk edge, high for half a clk period, aclk_rise_next aligned");
  endtask

  // Test mode
  task automatic test_mode_bypass();
    @(negedge clk);
    test_mode  = 1'b1;
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    #1ns;
    check(divider_reset_n && axil_reset_n && axil_reset_delayed_n, "test_mode: resets held released");
    edges_before = aclk_edges;
    repeat (10) begin
      @(negedge clk);
    end
    check(aclk_edges == edges_before + 10, "test_mode: aclk gate held on");
    check(regs_ready, "test_mode: register file out of reset");
    check(waveform_errors == 0, "test_mode: aclk follows clk");
  endtask

  // Test sequence
  initial begin
    power_up();
    reset_values();
    ctrl_strobes();
    epsilon_strobes();
    read_only();
    unmapped();
    status_clear_pulse();
    channel_order();
    write_back_pressure();
    read_back_pressure();
    collisions();
    core_reset_alone();
    register_reset_mid_traffic();
    short_register_reset();
    refused_writes();
    both_resets();
    test_mode_bypass();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
