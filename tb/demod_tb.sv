// ============================================================================
// demod_tb.sv : self-checking top-level testbench
// ============================================================================

module demod_tb;

  import demod_pkg::*;

  // --------------------------------------------------------------------------
  // Limits and timing
  // --------------------------------------------------------------------------
  localparam int  MAX_CONFIG        = 64;
  localparam int  MAX_SAMPLES       = 131072;
  localparam int  MAX_RECORDS       = 16384;
  localparam int  MAX_REPORTS       = 256;
  localparam int  MAX_READS         = 16;
  localparam int  CHANNEL_SLOTS     = 4096;
  localparam int  CHANNEL_PACKETS   = 16;

  localparam real ACLK_PERIOD_NS    = 1.7778;
  localparam int  AXI_TIMEOUT       = 4000;
  localparam int  RECORD_GRACE      = 5;
  localparam int  READY_GRACE_AXI   = 5;
  localparam int  READY_GRACE_MODEM = 8;
  localparam int  DRAIN_NS          = 60000;
  localparam int  WINDOW_MARGIN     = 16;

  // Minimum reset lengths of the interface specification
  localparam int  RST_N_MIN_CYCLES   = 16;
  localparam int  ARESETN_MIN_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic aclk     = 1'b0;
  logic scan_clk = 1'b0;
  real  period_ns;

  // clk_core and aclk stay low until the main sequence starts them, which
  // is at once unless the run powers up in scan mode.
  bit   clocks_running = 1'b0;
  real  clocks_start_ns;

  // Each edge is placed from its own absolute time, so the 1 ps time step
  // rounds single edges but never adds up over a long run.
  initial begin
    longint edge_count;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    wait (clocks_running);
    clocks_start_ns = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(clocks_start_ns + real'(edge_count) * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // aclk is asynchronous, so it starts at an unrelated offset. The time of
  // each falling edge is noted before the edge, so that the AXI tasks can
  // tell whether they start on one.
  real aclk_fall_ns = -1.0;

  initial begin
    longint edge_count;
    wait (clocks_running);
    edge_count = 0;
    forever begin
      edge_count++;
      #(clocks_start_ns + 0.37 + real'(edge_count) * ACLK_PERIOD_NS / 2.0 - $realtime);
      if (aclk) aclk_fall_ns = $realtime;
      aclk = ~aclk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        rst_n     = 1'b0;
  logic        aresetn   = 1'b0;
  logic        scan_mode = 1'b0;

  logic [13:0] sample_i       = '0;
  logic [13:0] sample_q       = '0;
  logic [3:0]  sample_channel = '0;
  logic        sample_valid   = 1'b0;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;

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
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_channel (sample_channel),
    .sample_valid   (sample_valid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .sym_channel    (sym_channel),
    .sym_hard       (sym_hard),
    .sym_soft       (sym_soft),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string case_name;
  string test_name;
  string start_name;
  int    seed;

  logic [43:0] config_mem [MAX_CONFIG];
  logic [47:0] sample_mem [MAX_SAMPLES];
  logic [35:0] record_mem [MAX_RECORDS];
  logic [31:0] report_mem [MAX_REPORTS];
  logic [11:0] symbol_mem [MAX_RECORDS];
  logic [43:0] read_mem   [MAX_READS];

  int config_count;
  int sample_count;
  int record_count;
  int report_count;
  int symbol_count;
  int read_count;
  longint sample_cycles;

  // Per-channel expectation, as indices into the case arrays
  int record_list     [CHANNELS][CHANNEL_SLOTS];
  int record_total    [CHANNELS];
  int report_list     [CHANNELS][CHANNEL_PACKETS];
  int report_total    [CHANNELS];
  int packet_end      [CHANNELS][CHANNEL_PACKETS];
  int symbol_list     [CHANNELS][CHANNEL_SLOTS];
  int symbol_total    [CHANNELS];

  task automatic load_case();
    string folder;
    int    channel;
    int    packets;

    folder = $sformatf("tests/cases/%s", case_name);
    $readmemh({folder, "/config.mem"}, config_mem);
    $readmemh({folder, "/samples.mem"}, sample_mem);
    $readmemh({folder, "/records.mem"}, record_mem);
    $readmemh({folder, "/reports.mem"}, report_mem);
    $readmemh({folder, "/symbols.mem"}, symbol_mem);
    $readmemh({folder, "/reads.mem"}, read_mem);

    config_count = 0;
    while (config_count < MAX_CONFIG && config_mem[config_count] !== '1) config_count++;
    sample_count = 0;
    sample_cycles = 0;
    while (sample_count < MAX_SAMPLES && sample_mem[sample_count] !== '1) begin
      sample_cycles += longint'(sample_mem[sample_count][47:32]);
      sample_count++;
    end
    record_count = 0;
    while (record_count < MAX_RECORDS && record_mem[record_count] !== '1) record_count++;
    report_count = 0;
    while (report_count < MAX_REPORTS && report_mem[report_count] !== '1) report_count++;
    symbol_count = 0;
    while (symbol_count < MAX_RECORDS && symbol_mem[symbol_count] !== '1) symbol_count++;
    read_count = 0;
    while (read_count < MAX_READS && read_mem[read_count] !== '1) read_count++;

    if (config_count == 0 || sample_count == 0 || sample_count == MAX_SAMPLES || record_count == 0) begin
      fail($sformatf("case %s is missing or malformed", case_name));
      finish_bench();
    end

    for (int c = 0; c < CHANNELS; c++) begin
      record_total[c] = 0;
      report_total[c] = 0;
      symbol_total[c] = 0;
    end

    for (int k = 0; k < record_count; k++) begin
      channel = int'(record_mem[k][31:28]);
      record_list[channel][record_total[channel]] = k;
      record_total[channel]++;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      packets = 0;
      for (int k = 0; k < record_total[c]; k++) begin
        if (record_mem[record_list[c][k]][32]) begin
          packet_end[c][packets] = k + 1;
          packets++;
        end
      end
    end

    for (int k = 0; k < report_count; k++) begin
      channel = int'(report_mem[k][3:0]);
      report_list[channel][report_total[channel]] = k;
      report_total[channel]++;
    end

    for (int k = 0; k < symbol_count; k++) begin
      channel = int'(symbol_mem[k][7:4]);
      symbol_list[channel][symbol_total[channel]] = k;
      symbol_total[channel]++;
    end

    $display("case %s: %0d writes, %0d samples over %0d cycles, %0d records, %0d reports",
             case_name, config_count, sample_count, sample_cycles, record_count, report_count);
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  // Outputs change only after clk_core rising edges, so they are sampled on
  // the falling edge, where each one-cycle record is seen exactly once.
  bit  monitor_on = 1'b0;
  int  record_next   [CHANNELS];
  int  report_next   [CHANNELS];
  int  packets_seen  [CHANNELS];
  int  received      = 0;
  int  symbol_errors = 0;
  int  symbols_compared = 0;
  int  rst_low_cycles = 0;
  int  rst_high_cycles = 0;

  real record_time   [MAX_RECORDS];
  bit  window_open   = 1'b0;
  bit  window_closed = 1'b0;
  real window_start_ns;
  real window_end_ns;
  int  window_start_count;
  int  window_end_count;

  task automatic restart_expectation();
    for (int c = 0; c < CHANNELS; c++) begin
      record_next[c]  = 0;
      report_next[c]  = 0;
      packets_seen[c] = 0;
    end
    received      = 0;
    window_open   = 1'b0;
    window_closed = 1'b0;
  endtask

  function automatic bit all_received();
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_next[c] != record_total[c] || report_next[c] != report_total[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_record();
    int          channel;
    logic [35:0] expected;
    logic [35:0] seen;

    channel = int'(sym_channel);
    seen = {3'b000, sym_last, sym_channel, sym_hard, sym_soft};
    if (record_next[channel] >= record_total[channel]) begin
      fail($sformatf("unexpected record %09h on channel %0d", seen, channel));
      return;
    end

    expected = record_mem[record_list[channel][record_next[channel]]];
    if (seen !== expected) begin
      fail($sformatf("channel %0d record %0d: got %09h, expected %09h",
                     channel, record_next[channel], seen, expected));
    end
    if (record_next[channel] < symbol_total[channel]) begin
      symbols_compared++;
      if (sym_hard !== symbol_mem[symbol_list[channel][record_next[channel]]][3:0]) symbol_errors++;
    end
    record_next[channel]++;
    if (received < MAX_RECORDS) record_time[received] = $realtime;
    received++;
  endtask

  task automatic check_report();
    int          channel;
    logic [31:0] expected;

    channel = int'(report_data[3:0]);
    if (report_next[channel] >= report_total[channel]) begin
      fail($sformatf("unexpected report %08h", report_data));
      return;
    end

    expected = report_mem[report_list[channel][report_next[channel]]];
    if (report_data !== expected) begin
      fail($sformatf("channel %0d report %0d: got %08h, expected %08h",
                     channel, report_next[channel], report_data, expected));
    end

    // A packet report may not overtake the last record of its packet.
    if (!expected[20]) begin
      if (packets_seen[channel] < CHANNEL_PACKETS &&
          record_next[channel] < packet_end[channel][packets_seen[channel]]) begin
        fail($sformatf("channel %0d report before its last record", channel));
      end
      packets_seen[channel]++;
    end
    report_next[channel]++;
  endtask

  task automatic update_window();
    bit all_started;
    bit any_ending;

    all_started = 1'b1;
    any_ending  = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_total[c] > 4 * WINDOW_MARGIN) begin
        if (record_next[c] < WINDOW_MARGIN) all_started = 1'b0;
        if (record_next[c] >= record_total[c] - WINDOW_MARGIN) any_ending = 1'b1;
      end
    end
    if (!window_open && all_started && !any_ending) begin
      window_open        = 1'b1;
      window_start_ns    = $realtime;
      window_start_count = received;
    end
    if (window_open && !window_closed && any_ending) begin
      window_closed    = 1'b1;
      window_end_ns    = $realtime;
      window_end_count = received;
    end
  endtask

  always @(negedge clk_core) begin
    if (!rst_n) begin
      rst_low_cycles  <= rst_low_cycles + 1;
      rst_high_cycles <= 0;
    end else begin
      rst_low_cycles  <= 0;
      rst_high_cycles <= rst_high_cycles + 1;
    end

    if (monitor_on) begin
      if (!sym_valid && (sym_channel !== 4'h0 || sym_hard !== 4'h0 || sym_soft !== 24'h0 || sym_last !== 1'b0)) begin
        fail("symbol outputs not 0 while sym_valid is low");
      end
      if (!report_valid && report_data !== 32'h0) begin
        fail("report_data not 0 while report_valid is low");
      end
      if (sym_valid !== 1'b0 && sym_valid !== 1'b1) begin
        fail("sym_valid unknown");
      end
      if (report_valid !== 1'b0 && report_valid !== 1'b1) begin
        fail("report_valid unknown");
      end
      if (!rst_n && rst_low_cycles >= RECORD_GRACE && (sym_valid || report_valid)) begin
        fail("record while rst_n is asserted");
      end
      if (sym_valid === 1'b1) check_record();
      if (report_valid === 1'b1) check_report();
      update_window();
    end
  end

  // --------------------------------------------------------------------------
  // AXI ready during reset
  // --------------------------------------------------------------------------
  int aresetn_low_cycles = 0;
  int modem_low_cycles   = 0;

  always @(negedge aclk) begin
    aresetn_low_cycles <= aresetn ? 0 : aresetn_low_cycles + 1;
    modem_low_cycles   <= rst_n ? 0 : modem_low_cycles + 1;
    if (monitor_on && (aresetn_low_cycles >= READY_GRACE_AXI || modem_low_cycles >= READY_GRACE_MODEM)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("AXI ready while a reset is asserted");
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  // Every task starts and ends on a falling aclk edge, and waits for one if
  // it is called between edges. Ready and valid are looked at shortly after
  // that edge and hold until the next rising edge, which is the edge that
  // completes the transfer.
  bit  axi_busy = 1'b0;
  real write_accepted_ns;

  task automatic axi_lock();
    while (axi_busy) @(negedge aclk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit done, output logic [1:0] response_code);
    bit address_taken;
    bit data_taken;
    bit response;
    int waited;

    if ($realtime != aclk_fall_ns) @(negedge aclk);
    done          = 1'b0;
    response_code = 2'bxx;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    response      = 1'b0;
    waited        = 0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    write_accepted_ns = -1.0;

    while (!response) begin
      #0.2;
      if (!aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        @(negedge aclk);
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (address_taken && data_taken && write_accepted_ns < 0.0) write_accepted_ns = $realtime;
      if (s_axi_bvalid === 1'b1 && !s_axi_awvalid && !s_axi_wvalid) begin
        response      = 1'b1;
        response_code = s_axi_bresp;
      end
      @(negedge aclk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write %03h timed out", address));
        finish_bench();
      end
    end
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                          output logic [1:0] response_code);
    bit address_taken;
    bit response;
    int waited;

    if ($realtime != aclk_fall_ns) @(negedge aclk);
    done          = 1'b0;
    response_code = 2'bxx;
    data          = 'x;
    address_taken = 1'b0;
    response      = 1'b0;
    waited        = 0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    while (!response) begin
      #0.2;
      if (!aresetn) begin
        s_axi_arvalid = 1'b0;
        @(negedge aclk);
        return;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_taken = 1'b1;
      if (s_axi_rvalid === 1'b1 && !s_axi_arvalid) begin
        response      = 1'b1;
        data          = s_axi_rdata;
        response_code = s_axi_rresp;
      end
      @(negedge aclk);
      if (address_taken) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read %03h timed out", address));
        finish_bench();
      end
    end
    done = 1'b1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit         done;
    logic [1:0] response_code;
    axi_lock();
    axi_write(address, data, 4'hF, done, response_code);
    axi_unlock();
    if (!done) begin
      fail($sformatf("write %03h aborted", address));
    end else if (response_code !== 2'b00) begin
      fail($sformatf("write %03h: response %b", address, response_code));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          done;
    logic [1:0]  response_code;
    axi_lock();
    axi_read(address, data, done, response_code);
    axi_unlock();
    if (!done) begin
      fail($sformatf("read %03h aborted", address));
    end else if (response_code !== 2'b00) begin
      fail($sformatf("read %03h: response %b", address, response_code));
    end else if (data !== expected) begin
      fail($sformatf("register %03h: read %08h, expected %08h", address, data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Configuration and final register reads
  // --------------------------------------------------------------------------
  logic [31:0] configured_control;

  task automatic configure();
    configured_control = '0;
    for (int k = 0; k < config_count; k++) begin
      write_register(config_mem[k][43:32], config_mem[k][31:0]);
      if (config_mem[k][43:32] == REG_CONTROL) configured_control = config_mem[k][31:0];
    end
    expect_register(REG_CONTROL, configured_control);
  endtask

  task automatic expect_reset_values();
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_CONTROL, 32'(RESET_CHANNEL_ENABLE));
    expect_register(REG_SYNC, 32'(RESET_SYNC_THRESHOLD));
    expect_register(REG_EQUALIZER, {16'h0, RESET_EQ_EPSILON, 4'h0, RESET_EQ_MU_SHIFT});
    expect_register(REG_TRACKING, 32'(RESET_TRACK_SHIFT));
    expect_register(REG_OVERFLOW, 32'h0);
    expect_register(REG_PACKETS, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    for (int c = 0; c < 2 * CHANNELS; c++) begin
      expect_register(REG_ACCESS_CODE + 12'(4 * c), 32'h0);
    end
  endtask

  // Every register of config.mem holds its configured value.
  task automatic expect_configuration();
    for (int k = 0; k < config_count; k++) begin
      expect_register(config_mem[k][43:32], config_mem[k][31:0]);
    end
  endtask

  task automatic check_final_reads();
    for (int k = 0; k < read_count; k++) begin
      expect_register(read_mem[k][43:32], read_mem[k][31:0]);
    end

    // Any write clears both counters.
    write_register(REG_OVERFLOW, 32'h0);
    write_register(REG_PACKETS, 32'h1234);
    expect_register(REG_OVERFLOW, 32'h0);
    expect_register(REG_PACKETS, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Sample driver
  // --------------------------------------------------------------------------
  bit traffic_stop  = 1'b0;
  bit traffic_done  = 1'b0;
  int sample_sent   = 0;

  task automatic drive_samples();
    int gap;

    traffic_done = 1'b0;
    sample_sent  = 0;
    @(negedge clk_core);
    for (int k = 0; k < sample_count && !traffic_stop; k++) begin
      gap = int'(sample_mem[k][47:32]);
      for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
        @(negedge clk_core);
        sample_valid   = 1'b0;
        sample_channel = 4'($urandom);
        sample_i       = 14'($urandom);
        sample_q       = 14'($urandom);
      end
      sample_valid   = 1'b1;
      sample_channel = sample_mem[k][31:28];
      sample_i       = sample_mem[k][27:14];
      sample_q       = sample_mem[k][13:0];
      sample_sent    = k + 1;
    end
    @(negedge clk_core);
    sample_valid   = 1'b0;
    sample_channel = '0;
    sample_i       = '0;
    sample_q       = '0;
    traffic_done   = 1'b1;
  endtask

  task automatic wait_records();
    real limit;
    limit = $realtime + DRAIN_NS;
    while (!all_received() && $realtime < limit) @(negedge clk_core);
    if (!all_received()) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (record_next[c] != record_total[c] || report_next[c] != report_total[c]) begin
          fail($sformatf("channel %0d: %0d of %0d records, %0d of %0d reports", c,
                         record_next[c], record_total[c], report_next[c], report_total[c]));
        end
      end
    end

    // Watch for stray records after the last one.
    repeat (2000) @(negedge clk_core);
  endtask

  // Records of the 16 channels arrive in clumps, so the count runs over a
  // whole number of symbol periods (562.5 clk_core cycles) from the start of
  // the window. The offered rate scales with the period of the run.
  task automatic report_results();
    real symbol_ns;
    real length_ns;
    real rate;
    real offered;
    int  count;
    $display("symbols compared %0d, symbol errors %0d", symbols_compared, symbol_errors);
    if (window_closed && window_end_ns > window_start_ns) begin
      symbol_ns = 562.5 * period_ns;
      length_ns = symbol_ns * $floor((window_end_ns - window_start_ns) / symbol_ns);
      count     = 0;
      for (int k = window_start_count - 1; k < window_end_count && k < MAX_RECORDS; k++) begin
        if (record_time[k] >= window_start_ns && record_time[k] < window_start_ns + length_ns) count++;
      end
      rate    = real'(count) * 1000.0 / length_ns;
      offered = 32.0 * (1.0 / 1.125) / period_ns;
      $display("steady window %0.1f ns to %0.1f ns, %0d symbols", window_start_ns, window_start_ns + length_ns,
               count);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_start_ns + length_ns);
      $display("FIGURE msym_per_s %0.2f", rate);
      if (rate < 0.98 * offered) fail($sformatf("throughput %0.2f below the offered %0.2f", rate, offered));
    end
  endtask

  // --------------------------------------------------------------------------
  // Status poller for the reset runs
  // --------------------------------------------------------------------------
  bit          polling     = 1'b0;
  bit          poller_idle = 1'b1;
  logic [15:0] status_seen = '0;

  initial begin
    logic [31:0] data;
    bit          done;
    logic [1:0]  response_code;
    forever begin
      @(negedge aclk);
      if (polling && aresetn) begin
        poller_idle = 1'b0;
        axi_lock();
        axi_read(REG_STATUS, data, done, response_code);
        axi_unlock();
        poller_idle = 1'b1;
        if (done && response_code !== 2'b00) fail($sformatf("STATUS poll: response %b", response_code));
        if (done && response_code === 2'b00) status_seen |= data[15:0];
        repeat (24) @(negedge aclk);
      end
    end
  end

  task automatic stop_polling();
    polling = 1'b0;
    while (!poller_idle) @(negedge aclk);
  endtask

  // Every enabled channel with a packet must have been seen busy, and no
  // other channel.
  task automatic check_status_seen();
    logic [15:0] expected;
    expected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_total[c] > 0 && configured_control[c]) expected[c] = 1'b1;
    end
    if ((status_seen & expected) != expected || (status_seen & ~configured_control[15:0]) != 16'h0) begin
      fail($sformatf("STATUS seen busy %04h, expected %04h", status_seen, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register test
  // --------------------------------------------------------------------------
  logic [11:0] unmapped [6] = '{12'h020, 12'h0FC, 12'h180, 12'h204, 12'h904, 12'hFFC};

  task automatic register_test();
    logic [31:0] pattern;
    logic [31:0] data;
    bit          write_done;
    bit          read_done;
    logic [1:0]  write_response;
    logic [1:0]  read_response;

    expect_reset_values();

    // Every writable register, only its own bits stick
    pattern = $urandom;
    write_register(REG_CONTROL, pattern);
    expect_register(REG_CONTROL, pattern & 32'h0000_FFFF);
    write_register(REG_SYNC, ~pattern);
    expect_register(REG_SYNC, ~pattern & 32'h0000_03FF);
    write_register(REG_EQUALIZER, pattern);
    expect_register(REG_EQUALIZER, pattern & 32'h0000_FF0F);
    write_register(REG_TRACKING, ~pattern);
    expect_register(REG_TRACKING, ~pattern & 32'h0000_000F);
    for (int c = 0; c < 2 * CHANNELS; c++) begin
      write_register(REG_ACCESS_CODE + 12'(4 * c), pattern ^ (32'h9E37_79B9 * c));
    end
    for (int c = 0; c < 2 * CHANNELS; c++) begin
      expect_register(REG_ACCESS_CODE + 12'(4 * c), pattern ^ (32'h9E37_79B9 * c));
    end

    // Byte strobes
    write_register(REG_ACCESS_CODE, 32'h0);
    for (int b = 0; b < 4; b++) begin
      axi_lock();
      axi_write(REG_ACCESS_CODE, 32'hA5C3_5A3C, 4'(1 << b), write_done, write_response);
      axi_unlock();
      if (!write_done || write_response !== 2'b00) fail("strobe write: not completed with OKAY");
      expect_register(REG_ACCESS_CODE, 32'hA5C3_5A3C & ((32'h1 << (8 * (b + 1))) - 1));
    end

    // Read-only registers ignore writes, the counters clear
    write_register(REG_ID, ~BLOCK_ID);
    expect_register(REG_ID, BLOCK_ID);
    write_register(REG_STATUS, 32'hFFFF);
    expect_register(REG_STATUS, 32'h0);
    write_register(REG_OVERFLOW, 32'hFFFF);
    expect_register(REG_OVERFLOW, 32'h0);

    // Unmapped offsets read 0 and change nothing
    write_register(REG_CONTROL, 32'h0000_5A5A);
    write_register(REG_ACCESS_CODE + 12'h004, 32'h1357_9BDF);
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 32'h0);
    end
    expect_register(REG_CONTROL, 32'h0000_5A5A);
    expect_register(REG_ACCESS_CODE + 12'h004, 32'h1357_9BDF);

    // Write and read of one register in the same cycle: the write goes first
    for (int k = 0; k < 3; k++) begin
      pattern = 32'($urandom) & 32'h0000_03FF;
      axi_lock();
      fork
        axi_write(REG_SYNC, pattern, 4'hF, write_done, write_response);
        axi_read(REG_SYNC, data, read_done, read_response);
      join
      axi_unlock();
      if (!write_done || !read_done || write_response !== 2'b00 || read_response !== 2'b00) begin
        fail("same-cycle access: not completed with OKAY");
      end
      if (data !== pattern) fail($sformatf("same-cycle read of SYNC: %08h, expected %08h", data, pattern));
    end

    // Read in the cycle after the write response
    for (int k = 0; k < 3; k++) begin
      pattern = 32'($urandom) & 32'h0000_FFFF;
      axi_lock();
      axi_write(REG_CONTROL, pattern, 4'hF, write_done, write_response);
      axi_read(REG_CONTROL, data, read_done, read_response);
      axi_unlock();
      if (!write_done || !read_done || write_response !== 2'b00 || read_response !== 2'b00) begin
        fail("back-to-back access: not completed with OKAY");
      end
      if (data !== pattern) fail($sformatf("back-to-back read of CONTROL: %08h, expected %08h", data, pattern));
    end
    write_register(REG_CONTROL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resets mid-traffic
  // --------------------------------------------------------------------------
  // The cut falls between 75% and 85% of the samples, where the channels of
  // the reset case are delivering payload records.
  int cut_sample;

  task automatic wait_for_cut();
    cut_sample = sample_count * 3 / 4 + int'($urandom % (sample_count / 10));
    while (sample_sent < cut_sample) @(negedge clk_core);
  endtask

  task automatic modem_reset_run(input int core_cycles);
    logic [31:0] data;
    bit          done;
    logic [1:0]  response_code;

    wait_for_cut();
    stop_polling();

    // A read in flight ends with OKAY, or with SLVERR and data 0.
    fork
      begin
        axi_lock();
        axi_read(REG_STATUS, data, done, response_code);
        axi_unlock();
        if (!done || !(response_code === 2'b00 || (response_code === 2'b10 && data === 32'h0))) begin
          fail($sformatf("read across rst_n: response %b, data %08h", response_code, data));
        end
      end
      begin
        repeat (2) @(negedge aclk);
        rst_n = 1'b0;
        $display("rst_n asserted at %0.1f ns after sample %0d, %0d records so far", $realtime, sample_sent, received);
      end
    join
    while (rst_low_cycles < core_cycles) @(negedge clk_core);
    traffic_stop = 1'b1;
    @(negedge aclk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_run(input int axi_cycles);
    aresetn = 1'b0;
    repeat (axi_cycles) @(negedge aclk);
    aresetn = 1'b1;
  endtask

  // Replays the whole case after a modem reset and checks every record.
  task automatic replay();
    while (!traffic_done) @(negedge clk_core);
    traffic_stop = 1'b0;
    restart_expectation();
    drive_samples();
    wait_records();
  endtask

  // --------------------------------------------------------------------------
  // Resets swept over one AXI access
  // --------------------------------------------------------------------------
  localparam int SWEEP_OFFSETS = 20;

  typedef enum int {CUT_MODEM, CUT_AXI, CUT_BOTH} cut_t;

  real         modem_release_ns;
  logic [31:0] previous_sync;

  task automatic pulse_resets(input cut_t cut);
    fork
      begin
        if (cut != CUT_AXI) begin
          rst_n = 1'b0;
          repeat (RST_N_MIN_CYCLES) @(negedge clk_core);
          @(negedge aclk);
          rst_n = 1'b1;
          modem_release_ns = $realtime;
        end
      end
      begin
        if (cut != CUT_MODEM) axi_reset_run(ARESETN_MIN_CYCLES);
      end
    join
  endtask

  // Expected outcomes of the interface specification: rst_n undoes a write
  // that was accepted before the modem left reset, aresetn lands it in full
  // or not at all, and a read cut by rst_n ends with SLVERR and data 0.
  task automatic access_cut_test();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response_code;
    bit          done;
    string       names [3] = '{"rst_n", "aresetn", "both resets"};

    previous = 32'(RESET_SYNC_THRESHOLD);
    for (int c = 0; c < 3; c++) begin
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        cut_t cut;
        cut   = cut_t'(c);
        value = 32'(offset * 37 + c * 101 + 1) & 32'h0000_03FF;
        if (value == previous) value = value ^ 32'h1;

        // Write cut at this offset
        modem_release_ns = -1.0;
        axi_lock();
        fork
          axi_write(REG_SYNC, value, 4'hF, done, response_code);
          begin
            repeat (offset) @(negedge aclk);
            pulse_resets(cut);
          end
        join
        axi_unlock();
        if (done && cut == CUT_MODEM && write_accepted_ns > modem_release_ns && response_code !== 2'b00) begin
          fail($sformatf("write after rst_n at offset %0d: response %b", offset, response_code));
        end
        if (done && response_code !== 2'b00 && response_code !== 2'b10) begin
          fail($sformatf("write cut by %s at offset %0d: response %b", names[c], offset, response_code));
        end
        expect_cut_value(cut, offset, done, previous, value, names[c]);
        previous = previous_sync;

        // Read cut at this offset
        axi_lock();
        fork
          axi_read(REG_ID, data, done, response_code);
          begin
            repeat (offset) @(negedge aclk);
            pulse_resets(cut);
          end
        join
        axi_unlock();
        if (done && !((response_code === 2'b00 && data === BLOCK_ID) ||
                      (response_code === 2'b10 && data === 32'h0 && cut == CUT_MODEM))) begin
          fail($sformatf("read cut by %s at offset %0d: response %b, data %08h",
                         names[c], offset, response_code, data));
        end
        if (cut != CUT_AXI) previous = 32'(RESET_SYNC_THRESHOLD);
        expect_register(REG_SYNC, previous);
      end
    end
  endtask

  task automatic expect_cut_value(input cut_t cut, input int offset, input bit done, input logic [31:0] old_value,
                                  input logic [31:0] value, input string name);
    logic [31:0] data;
    bit          read_done;
    logic [1:0]  response_code;
    logic [31:0] expected;

    axi_lock();
    axi_read(REG_SYNC, data, read_done, response_code);
    axi_unlock();
    if (!read_done || response_code !== 2'b00) begin
      fail($sformatf("first read after %s at offset %0d: response %b", name, offset, response_code));
    end
    if (cut == CUT_AXI) begin
      if (data !== old_value && data !== value) begin
        fail($sformatf("SYNC after a write cut by aresetn at offset %0d: %08h, not %08h or %08h", offset, data, old_value, value));
      end
      if (done && data !== value) fail($sformatf("completed write lost at offset %0d", offset));
    end else begin
      expected = (done && write_accepted_ns > modem_release_ns) ? value : 32'(RESET_SYNC_THRESHOLD);
      if (data !== expected) begin
        fail($sformatf("SYNC after a write cut by %s at offset %0d: %08h, expected %08h",
                       name, offset, data, expected));
      end
    end
    previous_sync = data;
  endtask

  // --------------------------------------------------------------------------
  // Modem reset at each clk_core phase
  // --------------------------------------------------------------------------
  // The modem resets release a fixed number of cycles after rst_n rises, so
  // the count since release modulo 4 walks the phase of every crossing.
  task automatic phase_sweep();
    for (int phase = 0; phase < 4; phase++) begin
      sample_sent = 0;
      fork
        drive_samples();
      join_none
      wait_for_cut();
      while (rst_high_cycles % 4 != phase) @(negedge clk_core);
      $display("rst_n asserted at %0.1f ns, release count %0d, %0d records so far",
               $realtime, rst_high_cycles, received);
      rst_n = 1'b0;
      repeat (RST_N_MIN_CYCLES) @(negedge clk_core);
      traffic_stop = 1'b1;
      rst_n = 1'b1;
      while (!traffic_done) @(negedge clk_core);
      traffic_stop = 1'b0;
      restart_expectation();
      @(negedge aclk);
      expect_reset_values();
      configure();
    end
    drive_samples();
    wait_records();
  endtask

  // --------------------------------------------------------------------------
  // Power-up in scan mode
  // --------------------------------------------------------------------------
  // scan_mode selects scan_clk on every flop and scan_en stays low, so every
  // flop takes its functional input. rst_n is held low throughout, so the
  // outputs must clear and the AXI port must refuse a read as in any modem
  // reset, with the cycles counted on scan_clk.
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  SCAN_CYCLES    = 48;
  localparam int  SCAN_READ_AT   = 24;

  task automatic check_scan_outputs(input int cycle);
    if (sym_valid !== 1'b0 || sym_channel !== 4'h0 || sym_hard !== 4'h0 || sym_soft !== 24'h0 ||
        sym_last !== 1'b0) begin
      fail($sformatf("scan_clk cycle %0d in scan mode: symbol outputs not 0", cycle));
    end
    if (report_valid !== 1'b0 || report_data !== 32'h0) begin
      fail($sformatf("scan_clk cycle %0d in scan mode: report outputs not 0", cycle));
    end
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("scan_clk cycle %0d in scan mode: AXI ready or response while rst_n is asserted", cycle));
    end
  endtask

  task automatic scan_start();
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b1;
    for (int cycle = 1; cycle <= SCAN_CYCLES; cycle++) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      if (cycle >= RST_N_MIN_CYCLES) check_scan_outputs(cycle);
      if (cycle == RST_N_MIN_CYCLES) aresetn = 1'b1;
      if (cycle == SCAN_READ_AT) begin
        s_axi_araddr  = REG_ID;
        s_axi_arvalid = 1'b1;
      end
    end

    // Both resets are asserted and scan_clk is low when scan_mode falls.
    s_axi_arvalid = 1'b0;
    aresetn       = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b0;
    #(SCAN_PERIOD_NS);
    $display("scan mode: %0d scan_clk cycles with rst_n asserted", SCAN_CYCLES);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  real watchdog_ns = 1.0e9;

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail("watchdog");
        finish_bench();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    bit          done;
    logic [1:0]  response_code;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("start=%s", start_name)) start_name = "functional";
    void'($urandom(seed));
    $display("run: case %s, test %s, seed %0d, start %s", case_name, test_name, seed, start_name);

    load_case();
    restart_expectation();
    watchdog_ns = 3.0 * real'(sample_cycles) * period_ns + 3.0 * DRAIN_NS + 100000.0;

    if (start_name == "scan") begin
      scan_start();
    end else if (start_name != "functional") begin
      fail($sformatf("unknown start %s", start_name));
    end
    clocks_running = 1'b1;

    // Power-up reset
    repeat (24) @(negedge clk_core);
    monitor_on = 1'b1;
    repeat (40) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge aclk);
    aresetn = 1'b1;
    @(negedge aclk);

    if (test_name == "axi") register_test();
    configure();

    case (test_name)
      "traffic", "axi": begin
        status_seen = '0;
        polling     = 1'b1;
        drive_samples();
        wait_records();
        stop_polling();
        check_status_seen();
      end

      "reset_modem": begin
        fork
          drive_samples();
        join_none
        polling = 1'b1;
        modem_reset_run(64);
        configure();
        replay();
      end

      "reset_axi": begin
        fork
          drive_samples();
        join_none
        polling = 1'b1;
        wait_for_cut();
        stop_polling();

        // A read is left waiting for its response when aresetn asserts.
        fork
          begin
            axi_lock();
            axi_read(REG_STATUS, data, done, response_code);
            axi_unlock();
            if (done) fail("read completed across aresetn");
          end
          begin
            repeat (3) @(negedge aclk);
            $display("aresetn asserted at %0.1f ns after sample %0d, %0d records so far", $realtime, sample_sent, received);
            axi_reset_run(48);
          end
        join
        expect_register(REG_ID, BLOCK_ID);
        expect_configuration();
        write_register(REG_SYNC, config_mem[2 * CHANNELS][31:0]);
        expect_register(REG_SYNC, config_mem[2 * CHANNELS][31:0]);
        while (!traffic_done) @(negedge clk_core);
        wait_records();
      end

      "reset_both": begin
        fork
          drive_samples();
        join_none
        polling = 1'b1;
        wait_for_cut();
        stop_polling();
        repeat ($urandom % 16) @(negedge clk_core);

        // aresetn asserts while rst_n is low and is released last, on a
        // falling aclk edge, so the next access meets the first cycle after.
        fork
          begin
            rst_n = 1'b0;
            $display("both resets asserted at %0.1f ns after sample %0d, %0d records so far", $realtime, sample_sent, received);
            repeat (RST_N_MIN_CYCLES) @(negedge clk_core);
            rst_n = 1'b1;
          end
          begin
            repeat ($urandom % 2) @(negedge aclk);
            axi_reset_run(ARESETN_MIN_CYCLES);
          end
        join
        traffic_stop = 1'b1;
        configure();
        replay();
      end

      "reset_sweep": begin
        phase_sweep();
      end

      "access_cut": begin
        access_cut_test();
        configure();
        drive_samples();
        wait_records();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    check_final_reads();
    report_results();
    finish_bench();
  end

endmodule
