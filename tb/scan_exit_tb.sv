// ============================================================================
// scan_exit_tb.sv : leaving scan shift from random flop contents
// ============================================================================

`timescale 1ns/1ps

module scan_exit_tb;

  import demod_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.4445;
  localparam realtime AXI_HALF_PERIOD  = 0.8889;
  localparam int      RST_N_MINIMUM    = 16;
  localparam int      ARESETN_MINIMUM  = 8;
  localparam int      QUIET_CYCLES     = 400;

  // --------------------------------------------------------------------------
  // Stimulus and block
  // --------------------------------------------------------------------------
  logic clk_core  = 1'b0;
  logic aclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_n     = 1'b0;
  logic aresetn   = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en   = 1'b1;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(AXI_HALF_PERIOD) aclk = ~aclk;

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata   = '0;
  logic        wvalid  = 1'b0;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [3:0]  sym_channel;
  logic [3:0]  sym_hard;
  logic [23:0] sym_soft;
  logic        sym_valid;
  logic        sym_last;
  logic [31:0] report_data;
  logic        report_valid;
  logic [15:0] scan_out;

  demod dut (
    .clk_core       (clk_core),
    .aclk           (aclk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .sample_i       (14'd0),
    .sample_q       (14'd0),
    .sample_channel (4'd0),
    .sample_valid   (1'b0),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .sym_channel    (sym_channel),
    .sym_hard       (sym_hard),
    .sym_soft       (sym_soft),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // No response may appear that was not asked for once the AXI master is
  // out of reset, and no record while no sample has been sent.
  int errors     = 0;
  int requests   = 0;
  int responses  = 0;
  bit axi_watch  = 1'b0;
  bit functional = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  always @(posedge aclk) begin
    if (axi_watch && (s_axi_bvalid || s_axi_rvalid)) begin
      responses++;
      if (responses > requests) begin
        fail($sformatf("response with no request (bvalid %b, rvalid %b)", s_axi_bvalid, s_axi_rvalid));
        responses = requests;
      end
    end
  end

  always @(posedge clk_core) begin
    if (functional && (sym_valid || report_valid)) begin
      fail($sformatf("record with no samples (sym_valid %b, report_valid %b)", sym_valid, report_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Unit assertions
  // --------------------------------------------------------------------------
  // The clk_half and clk_quarter reset copies load modem_hold only when the
  // divider restarts after rst_n rises, so the units run their first edge on
  // the random copy value and the coherent and derotator assertions fire on
  // it. The assertions are switched on after the first clk_quarter edge,
  // which is also a clk_half and a clk_core edge, so every copy has been
  // loaded by then. Verilator applies $assertoff to the whole model.
  initial begin
    $assertoff;
    wait (scan_mode == 1'b0);
    @(negedge dut.quarter_clk);
    if (!(&dut.core_unit_reset && &dut.half_unit_reset && &dut.quarter_unit_reset)) begin
      fail($sformatf("reset copies %b %b %b at the first clk_quarter edge", dut.core_unit_reset,
                     dut.half_unit_reset, dut.quarter_unit_reset));
    end
    $asserton;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge aclk);
    #0.1;
    araddr  = address;
    arvalid = 1'b1;
    requests++;
    do begin
      @(posedge aclk);
      waited++;
    end while (!s_axi_arready && waited < 400);
    #0.1;
    arvalid = 1'b0;
    waited  = 0;
    while (!s_axi_rvalid && waited < 400) begin
      @(posedge aclk);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 400) begin
      fail($sformatf("read of 0x%03h got no response", address));
    end else if (s_axi_rresp != 2'b00) begin
      fail($sformatf("read of 0x%03h ended with response %b", address, s_axi_rresp));
    end
    @(posedge aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge aclk);
    #0.1;
    awaddr  = address;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    requests++;
    do begin
      @(posedge aclk);
      waited++;
    end while (!s_axi_awready && waited < 400);
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    waited  = 0;
    while (!s_axi_bvalid && waited < 400) begin
      @(posedge aclk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("write of 0x%03h got no response", address));
    end
    @(posedge aclk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads %08h after the reset, expected %08h", address, data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Every flop starts from the simulator's random value, which stands for
  // the contents left by a shift. +hold_aresetn keeps the AXI side out of
  // reset across the mode change, against the rule of the specification.
  initial begin
    bit hold_aresetn;
    logic [31:0] data;

    hold_aresetn = $test$plusargs("hold_aresetn");
    aresetn = hold_aresetn;

    // Leave shift: scan_en first, then scan_mode, with scan_clk low
    repeat (3) @(posedge clk_core);
    #0.1;
    scan_en = 1'b0;
    repeat (2) @(posedge clk_core);
    #0.1;
    scan_mode = 1'b0;
    axi_watch = hold_aresetn;

    // Both resets for their minimum lengths on the functional clocks
    fork
      begin
        repeat (RST_N_MINIMUM) @(posedge clk_core);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (ARESETN_MINIMUM) @(posedge aclk);
        #0.3;
        aresetn   = 1'b1;
        axi_watch = 1'b1;
      end
    join
    functional = 1'b1;

    // Quiet block, then the reset value of every register
    repeat (QUIET_CYCLES) @(posedge aclk);
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_CONTROL, 32'(RESET_CHANNEL_ENABLE));
    expect_register(REG_SYNC, 32'(RESET_SYNC_THRESHOLD));
    expect_register(REG_EQUALIZER, {16'd0, RESET_EQ_EPSILON, 4'd0, RESET_EQ_MU_SHIFT});
    expect_register(REG_TRACKING, 32'd4);
    expect_register(REG_OVERFLOW, 32'd0);
    expect_register(REG_PACKETS, 32'd0);
    expect_register(REG_STATUS, 32'd0);
    for (int word = 0; word < 2 * CHANNELS; word++) begin
      expect_register(REG_ACCESS_CODE + 12'(4 * word), 32'd0);
    end

    // The register path still works
    axi_write(REG_SYNC, 32'd321);
    axi_read(REG_SYNC, data);
    if (data !== 32'd321) begin
      fail($sformatf("SYNC reads %08h after a write of 321", data));
    end

    if (errors == 0) begin
      $display("SCAN EXIT PASS");
    end else begin
      $display("SCAN EXIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("SCAN EXIT FAIL: time-out");
    $finish;
  end

endmodule
