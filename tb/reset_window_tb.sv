// ============================================================================
// reset_window_tb.sv : records and reports once across a modem reset
// ============================================================================

`timescale 1ns/1ps

module reset_window_tb;

  localparam realtime CORE_HALF_PERIOD = 0.444;
  localparam realtime AXI_HALF_PERIOD  = 0.889;
  localparam int      RST_N_LENGTH     = 16;
  localparam int      RELEASE_WAIT     = 64;
  localparam int      RECORD_SPACING   = 560;
  localparam int      QUIET_EDGE       = 5;
  localparam int      MIDDLE_RECORD    = 3;
  localparam int      TRIALS           = 9;
  localparam int      PACKETS          = 20;
  localparam int      MAX_SAMPLES      = 32768;
  localparam int      MAX_SYMBOLS      = 1024;
  localparam int      AXI_TIMEOUT      = 200;
  localparam int      RECORD_TIMEOUT   = 200000;
  localparam realtime WATCHDOG         = 3.0e6;

  // Offsets of the rst_n fall from the launch edge of the chosen record
  int offsets [TRIALS] = '{0, 1, 2, 3, 4, 5, -1, -2, -3};

  // --------------------------------------------------------------------------
  // Stimulus and block
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic aclk     = 1'b0;
  logic rst_n    = 1'b0;
  logic aresetn  = 1'b0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(AXI_HALF_PERIOD) aclk = ~aclk;

  logic [13:0] sample_i       = '0;
  logic [13:0] sample_q       = '0;
  logic [3:0]  sample_channel = '0;
  logic        sample_valid   = 1'b0;
  logic [11:0] awaddr         = '0;
  logic        awvalid        = 1'b0;
  logic [31:0] wdata          = '0;
  logic        wvalid         = 1'b0;
  logic [11:0] araddr         = '0;
  logic        arvalid        = 1'b0;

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
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_channel (sample_channel),
    .sample_valid   (sample_valid),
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string       folder;
  logic [43:0] config_mem  [16];
  logic [47:0] sample_mem  [MAX_SAMPLES];
  logic [39:0] packet_mem  [PACKETS + 1];
  logic [11:0] symbol_mem  [MAX_SYMBOLS];
  int          config_count;
  int          sample_count;
  int          packet_first  [PACKETS];
  int          packet_length [PACKETS];
  int          packet_flags  [PACKETS];
  int          packet_symbol [PACKETS];

  task automatic load_case();
    int symbol = 0;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/reset_window";
    end
    $readmemh({folder, "/config.mem"}, config_mem);
    $readmemh({folder, "/samples.mem"}, sample_mem);
    $readmemh({folder, "/packets.mem"}, packet_mem);
    $readmemh({folder, "/symbols.mem"}, symbol_mem);

    config_count = 0;
    while (config_count < 16 && config_mem[config_count] !== '1) config_count++;
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && sample_mem[sample_count] !== '1) sample_count++;
    if (config_count == 0 || sample_count == 0 || packet_mem[PACKETS] !== '1) begin
      fail($sformatf("case %s unreadable: %0d writes, %0d samples", folder, config_count, sample_count));
      finish_bench();
    end

    for (int packet = 0; packet < PACKETS; packet++) begin
      packet_first[packet]  = int'(packet_mem[packet][39:16]);
      packet_flags[packet]  = int'(packet_mem[packet][15:10]);
      packet_length[packet] = int'(packet_mem[packet][9:0]);
      packet_symbol[packet] = symbol;
      symbol += packet_length[packet];
    end
  endtask

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("RESET WINDOW PASS: %0d resets, %0d records, %0d reports", resets, total_records, total_reports);
    end else begin
      $display("RESET WINDOW FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sample driver
  // --------------------------------------------------------------------------
  // The radio keeps sending through every reset. A packet counts as started
  // once its first sample has been sent.
  int started = 0;
  bit samples_start = 1'b0;

  always @(posedge samples_start) begin
    for (int index = 0; index < sample_count; index++) begin
      repeat (int'(sample_mem[index][47:32]) - 1) @(posedge clk_core);
      #0.1;
      sample_valid   = 1'b1;
      sample_channel = sample_mem[index][31:28];
      sample_i       = sample_mem[index][27:14];
      sample_q       = sample_mem[index][13:0];
      while (started < PACKETS && packet_first[started] == index) started++;
      @(posedge clk_core);
      #0.1;
      sample_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------
  // Ports are read at the falling edge, where they show what the last rising
  // edge loaded. A record leaves on that edge.
  int edge_count     = 0;
  int resets         = 0;
  int total_records  = 0;
  int total_reports  = 0;
  int fall_edge      = -1;
  int fall_packet    = -1;
  int reports_base   = 0;
  int record_count [PACKETS];
  int report_count [PACKETS];
  int record_edge  [PACKETS];

  always @(posedge clk_core) begin
    edge_count++;
  end

  task automatic check_record(input int packet);
    int index;
    int expected;
    index = record_count[packet];
    if (index >= packet_length[packet]) begin
      fail($sformatf("packet %0d: record %0d of %0d payload symbols on edge %0d (hard %h, last %b)",
                     packet, index + 1, packet_length[packet], edge_count, sym_hard, sym_last));
      return;
    end
    expected = int'(symbol_mem[packet_symbol[packet] + index][3:0]);
    if (sym_channel !== 4'd0 || int'(sym_hard) != expected) begin
      fail($sformatf("packet %0d record %0d on edge %0d: channel %0d hard %h, expected channel 0 hard %0h",
                     packet, index, edge_count, sym_channel, sym_hard, expected));
    end
    if (sym_last !== (index == packet_length[packet] - 1)) begin
      fail($sformatf("packet %0d record %0d: sym_last %b", packet, index, sym_last));
    end
    if (index > 0 && edge_count - record_edge[packet] != RECORD_SPACING) begin
      fail($sformatf("packet %0d record %0d on edge %0d, %0d edges after the one before",
                     packet, index, edge_count, edge_count - record_edge[packet]));
    end
    record_count[packet]++;
    record_edge[packet] = edge_count;
  endtask

  task automatic check_report(input int packet);
    logic [31:0] expected;
    expected = {11'd0, 1'b0, 6'(packet_flags[packet]), 10'(packet_length[packet]), 4'd0};
    report_count[packet]++;
    if (report_count[packet] > 1) begin
      fail($sformatf("packet %0d: report %0d on edge %0d, data %h", packet, report_count[packet],
                     edge_count, report_data));
    end else if (report_data !== expected || record_count[packet] != packet_length[packet]) begin
      fail($sformatf("packet %0d: report %h on edge %0d after %0d records, expected %h after %0d",
                     packet, report_data, edge_count, record_count[packet], expected,
                     packet_length[packet]));
    end
  endtask

  // PACKETS lags the reports by one edge and is cleared by rst_n, but it
  // never counts more reports than have left since it was last 0.
  always @(negedge clk_core) begin
    int packet;
    packet = started - 1;

    if (dut.u_config_regs.packet_count == 16'd0) begin
      reports_base = total_reports;
    end else if (int'(dut.u_config_regs.packet_count) > total_reports - reports_base) begin
      fail($sformatf("PACKETS %0d after %0d reports", dut.u_config_regs.packet_count,
                     total_reports - reports_base));
    end

    // Nothing from the fifth edge after the fall until a new packet starts
    if (fall_edge >= 0 && packet == fall_packet && edge_count >= fall_edge + QUIET_EDGE
        && (sym_valid !== 1'b0 || report_valid !== 1'b0)) begin
      fail($sformatf("sym_valid %b report_valid %b on edge %0d, %0d edges after rst_n fell",
                     sym_valid, report_valid, edge_count, edge_count - fall_edge));
    end

    if (sym_valid === 1'b1) begin
      total_records++;
      if (packet < 0) begin
        fail($sformatf("record on edge %0d before any packet", edge_count));
      end else begin
        check_record(packet);
      end
    end else if (sym_valid !== 1'b0) begin
      fail($sformatf("sym_valid %b on edge %0d", sym_valid, edge_count));
    end

    if (report_valid === 1'b1) begin
      total_reports++;
      if (packet < 0) begin
        fail($sformatf("report on edge %0d before any packet", edge_count));
      end else begin
        check_report(packet);
      end
    end else if (report_valid !== 1'b0) begin
      fail($sformatf("report_valid %b on edge %0d", report_valid, edge_count));
    end
  end

  // --------------------------------------------------------------------------
  // AXI
  // --------------------------------------------------------------------------
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge aclk);
    awaddr  = address;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT || s_axi_bresp !== 2'b00) begin
      fail($sformatf("write %03h: response %b after %0d aclk cycles", address, s_axi_bresp, waited));
    end
    @(negedge aclk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge aclk);
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge aclk);
    arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= AXI_TIMEOUT || s_axi_rresp !== 2'b00) begin
      fail($sformatf("read %03h: response %b after %0d aclk cycles", address, s_axi_rresp, waited));
    end
    @(negedge aclk);
  endtask

  task automatic configure();
    for (int index = 0; index < config_count; index++) begin
      write_register(config_mem[index][43:32], config_mem[index][31:0]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset trials
  // --------------------------------------------------------------------------
  task automatic after_monitor();
    @(negedge clk_core);
    #0.05;
  endtask

  task automatic wait_records(input int packet, input int count);
    int waited = 0;
    while (record_count[packet] < count && waited < RECORD_TIMEOUT) begin
      after_monitor();
      waited++;
    end
    if (record_count[packet] < count) begin
      fail($sformatf("packet %0d: %0d of %0d records before the reset", packet, record_count[packet], count));
      finish_bench();
    end
  endtask

  // rst_n falls just after edge launch + offset, where launch is the edge on
  // which the chosen record leaves. A fall before the launch takes the
  // launch edge from the record before it.
  task automatic reset_trial(input int packet, input int record, input int offset);
    int launch;
    if (offset >= 0) begin
      wait_records(packet, record + 1);
      launch = record_edge[packet];
    end else begin
      wait_records(packet, record);
      launch = record_edge[packet] + RECORD_SPACING;
    end
    while (edge_count < launch + offset) after_monitor();
    if (edge_count != launch + offset || record_count[packet] != record + (offset >= 0)) begin
      fail($sformatf("packet %0d: fall on edge %0d missed", packet, launch + offset));
    end

    rst_n       = 1'b0;
    fall_edge   = edge_count;
    fall_packet = packet;
    resets++;
    repeat (RST_N_LENGTH) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    repeat (RELEASE_WAIT) @(posedge clk_core);
    configure();

    $display("packet %0d: rst_n fell after edge %0d (launch edge %s), %0d of %0d records, %0d reports",
             packet, fall_edge, offset_text(offset), record_count[packet], packet_length[packet], report_count[packet]);
  endtask

  function automatic string offset_text(input int offset);
    return (offset < 0) ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  task automatic wait_started(input int packet);
    while (started <= packet) after_monitor();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #(WATCHDOG);
    fail("watchdog: the sequence did not finish");
    finish_bench();
  end

  initial begin
    logic [31:0] packets_read;

    load_case();
    repeat (64) @(posedge clk_core);
    #0.1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (RELEASE_WAIT) @(posedge clk_core);
    configure();
    samples_start = 1'b1;

    // Middle record of a long packet and last record of a short one, at
    // each offset
    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_started(2 * trial);
      reset_trial(2 * trial, MIDDLE_RECORD, offsets[trial]);
      wait_started(2 * trial + 1);
      reset_trial(2 * trial + 1, packet_length[2 * trial + 1] - 1, offsets[trial]);
    end

    // Two packets without a reset
    wait_started(PACKETS - 1);
    wait_records(PACKETS - 1, packet_length[PACKETS - 1]);
    repeat (64) @(posedge clk_core);
    for (int packet = PACKETS - 2; packet < PACKETS; packet++) begin
      if (record_count[packet] != packet_length[packet] || report_count[packet] != 1) begin
        fail($sformatf("packet %0d without reset: %0d of %0d records, %0d reports", packet,
                       record_count[packet], packet_length[packet], report_count[packet]));
      end
    end
    read_register(12'h018, packets_read);
    if (packets_read !== 32'd2) begin
      fail($sformatf("PACKETS reads %0d after two packets", packets_read));
    end

    // Each trial packet: the records that left are the first ones of the
    // payload, and a report left only with the last record.
    for (int packet = 0; packet < 2 * TRIALS; packet++) begin
      if (report_count[packet] != (record_count[packet] == packet_length[packet])) begin
        fail($sformatf("packet %0d: %0d reports after %0d of %0d records", packet, report_count[packet],
                       record_count[packet], packet_length[packet]));
      end
    end

    finish_bench();
  end

endmodule
