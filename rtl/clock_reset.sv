// ============================================================================
// clock_reset.sv : divider, clock gates, scan muxes and resets
// ============================================================================

module clock_reset
  import demod_pkg::*;
(
  input  logic       clk_core,
  input  logic       aclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       aresetn,
  output logic       core_clk,
  output logic       half_clk,
  output logic       quarter_clk,
  output logic       axi_clk,
  output logic       core_reset,
  output logic       half_reset,
  output logic       quarter_reset,
  output logic       axi_reset,
  output logic [CORE_RESET_COPIES-1:0]    core_unit_reset,
  output logic [HALF_RESET_COPIES-1:0]    half_unit_reset,
  output logic [QUARTER_RESET_COPIES-1:0] quarter_unit_reset,
  output logic [1:0] core_phase,
  output logic       half_phase
);

  // --------------------------------------------------------------------------
  // Divider on the clk_core root net
  // --------------------------------------------------------------------------
  // These flops are clocked ahead of the tree and drive nothing but the two
  // gate enables, so no tree-clocked flop reads them.
  logic       divider_released;
  logic [1:0] divider_delay;
  logic       divider_run;
  (* fsm_encoding = "none" *)
  logic [1:0] divider_count;
  logic       half_enable;
  logic       quarter_enable;

  sync_bit u_divider_sync (
    .clock    (clk_core),
    .data_in  (rst_n),
    .data_out (divider_released)
  );

  // The divider stops two edges after its synchronizer, on the edge that
  // asserts the modem resets, so a clk_core register never reads a divided
  // domain that has missed an edge while the register is out of reset. It
  // restarts with the synchronizer.
  always_ff @(posedge clk_core) begin
    divider_delay <= {divider_delay[0], divider_released};
  end

  assign divider_run = divider_released | divider_delay[1];

  // The count is a two-bit Johnson counter: 00, 01, 11, 10. Each bit's next
  // state is the run signal and one literal of the other bit, with no path
  // that leaves a bit and meets itself again, so a stopped divider clears
  // from any start value, X included, in a four-state gate simulation. The
  // half clock passes in steps 1 and 3, the quarter clock in step 3.
  always_ff @(posedge clk_core) begin
    divider_count <= {divider_run & divider_count[0], divider_run & ~divider_count[1]};
  end

  assign half_enable    = divider_run & (divider_count[1] ^ divider_count[0]);
  assign quarter_enable = divider_run & divider_count[1] & ~divider_count[0];

  // --------------------------------------------------------------------------
  // Clock gates, matching cell and scan muxes
  // --------------------------------------------------------------------------
  logic core_buffered;
  logic half_gated;
  logic quarter_gated;

  clock_buffer u_core_buffer (
    .clock          (clk_core),
    .buffered_clock (core_buffered)
  );

  clock_gate u_half_gate (
    .clock       (clk_core),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clock (half_gated)
  );

  clock_gate u_quarter_gate (
    .clock       (clk_core),
    .enable      (quarter_enable),
    .test_enable (scan_en),
    .gated_clock (quarter_gated)
  );

  clock_mux u_core_mux (
    .functional_clock (core_buffered),
    .scan_clock       (scan_clk),
    .select_scan      (scan_mode),
    .clock            (core_clk)
  );

  clock_mux u_half_mux (
    .functional_clock (half_gated),
    .scan_clock       (scan_clk),
    .select_scan      (scan_mode),
    .clock            (half_clk)
  );

  clock_mux u_quarter_mux (
    .functional_clock (quarter_gated),
    .scan_clock       (scan_clk),
    .select_scan      (scan_mode),
    .clock            (quarter_clk)
  );

  clock_mux u_axi_mux (
    .functional_clock (aclk),
    .scan_clock       (scan_clk),
    .select_scan      (scan_mode),
    .clock            (axi_clk)
  );

  // --------------------------------------------------------------------------
  // Modem reset sequence
  // --------------------------------------------------------------------------
  // The core side cannot read the divider, so it learns the divider phase by
  // letting the quarter domain sample a free-running core count. The sampled
  // value is constant once the quarter clock runs, and the quarter edge falls
  // where the count steps past it.
  logic       core_released;
  logic [1:0] probe_count;
  logic [1:0] quarter_probe;
  logic [4:0] settle_count;
  logic       settled;
  logic [1:0] phase_now;
  logic       modem_hold;

  sync_bit u_core_sync (
    .clock    (core_clk),
    .data_in  (rst_n),
    .data_out (core_released)
  );

  always_ff @(posedge core_clk) begin
    if (!core_released) begin
      probe_count <= 2'd0;
    end else begin
      probe_count <= probe_count + 2'd1;
    end
  end

  always_ff @(posedge quarter_clk) begin
    quarter_probe <= probe_count;
  end

  assign settled   = (settle_count == 5'd20);
  assign phase_now = probe_count - quarter_probe - 2'd1;

  always_ff @(posedge core_clk) begin
    if (!core_released) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Release at the core edge just before a common edge, so that the three
  // reset flops below all fall on that common edge.
  always_ff @(posedge core_clk) begin
    if (!core_released) begin
      modem_hold <= 1'b1;
    end else if (settled && (phase_now == 2'd2)) begin
      modem_hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset <= modem_hold;
  end

  always_ff @(posedge half_clk) begin
    half_reset <= modem_hold;
  end

  always_ff @(posedge quarter_clk) begin
    quarter_reset <= modem_hold;
  end

  // Each unit takes its reset from its own copy of the reset flop, so no
  // single net spans the die. The copies load modem_hold on the same edges
  // as the three flops above, and synthesis keeps them apart.
  for (genvar k = 0; k < CORE_RESET_COPIES; k++) begin : core_copy
    reset_copy u_copy (
      .clock (core_clk),
      .hold  (modem_hold),
      .reset (core_unit_reset[k])
    );
  end

  for (genvar k = 0; k < HALF_RESET_COPIES; k++) begin : half_copy
    reset_copy u_copy (
      .clock (half_clk),
      .hold  (modem_hold),
      .reset (half_unit_reset[k])
    );
  end

  for (genvar k = 0; k < QUARTER_RESET_COPIES; k++) begin : quarter_copy
    reset_copy u_copy (
      .clock (quarter_clk),
      .hold  (modem_hold),
      .reset (quarter_unit_reset[k])
    );
  end

  // --------------------------------------------------------------------------
  // Phase counters
  // --------------------------------------------------------------------------
  // core_phase counts core edges since the last quarter edge, and half_phase
  // counts half edges since it. Both read 0 right after a common edge.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_phase <= 2'd0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  // --------------------------------------------------------------------------
  // AXI side reset
  // --------------------------------------------------------------------------
  logic axi_released;

  sync_bit u_axi_sync (
    .clock    (axi_clk),
    .data_in  (aresetn),
    .data_out (axi_released)
  );

  always_ff @(posedge axi_clk) begin
    axi_reset <= ~axi_released;
  end

endmodule
