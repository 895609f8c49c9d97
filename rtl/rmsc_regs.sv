// ===========================================================================
// rmsc_regs.sv : AXI4-Lite slave and control registers
// ===========================================================================

module rmsc_regs (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        reset_sampled_n,
  input  logic        reset_delayed_n,

  // AXI4-Lite slave, protection bits ignored
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Core status
  input  logic [3:0]  core_status,
  input  logic        core_busy,
  input  logic [15:0] core_frame_count,

  // Core controls
  output logic        ctrl_bypass,
  output logic [2:0]  ctrl_phase,
  output logic [15:0] epsilon,
  output logic        regs_ready,
  output logic [3:0]  status_clear
);

  // Register map
  localparam logic [9:0]  WORD_ID          = 10'd0;
  localparam logic [9:0]  WORD_CTRL        = 10'd1;
  localparam logic [9:0]  WORD_EPSILON     = 10'd2;
  localparam logic [9:0]  WORD_STATUS      = 10'd3;
  localparam logic [9:0]  WORD_FRAME_COUNT = 10'd4;

  localparam logic [31:0] ID_VALUE         = "RMSC";
  localparam logic [15:0] EPSILON_RESET    = 16'h0010;

  localparam logic [1:0]  RESPONSE_OKAY    = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR  = 2'b10;

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_request;
  logic        write_ready;
  logic        write_accept;
  logic        write_mapped;
  logic        bvalid;
  logic        load_request;
  logic        load_ready;
  logic        load_accept;
  logic        load_response;
  logic        read_request;
  logic        read_ready;
  logic        read_accept;
  logic        read_mapped;
  logic        rvalid;
  logic [31:0] read_data;
  logic [3:0]  clear_loaded;
  logic        ready_delayed;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];

  // Write handshake
  // aclk stops while both resets are low, so the delayed reset can hold a
  // stale value for the first two edges after the release. The handshake
  // flip-flops therefore reset asynchronously with reset_n, and a transfer
  // is taken only when its ready is also seen at the port. The readies
  // rise in the fifth cycle after the release.
  assign write_ready  = write_request & reset_delayed_n & reset_n;
  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_mapped = write_word <= WORD_FRAME_COUNT;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= s_axil_awvalid & s_axil_wvalid & !write_ready & !bvalid;
    end
  end

  // Write response
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      bvalid <= 1'b0;
    end else if (!reset_delayed_n) begin
      bvalid <= 1'b0;
    end else if (write_accept) begin
      bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!reset_delayed_n) begin
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      s_axil_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Load enables
  // CTRL, EPSILON and the STATUS clear load on copies of the write flags
  // that have no asynchronous reset, so an assertion of axil_rst_n reaches
  // neither their load enables nor their data near an aclk edge. The
  // copies lag the port in the edges between an assertion and the delayed
  // reset, and at a stale value over a stop of aclk, so a load there can
  // take a write that the port refused. reset_sampled_n samples reset_n at
  // the loading edge and holds back the STATUS clear and the shadow-load
  // enable after any edge at which the port was in reset; the delayed
  // reset then returns CTRL and EPSILON to their reset values.
  assign load_ready  = load_request & reset_delayed_n;
  assign load_accept = load_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge aclk) begin
    load_request <= s_axil_awvalid & s_axil_wvalid & !load_ready & !load_response;
  end

  always_ff @(posedge aclk) begin
    if (!reset_delayed_n) begin
      load_response <= 1'b0;
    end else if (load_accept) begin
      load_response <= 1'b1;
    end else if (s_axil_bready) begin
      load_response <= 1'b0;
    end
  end

  // Read handshake
  assign read_ready  = read_request & reset_delayed_n & reset_n;
  assign read_accept = read_ready & s_axil_arvalid;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= s_axil_arvalid & !read_ready & !rvalid;
    end
  end

  // Read response
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      rvalid <= 1'b0;
    end else if (!reset_delayed_n) begin
      rvalid <= 1'b0;
    end else if (read_accept) begin
      rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_comb begin
    read_data   = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID: begin
        read_data = ID_VALUE;
      end
      WORD_CTRL: begin
        read_data[0]   = ctrl_bypass;
        read_data[3:1] = ctrl_phase;
      end
      WORD_EPSILON: begin
        read_data[15:0] = epsilon;
      end
      WORD_STATUS: begin
        read_data[3:0] = core_status;
        read_data[8]   = core_busy;
      end
      WORD_FRAME_COUNT: begin
        read_data[15:0] = core_frame_count;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!reset_delayed_n) begin
      s_axil_rresp <= RESPONSE_OKAY;
    end else if (read_accept) begin
      s_axil_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      s_axil_rdata <= read_data;
    end
  end

  // Handshake outputs
  // reset_n asserts asynchronously, so these ports fall as soon as
  // axil_rst_n falls, also while aclk is stopped. Every register the core
  // reads resets synchronously.
  assign s_axil_awready = write_ready & reset_n;
  assign s_axil_wready  = write_ready & reset_n;
  assign s_axil_bvalid  = bvalid & reset_n;
  assign s_axil_arready = read_ready & reset_n;
  assign s_axil_rvalid  = rvalid & reset_n;

  // CTRL
  always_ff @(posedge aclk) begin
    if (!reset_delayed_n) begin
      ctrl_bypass <= 1'b0;
      ctrl_phase  <= 3'd0;
    end else if (load_accept && write_word == WORD_CTRL && s_axil_wstrb[0]) begin
      ctrl_bypass <= s_axil_wdata[0];
      ctrl_phase  <= s_axil_wdata[3:1];
    end
  end

  // EPSILON
  always_ff @(posedge aclk) begin
    if (!reset_delayed_n) begin
      epsilon <= EPSILON_RESET;
    end else if (load_accept && write_word == WORD_EPSILON) begin
      if (s_axil_wstrb[0]) begin
        epsilon[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        epsilon[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  // STATUS clear pulse
  always_ff @(posedge aclk) begin
    if (load_accept && write_word == WORD_STATUS && s_axil_wstrb[0]) begin
      clear_loaded <= s_axil_wdata[3:0];
    end else begin
      clear_loaded <= 4'd0;
    end
  end

  assign status_clear = reset_sampled_n ? clear_loaded : 4'd0;

  // Register file out of reset, which enables the shadow load
  always_ff @(posedge aclk) begin
    ready_delayed <= reset_delayed_n;
  end

  assign regs_ready = ready_delayed & reset_sampled_n;

endmodule
