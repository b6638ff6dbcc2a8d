// ============================================================================
// register_file_tb.sv : register file unit testbench
// ============================================================================

`timescale 1ns/1ps

module register_file_tb;

  import demod_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.444;
  localparam realtime AXI_HALF_PERIOD  = 0.8905;
  localparam int      RST_N_MINIMUM    = 4;
  localparam int      ARESETN_MINIMUM  = 8;
  localparam int      TIMEOUT          = 400;

  // ID is compared with a literal rather than BLOCK_ID, so a package still at
  // an older layout revision fails here.
  localparam logic [31:0] LAYOUT_ID = 32'hB07E_0D03;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks, resets and the unit as wired in the top
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic aclk     = 1'b0;
  logic rst_n    = 1'b0;
  logic aresetn  = 1'b0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(AXI_HALF_PERIOD) aclk = ~aclk;

  logic       core_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic       axi_clk;
  logic       core_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       axi_reset;
  logic [1:0] core_phase;
  logic       half_phase;

  clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .aclk          (aclk),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .axi_clk       (axi_clk),
    .core_reset    (core_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .axi_reset     (axi_reset),
    .core_phase    (core_phase),
    .half_phase    (half_phase)
  );

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        bready  = 1'b1;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        rready  = 1'b1;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  logic          request;
  logic          request_write;
  logic [11:0]   request_address;
  logic [31:0]   request_data;
  logic [3:0]    request_strobe;
  logic          acknowledge;
  logic [31:0]   response_data;
  logic [15:0]   channel_enable;
  logic [9:0]    sync_threshold;
  logic [1023:0] access_code;
  logic [3:0]    eq_mu_shift;
  logic [7:0]    eq_epsilon;
  logic [3:0]    track_shift;
  logic          overflow_pulse = 1'b0;
  logic          packet_pulse   = 1'b0;
  logic [15:0]   channel_busy   = 16'hA5C3;

  axi_regs u_axi_regs (
    .clk             (axi_clk),
    .reset           (axi_reset),
    .modem_reset     (core_reset),
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  config_regs u_config_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .channel_enable  (channel_enable),
    .sync_threshold  (sync_threshold),
    .access_code     (access_code),
    .eq_mu_shift     (eq_mu_shift),
    .eq_epsilon      (eq_epsilon),
    .track_shift     (track_shift),
    .overflow_pulse  (overflow_pulse),
    .packet_pulse    (packet_pulse),
    .channel_busy    (channel_busy)
  );

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Master handshakes and protocol checks
  // --------------------------------------------------------------------------
  // Handshakes are taken at the aclk edge, and the master changes its
  // outputs 0.1 ns after it.
  int          edge_count = 0;
  int          aw_count   = 0;
  int          ar_count   = 0;
  int          b_count    = 0;
  int          r_count    = 0;
  int          aw_edge    = 0;
  int          ar_edge    = 0;
  int          b_edge     = 0;
  int          r_edge     = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        last_request = 1'b0;
  logic [48:0] last_held;

  always @(posedge aclk) begin
    bit take_write;
    bit take_read;
    edge_count++;
    take_write = 1'b0;
    take_read  = 1'b0;

    if (s_axi_awready !== s_axi_wready) begin
      fail("awready and wready differ");
    end
    if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1)
        && (u_axi_regs.reset !== 1'b0 || u_axi_regs.modem_reset_synced !== 1'b0)) begin
      fail("ready high in reset");
    end
    if (awvalid && wvalid && s_axi_awready && s_axi_wready) begin
      take_write = 1'b1;
      aw_count++;
      aw_edge = edge_count;
    end
    if (arvalid && s_axi_arready) begin
      take_read = 1'b1;
      ar_count++;
      ar_edge = edge_count;
    end
    if (s_axi_bvalid && bready) begin
      b_count++;
      b_edge     = edge_count;
      last_bresp = s_axi_bresp;
    end
    if (s_axi_rvalid && rready && s_axi_rresp === SLVERR && s_axi_rdata !== 32'd0) begin
      fail("SLVERR read with data");
    end
    if (s_axi_rvalid && rready) begin
      r_count++;
      r_edge     = edge_count;
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
    end

    // Held request stable while request is high
    if (last_request && request
        && last_held !== {request_write, request_address, request_data, request_strobe}) begin
      fail("held request changed while request is high");
    end
    last_request = request;
    last_held    = {request_write, request_address, request_data, request_strobe};

    #0.1;
    if (take_write) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
    end
    if (take_read) begin
      arvalid = 1'b0;
    end
  end

  // The master is itself reset by aresetn.
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
  end

  task automatic start_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
  endtask

  task automatic start_read(input logic [11:0] address);
    araddr  = address;
    arvalid = 1'b1;
  endtask

  task automatic wait_write(input int count, input logic [1:0] expected);
    int waited = 0;
    while (b_count < count && waited < TIMEOUT) begin
      @(posedge aclk);
      waited++;
    end
    #0.2;
    if (b_count < count) begin
      fail("write response missing");
    end else if (last_bresp !== expected) begin
      fail($sformatf("write response %b, expected %b", last_bresp, expected));
    end
  endtask

  task automatic wait_read(input int count, output logic [31:0] data);
    int waited = 0;
    while (r_count < count && waited < TIMEOUT) begin
      @(posedge aclk);
      waited++;
    end
    #0.2;
    data = last_rdata;
    if (r_count < count) begin
      fail("read response missing");
      data = 'x;
    end else if (last_rresp !== OKAY) begin
      fail($sformatf("read response %b", last_rresp));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    @(posedge aclk);
    #0.1;
    start_write(address, data, strobe);
    wait_write(b_count + 1, OKAY);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    #0.1;
    start_read(address);
    wait_read(r_count + 1, data);
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------
  logic [15:0] model_control;
  logic [9:0]  model_sync;
  logic [3:0]  model_mu_shift;
  logic [7:0]  model_epsilon;
  logic [3:0]  model_track;
  logic [31:0] model_code [32];
  int          model_overflow;
  int          model_packets;

  task automatic model_reset();
    model_control  = RESET_CHANNEL_ENABLE;
    model_sync     = RESET_SYNC_THRESHOLD;
    model_mu_shift = RESET_EQ_MU_SHIFT;
    model_epsilon  = RESET_EQ_EPSILON;
    model_track    = RESET_TRACK_SHIFT;
    foreach (model_code[index]) begin
      model_code[index] = 32'd0;
    end
    model_overflow = 0;
    model_packets  = 0;
  endtask

  // Both event counters stop at 0xFFFF
  function automatic int saturated(input int count);
    return (count > 16'hFFFF) ? 16'hFFFF : count;
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (address[11:7] == 5'b00010) begin
      return model_code[address[6:2]];
    end
    case (word)
      10'h000: return LAYOUT_ID;
      10'h001: return {16'd0, model_control};
      10'h002: return {22'd0, model_sync};
      10'h003: return {16'd0, model_epsilon, 4'd0, model_mu_shift};
      10'h004: return {28'd0, model_track};
      10'h005: return model_overflow[31:0];
      10'h006: return model_packets[31:0];
      10'h007: return {16'd0, channel_busy};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      result[8 * byte_index +: 8] = strobe[byte_index] ? data[8 * byte_index +: 8]
                                                       : old[8 * byte_index +: 8];
    end
    return result;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    logic [31:0] merged;
    merged = merge(model_value(address), data, strobe);
    if (address[11:7] == 5'b00010) begin
      model_code[address[6:2]] = merged;
    end else begin
      case (address[11:2])
        10'h001: model_control = merged[15:0];
        10'h002: model_sync = merged[9:0];
        10'h003: begin
          model_mu_shift = merged[3:0];
          model_epsilon  = merged[15:8];
        end
        10'h004: model_track = merged[3:0];
        10'h005: model_overflow = 0;
        10'h006: model_packets = 0;
        default: begin
        end
      endcase
    end
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
    axi_write(address, data, strobe);
    model_write(address, data, strobe);
  endtask

  task automatic read_checked(input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== model_value(address)) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, model_value(address)));
    end
  endtask

  task automatic check_outputs();
    logic [1023:0] codes;
    foreach (model_code[index]) begin
      codes[32 * index +: 32] = model_code[index];
    end
    if (channel_enable !== model_control || sync_threshold !== model_sync
        || eq_mu_shift !== model_mu_shift || eq_epsilon !== model_epsilon
        || track_shift !== model_track || access_code !== codes) begin
      fail("configuration outputs differ from the model");
    end
  endtask

  task automatic read_all();
    for (int word = 0; word < 8; word++) begin
      read_checked(12'(4 * word));
    end
    for (int word = 0; word < 32; word++) begin
      read_checked(12'h100 + 12'(4 * word));
    end
    check_outputs();
  endtask

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------
  // Driving a pulse for the cycle of a clearing write makes the event and
  // the clear meet on one edge.
  bit meet_overflow = 1'b0;
  bit meet_packets  = 1'b0;

  always @(negedge core_clk) begin
    if (meet_overflow && u_config_regs.write_access && u_config_regs.select_overflow) begin
      overflow_pulse = 1'b1;
      @(negedge core_clk);
      overflow_pulse = 1'b0;
    end
    if (meet_packets && u_config_regs.write_access && u_config_regs.select_packets) begin
      packet_pulse = 1'b1;
      @(negedge core_clk);
      packet_pulse = 1'b0;
    end
  end

  task automatic pulses(input bit overflow, input int count, input int spacing);
    repeat (count) begin
      @(negedge core_clk);
      if (overflow) begin
        overflow_pulse = 1'b1;
      end else begin
        packet_pulse = 1'b1;
      end
      @(negedge core_clk);
      overflow_pulse = 1'b0;
      packet_pulse   = 1'b0;
      repeat (spacing) @(negedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-access
  // --------------------------------------------------------------------------
  int core_release_edge = 0;
  int first_after_aresetn_min = 1000;
  int first_after_aresetn_max = 0;
  int first_after_rst_n_min   = 1000;
  int first_after_rst_n_max   = 0;
  int write_latency_min = 1000;
  int write_latency_max = 0;
  int read_latency_min  = 1000;
  int read_latency_max  = 0;
  int next_ready_min    = 1000;
  int pending_at_release = 0;

  bit reset_seen         = 1'b0;
  bit responded_at_reset = 1'b0;
  int b_at_start;
  int r_at_start;

  always @(negedge core_reset) begin
    core_release_edge = edge_count;
  end

  always @(posedge axi_reset) begin
    if (!reset_seen) begin
      responded_at_reset = (b_count > b_at_start) || (r_count > r_at_start);
      reset_seen         = 1'b1;
    end
  end

  // kind: 0 rst_n alone, 1 aresetn alone, 2 both
  task automatic reset_in_flight(input int kind, input bit write, input int delay, input realtime phase);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first;
    int          b_before;
    int          r_before;
    int          release_edge;
    int          accepted;
    bit          responded;
    bit          free_at_release;
    int          expected_b;
    int          expected_r;

    old_value = $urandom;
    new_value = $urandom;
    write_checked(REG_CONTROL, old_value, 4'hF);
    write_checked(REG_SYNC, $urandom, 4'hF);
    b_before    = b_count;
    r_before    = r_count;
    b_at_start  = b_count;
    r_at_start  = r_count;

    // Access, then the reset after a number of aclk cycles
    @(posedge aclk);
    #0.1;
    if (write) begin
      start_write(REG_CONTROL, new_value, 4'hF);
    end else begin
      start_read(REG_SYNC);
    end
    repeat (delay) @(posedge aclk);
    #(phase);
    responded = (b_count > b_before) || (r_count > r_before);
    reset_seen = 1'b0;

    if (kind != 1) begin
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      aresetn = 1'b0;
    end
    if (kind == 0) begin
      repeat (RST_N_MINIMUM) @(posedge clk_core);
      #0.1;
      rst_n = 1'b1;
    end else begin
      repeat (ARESETN_MINIMUM) @(posedge aclk);
      #0.1;
      rst_n   = 1'b1;
      aresetn = 1'b1;
    end
    release_edge = edge_count;

    // A response that falls due before the AXI side sees aresetn is given.
    if (kind != 0) begin
      responded = responded_at_reset;
    end

    // First access in the first cycle after the reset ends. An address that
    // is still pending from before the reset goes first.
    @(posedge aclk);
    #0.2;
    free_at_release = !arvalid && !awvalid;
    while (arvalid || awvalid) begin
      @(posedge aclk);
      #0.2;
    end
    start_read(REG_CONTROL);
    accepted   = ar_count + 1;
    expected_b = b_before + ((write && (kind == 0 || responded)) ? 1 : 0);
    expected_r = r_before + 1 + ((!write && (kind == 0 || responded)) ? 1 : 0);
    wait_read(expected_r, first);
    if (ar_count < accepted) begin
      fail("first access after reset not accepted");
    end

    // Cycles from release to the first handshake
    if (!free_at_release) begin
      pending_at_release++;
    end else if (kind == 0) begin
      accepted = ar_edge - core_release_edge;
      if (accepted < first_after_rst_n_min) first_after_rst_n_min = accepted;
      if (accepted > first_after_rst_n_max) first_after_rst_n_max = accepted;
    end else if (kind == 1) begin
      accepted = ar_edge - release_edge;
      if (accepted < first_after_aresetn_min) first_after_aresetn_min = accepted;
      if (accepted > first_after_aresetn_max) first_after_aresetn_max = accepted;
    end

    // Outcome of the access in flight
    if (b_count != expected_b || r_count != expected_r) begin
      fail($sformatf("%0d write and %0d read responses, expected %0d and %0d",
                     b_count - b_before, r_count - r_before,
                     expected_b - b_before, expected_r - r_before));
    end
    if (kind == 1) begin
      old_value[31:16] = 16'd0;
      new_value[31:16] = 16'd0;
      if (write && first !== old_value && first !== new_value) begin
        fail($sformatf("CONTROL 0x%08h after aresetn, neither 0x%08h nor 0x%08h",
                       first, old_value, new_value));
      end
      if (!write && first !== old_value) begin
        fail("CONTROL changed by aresetn");
      end
      if (write && first === new_value) begin
        model_control = new_value[15:0];
      end
      read_checked(REG_SYNC);
    end else begin
      model_reset();
      if (first !== {16'd0, RESET_CHANNEL_ENABLE}) begin
        fail("CONTROL not at its reset value after rst_n");
      end
    end

    check_outputs();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h0FC, 12'h080, 12'h180, 12'h184,
                                  12'h1FC, 12'h200, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};

  initial begin
    logic [31:0] data;
    logic [11:0] address;
    int          start;

    // Start from a state in mid-access
    u_axi_regs.state                           = u_axi_regs.STATE_REQUEST;
    u_axi_regs.request                         = 1'b1;
    u_axi_regs.write_response_valid            = $urandom;
    u_axi_regs.read_response_valid             = $urandom;
    u_axi_regs.u_acknowledge_sync.second_stage = $urandom;
    u_config_regs.acknowledge                  = $urandom;
    u_config_regs.channel_enable               = $urandom;
    u_config_regs.overflow_count               = $urandom;
    u_config_regs.u_request_sync.second_stage  = $urandom;

    model_reset();
    repeat (8) @(posedge aclk);
    #0.1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(posedge aclk);

    // Reset values
    read_all();
    $display("reset values checked");

    // Every register, full strobes
    for (int word = 0; word < 8; word++) begin
      write_checked(12'(4 * word), $urandom, 4'hF);
    end
    for (int word = 0; word < 32; word++) begin
      write_checked(12'h100 + 12'(4 * word), $urandom, 4'hF);
    end
    read_all();
    $display("every register checked");

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      for (int word = 1; word < 5; word++) begin
        write_checked(12'(4 * word), $urandom, 4'(strobe));
      end
      address = 12'h100 + 12'(4 * ($urandom % 32));
      write_checked(address, $urandom, 4'(strobe));
      read_all();
    end
    $display("byte strobes checked");

    // Byte address bits 1:0 ignored
    write_checked(REG_CONTROL + 12'd3, $urandom, 4'hF);
    write_checked(12'h13A, $urandom, 4'h6);
    read_checked(REG_CONTROL + 12'd1);
    read_checked(12'h139);
    read_all();

    // Write and read of one register pending together, then back to back
    for (int trial = 0; trial < 8; trial++) begin
      address = (trial < 4) ? 12'(4 * (trial + 1)) : 12'h100 + 12'(4 * ($urandom % 32));
      data    = $urandom;
      @(posedge aclk);
      #0.1;
      start = b_count;
      start_write(address, data, 4'hF);
      start_read(address);
      wait_write(start + 1, OKAY);
      model_write(address, data, 4'hF);
      wait_read(r_count + 1, data);
      if (r_edge <= b_edge) begin
        fail("read served before the write pending with it");
      end
      if (data !== model_value(address)) begin
        fail($sformatf("read with write pending gave 0x%08h, expected 0x%08h", data, model_value(address)));
      end
      data = $urandom;
      write_checked(address, data, 4'hF);
      read_checked(address);
    end
    $display("write and read of one register checked");

    // Access timing, master always ready
    for (int trial = 0; trial < 12; trial++) begin
      @(posedge aclk);
      #(0.15 * trial);
      start = b_count;
      start_write(REG_TRACKING, $urandom, 4'hF);
      wait_write(start + 1, OKAY);
      if (b_edge - aw_edge < write_latency_min) write_latency_min = b_edge - aw_edge;
      if (b_edge - aw_edge > write_latency_max) write_latency_max = b_edge - aw_edge;
      start = b_edge;
      start_read(REG_TRACKING);
      wait_read(r_count + 1, data);
      if (ar_edge - start < next_ready_min) next_ready_min = ar_edge - start;
      if (r_edge - ar_edge < read_latency_min) read_latency_min = r_edge - ar_edge;
      if (r_edge - ar_edge > read_latency_max) read_latency_max = r_edge - ar_edge;
    end
    axi_read(REG_TRACKING, data);
    model_track = data[3:0];

    // Slow master: responses held until taken
    bready = 1'b0;
    rready = 1'b0;
    @(posedge aclk);
    #0.1;
    start = b_count;
    start_write(REG_SYNC, 32'h155, 4'hF);
    repeat (30) @(posedge aclk);
    if (s_axi_bvalid !== 1'b1 || s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0) begin
      fail("write response not held for a slow master");
    end
    #0.1;
    bready = 1'b1;
    wait_write(start + 1, OKAY);
    model_write(REG_SYNC, 32'h155, 4'hF);
    @(posedge aclk);
    #0.1;
    start = r_count;
    start_read(REG_SYNC);
    repeat (30) @(posedge aclk);
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h155) begin
      fail("read response not held for a slow master");
    end
    #0.1;
    rready = 1'b1;
    wait_read(start + 1, data);

    // Unmapped offsets and read-only registers
    foreach (unmapped[index]) begin
      write_checked(unmapped[index], $urandom, 4'hF);
      read_checked(unmapped[index]);
    end
    for (int trial = 0; trial < 24; trial++) begin
      address = 12'h200 + 12'($urandom % 12'hE00);
      write_checked(address, $urandom, 4'hF);
      read_checked(address);
    end
    write_checked(REG_ID, $urandom, 4'hF);
    write_checked(REG_STATUS, $urandom, 4'hF);
    channel_busy = 16'h3C5A;
    read_all();
    $display("unmapped offsets and read-only registers checked");

    // Layout revision, writes ignored
    axi_read(REG_ID, data);
    if (data !== LAYOUT_ID) begin
      fail($sformatf("ID 0x%08h, expected 0x%08h", data, LAYOUT_ID));
    end
    axi_write(REG_ID, ~LAYOUT_ID, 4'hF);
    axi_write(REG_ID, 32'h0000_0001, 4'h1);
    axi_read(REG_ID, data);
    if (data !== LAYOUT_ID) begin
      fail($sformatf("ID 0x%08h after writes, expected 0x%08h", data, LAYOUT_ID));
    end
    $display("layout revision checked");

    // Counters
    write_checked(REG_OVERFLOW, 32'd0, 4'h0);
    write_checked(REG_PACKETS, 32'd0, 4'h0);
    pulses(1'b1, 37, 1);
    pulses(1'b0, 21, 3);
    model_overflow = 37;
    model_packets  = 21;
    read_checked(REG_OVERFLOW);
    read_checked(REG_PACKETS);
    meet_overflow = 1'b1;
    write_checked(REG_OVERFLOW, $urandom, 4'h0);
    meet_overflow = 1'b0;
    model_overflow = 1;
    read_checked(REG_OVERFLOW);
    meet_packets = 1'b1;
    write_checked(REG_PACKETS, $urandom, 4'hF);
    meet_packets = 1'b0;
    model_packets = 1;
    read_checked(REG_PACKETS);
    @(negedge core_clk);
    overflow_pulse = 1'b1;
    packet_pulse   = 1'b1;
    repeat (65536) @(negedge core_clk);
    overflow_pulse = 1'b0;
    packet_pulse   = 1'b0;
    model_overflow = saturated(model_overflow + 65536);
    model_packets  = saturated(model_packets + 65536);
    read_checked(REG_OVERFLOW);
    read_checked(REG_PACKETS);

    // Further events at 0xFFFF
    pulses(1'b1, 40, 1);
    pulses(1'b0, 40, 1);
    model_overflow = saturated(model_overflow + 40);
    model_packets  = saturated(model_packets + 40);
    read_checked(REG_OVERFLOW);
    read_checked(REG_PACKETS);

    // PACKETS cleared at 0xFFFF with a report
    meet_packets = 1'b1;
    write_checked(REG_PACKETS, $urandom, 4'hF);
    meet_packets = 1'b0;
    model_packets = 1;
    read_checked(REG_PACKETS);

    // Saturated again, cleared without a report
    @(negedge core_clk);
    packet_pulse = 1'b1;
    repeat (65536) @(negedge core_clk);
    packet_pulse = 1'b0;
    model_packets = saturated(model_packets + 65536);
    read_checked(REG_PACKETS);
    write_checked(REG_PACKETS, $urandom, 4'h0);
    read_checked(REG_PACKETS);
    $display("counters checked");

    // Each reset alone and both, across every step of an access
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 14; delay++) begin
        reset_in_flight(kind, delay[0], delay, 0.3 + 0.4 * (delay % 3));
        reset_in_flight(kind, ~delay[0], delay, 0.5);
      end
    end
    read_all();
    $display("resets in mid-access checked");

    $display("FIGURE write_response_aclk_edges %0d to %0d", write_latency_min, write_latency_max);
    $display("FIGURE read_response_aclk_edges %0d to %0d", read_latency_min, read_latency_max);
    $display("FIGURE next_handshake_after_response_aclk_edges %0d", next_ready_min);
    $display("FIGURE first_handshake_after_aresetn_aclk_edges %0d to %0d",
             first_after_aresetn_min, first_after_aresetn_max);
    $display("FIGURE first_handshake_after_e0_aclk_edges %0d to %0d",
             first_after_rst_n_min, first_after_rst_n_max);
    $display("%0d resets released with an address still pending", pending_at_release);
    if (errors == 0) begin
      $display("REGISTER FILE PASS");
    end else begin
      $display("REGISTER FILE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
