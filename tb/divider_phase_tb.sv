// ============================================================================
// divider_phase_tb.sv : divided clock phase after every reset
// ============================================================================

`timescale 1ns/1ps

module divider_phase_tb;

  localparam realtime CORE_HALF_PERIOD = 0.444;
  localparam realtime AXI_HALF_PERIOD  = 0.889;
  localparam realtime SCAN_HALF_PERIOD = 5.0;
  localparam realtime TOLERANCE        = 0.002;
  localparam int      RESET_MINIMUM    = 4;
  localparam int      RELEASE_LIMIT    = 40;

  // --------------------------------------------------------------------------
  // Stimulus and block
  // --------------------------------------------------------------------------
  logic clk_core  = 1'b0;
  logic aclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_n     = 1'b0;
  logic aresetn   = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic core_run  = 1'b1;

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

  // The core clock stops only while low, so stopping it makes no short pulse.
  always begin
    #(CORE_HALF_PERIOD);
    if (core_run || clk_core) begin
      clk_core = ~clk_core;
    end
  end

  always #(AXI_HALF_PERIOD) aclk = ~aclk;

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
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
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
  // Error count
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Pulse widths of the divided clocks
  // --------------------------------------------------------------------------
  // A pulse counts as functional only if scan_mode was 0 over its whole
  // length. Any pulse, functional or not, must be at least a core half period.
  // Pulses before the divider has settled (six clk_core edges) are unknown
  // and are not checked.
  realtime mode_change_time  = 0.0;
  realtime half_rise_time    = -1.0;
  realtime half_fall_time    = -1.0;
  realtime quarter_rise_time = -1.0;
  realtime quarter_fall_time = -1.0;
  realtime core_rise_time    = -1.0;
  bit      half_rose;
  bit      quarter_rose;
  bit      checking          = 1'b0;

  always @(scan_mode) begin
    mode_change_time = $realtime;
  end

  task automatic check_width(input string name, input bit high, input realtime start_time,
                             input realtime functional_minimum);
    realtime width;
    width = $realtime - start_time;
    if (!checking || start_time < 0.0) begin
      return;
    end
    if (width < CORE_HALF_PERIOD - TOLERANCE) begin
      fail($sformatf("runt on %s, %s phase of %0.3f ns", name, high ? "high" : "low", width));
    end else if (scan_mode == 1'b0 && mode_change_time < start_time) begin
      if (high && (width > CORE_HALF_PERIOD + TOLERANCE)) begin
        fail($sformatf("%s high for %0.3f ns", name, width));
      end
      if (!high && (width < functional_minimum - TOLERANCE)) begin
        fail($sformatf("%s low for only %0.3f ns", name, width));
      end
    end
  endtask

  always @(posedge dut.half_clk) begin
    check_width("clk_half", 1'b0, half_fall_time, 3.0 * CORE_HALF_PERIOD);
    half_rise_time = $realtime;
    half_rose      = 1'b1;
  end

  always @(negedge dut.half_clk) begin
    check_width("clk_half", 1'b1, half_rise_time, CORE_HALF_PERIOD);
    half_fall_time = $realtime;
  end

  always @(posedge dut.quarter_clk) begin
    check_width("clk_quarter", 1'b0, quarter_fall_time, 7.0 * CORE_HALF_PERIOD);
    quarter_rise_time = $realtime;
    quarter_rose      = 1'b1;
  end

  always @(negedge dut.quarter_clk) begin
    check_width("clk_quarter", 1'b1, quarter_rise_time, CORE_HALF_PERIOD);
    quarter_fall_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Edge alignment, checked once a core cycle at the falling edge
  // --------------------------------------------------------------------------
  int  rise_count         = 0;
  int  release_count      = 0;
  int  low_cycles         = 0;
  int  since_release      = -1;
  int  quarter_in_reset   = 0;
  int  cycles_to_release;
  bit  last_core_reset    = 1'b1;
  bit  last_half_reset    = 1'b1;
  bit  last_quarter_reset = 1'b1;
  bit  waiting_release    = 1'b0;

  always @(posedge dut.core_clk) begin
    core_rise_time = $realtime;
    if (waiting_release) begin
      rise_count++;
    end
  end

  always @(negedge dut.core_clk) begin
    if (scan_mode == 1'b0) begin
      if (quarter_rose && !(half_rose && quarter_rise_time == half_rise_time
                            && half_rise_time == core_rise_time)) begin
        fail("clk_quarter rose without clk_half on the same clk_core edge");
      end
      if (half_rose && half_rise_time != core_rise_time) begin
        fail("clk_half rose away from a clk_core edge");
      end

      // Divider held while rst_n is low
      if (!rst_n) begin
        low_cycles++;
      end else begin
        low_cycles = 0;
      end
      if (low_cycles > 5 && (half_rose || quarter_rose)) begin
        fail("divided clock running while rst_n is asserted");
      end

      // Cycle count from rst_n release to the common release edge
      if (waiting_release) begin
        if (quarter_rose && rise_count > 0 && dut.quarter_reset !== 1'b0 && dut.core_reset === 1'b1) begin
          quarter_in_reset++;
        end
        if (rise_count > RELEASE_LIMIT) begin
          fail("modem resets not released");
          waiting_release = 1'b0;
        end
      end

      // Common release edge
      if (last_core_reset && dut.core_reset === 1'b0) begin
        if (!(last_half_reset && dut.half_reset === 1'b0
              && last_quarter_reset && dut.quarter_reset === 1'b0)) begin
          fail("modem resets not released on one edge");
        end
        if (!(quarter_rose && half_rose)) begin
          fail("modem resets released away from a common edge");
        end
        if (quarter_in_reset < 4) begin
          fail($sformatf("only %0d clk_quarter edges in reset before release", quarter_in_reset));
        end
        if (waiting_release) begin
          cycles_to_release = rise_count;
          $display("release %0d: E0 is clk_core edge %0d after rst_n rises, %0d clk_quarter edges in reset",
                   release_count, cycles_to_release, quarter_in_reset);
        end
        waiting_release = 1'b0;
        release_count++;
        since_release = 0;
      end else if (dut.core_reset === 1'b0 && since_release >= 0) begin
        since_release++;
      end else if (dut.core_reset !== 1'b0) begin
        since_release = -1;
      end

      // Steady phase from the release until core_reset rises
      if (since_release >= 0 && dut.core_reset === 1'b0) begin
        if (dut.core_phase !== since_release[1:0]) begin
          fail($sformatf("core_phase %0d, expected %0d", dut.core_phase, since_release[1:0]));
        end
        if (quarter_rose !== (since_release[1:0] == 2'd0)) begin
          fail($sformatf("clk_quarter edge out of phase, %0d cycles after release", since_release));
        end
        if (half_rose !== (since_release[0] == 1'b0)) begin
          fail($sformatf("clk_half edge out of phase, %0d cycles after release", since_release));
        end
        if (half_rose && dut.half_reset === 1'b0 && dut.half_phase !== since_release[1]) begin
          fail("half_phase out of step");
        end
      end
    end

    last_core_reset    = (dut.core_reset !== 1'b0);
    last_half_reset    = (dut.half_reset !== 1'b0);
    last_quarter_reset = (dut.quarter_reset !== 1'b0);
    half_rose          = 1'b0;
    quarter_rose       = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic release_reset(input realtime offset);
    #(offset);
    rst_n            = 1'b1;
    rise_count       = 0;
    quarter_in_reset = 0;
    waiting_release  = 1'b1;
  endtask

  // Pulse rst_n for a number of core cycles from a point inside a cycle
  task automatic reset_pulse(input int length, input realtime offset);
    @(posedge clk_core);
    #(offset);
    rst_n = 1'b0;
    core_cycles(length);
    release_reset(offset);
    core_cycles(RELEASE_LIMIT + 24);
  endtask

  // Shift, then back to functional under rst_n
  task automatic scan_visit(input bit stop_core, input realtime offset);
    @(posedge clk_core);
    #(offset);
    rst_n = 1'b0;
    core_cycles(RESET_MINIMUM);
    scan_mode = 1'b1;
    #1.0;
    scan_en = 1'b1;
    if (stop_core) begin
      @(negedge clk_core);
      core_run = 1'b0;
    end
    repeat (12) begin
      #(SCAN_HALF_PERIOD) scan_clk = 1'b1;
      #(SCAN_HALF_PERIOD) scan_clk = 1'b0;
    end
    #(SCAN_HALF_PERIOD);
    scan_en = 1'b0;
    #(offset + 1.0);
    scan_mode = 1'b0;
    #(offset);
    core_run = 1'b1;
    core_cycles(RESET_MINIMUM);
    release_reset(offset);
    core_cycles(RELEASE_LIMIT + 24);
  endtask

  int lengths [7] = '{RESET_MINIMUM, RESET_MINIMUM + 1, RESET_MINIMUM + 2, RESET_MINIMUM + 3, 9, 13, 31};

  initial begin
    // Power-up
    core_cycles(6);
    checking = 1'b1;
    core_cycles(2);
    aresetn = 1'b1;
    release_reset(0.1);
    core_cycles(RELEASE_LIMIT + 24);

    // Pulses of several lengths at several points of the divider cycle
    foreach (lengths[index]) begin
      for (int skew = 0; skew < 4; skew++) begin
        core_cycles(skew);
        reset_pulse(lengths[index], 0.05 + 0.2 * skew);
      end
    end

    // rst_n again before the sequence finishes
    for (int early = 2; early < 30; early += 3) begin
      @(posedge clk_core);
      #0.1;
      rst_n = 1'b0;
      core_cycles(RESET_MINIMUM);
      release_reset(0.1);
      core_cycles(early);
    end
    reset_pulse(RESET_MINIMUM, 0.3);

    // Scan shift and return, with clk_core running or stopped
    scan_visit(1'b0, 0.1);
    scan_visit(1'b0, 0.6);
    scan_visit(1'b1, 0.2);
    scan_visit(1'b1, 0.7);

    if (release_count < 36) begin
      fail($sformatf("only %0d releases seen", release_count));
    end
    if (errors == 0) begin
      $display("DIVIDER PHASE PASS: %0d releases", release_count);
    end else begin
      $display("DIVIDER PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
