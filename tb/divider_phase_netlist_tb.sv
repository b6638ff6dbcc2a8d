// ============================================================================
// divider_phase_netlist_tb.sv : netlist shell for the divider phase testbench
// ============================================================================

`timescale 1ns/1ps

// The shell takes the place of the RTL top, so that divider_phase_tb runs
// unchanged and finds its probes under their RTL names. The netlist module
// is renamed demod_netlist before it is read.
module demod (
  input  logic        clk_core,
  input  logic        aclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  input  logic [3:0]  sample_channel,
  input  logic        sample_valid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [3:0]  sym_channel,
  output logic [3:0]  sym_hard,
  output logic [23:0] sym_soft,
  output logic        sym_valid,
  output logic        sym_last,
  output logic [31:0] report_data,
  output logic        report_valid,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  demod_netlist netlist (.*);

  // --------------------------------------------------------------------------
  // Clock probes at tree leaves
  // --------------------------------------------------------------------------
  // Net names of the tree change from one database to the next, so each
  // clock is read at the CLK pin of a clock_reset flop on one of its leaves.
  // Under Verilator every net starts from a random value, which can show as
  // an edge at time 0, so the probes start at 0 and are held there for 1 ps.
  logic settled     = 1'b0;
  logic core_clk    = 1'b0;
  logic half_clk    = 1'b0;
  logic quarter_clk = 1'b0;

  initial #0.001 settled = 1'b1;

  always @* core_clk    = settled & netlist.\u_clock_reset/core_phase[0]_reg .CLK;
  always @* half_clk    = settled & netlist.\u_clock_reset/half_phase_reg .CLK;
  always @* quarter_clk = settled & netlist.\u_clock_reset/quarter_probe[0]_reg .CLK;

  // --------------------------------------------------------------------------
  // Modem resets and phases
  // --------------------------------------------------------------------------
  // Synthesis merges core_reset into one of the unit copies and drops the
  // unused half_reset and quarter_reset, so the copies stand in for them.
  // The flops have QN only.
  logic [5:0] core_copies;
  logic [2:0] half_copies;
  logic [1:0] quarter_copies;
  logic       core_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic [1:0] core_phase;
  logic       half_phase;

  assign core_copies = ~{netlist.\u_clock_reset/core_copy[5].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/core_copy[4].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/core_copy[3].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/core_copy[2].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/core_copy[1].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/core_copy[0].u_copy/reset_reg .QN};

  assign half_copies = ~{netlist.\u_clock_reset/half_copy[2].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/half_copy[1].u_copy/reset_reg .QN,
                         netlist.\u_clock_reset/half_copy[0].u_copy/reset_reg .QN};

  assign quarter_copies = ~{netlist.\u_clock_reset/quarter_copy[1].u_copy/reset_reg .QN,
                            netlist.\u_clock_reset/quarter_copy[0].u_copy/reset_reg .QN};

  assign half_reset    = half_copies[0];
  assign quarter_reset = quarter_copies[0];

  assign core_phase = ~{netlist.\u_clock_reset/core_phase[1]_reg .QN,
                        netlist.\u_clock_reset/core_phase[0]_reg .QN};
  assign half_phase = ~netlist.\u_clock_reset/half_phase_reg .QN;

  // --------------------------------------------------------------------------
  // Shell checks
  // --------------------------------------------------------------------------
  int shell_errors = 0;

  task automatic shell_fail(input string message);
    shell_errors++;
    if (shell_errors <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset copies held while rst_n is low
  // --------------------------------------------------------------------------
  // The copies and modem_hold are kept off the chains, so shift clocks them
  // like any functional edge. rst_n low reaches the copies on the fourth
  // clk_core edge (two synchronizer stages, modem_hold, copy), and from then
  // on every copy must be asserted until rst_n rises, in shift as well
  // (block specification, section 7.2, step 1).
  //
  // From a random power-up state the copies still show random values after
  // the first three edges, which the RTL run sees as X, so core_reset is
  // shown asserted for those three edges only.
  localparam int POWER_UP_EDGES = 3;

  int      low_edges      = 0;
  int      power_up_edges = 0;
  realtime core_rise_time = -1.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    if (power_up_edges <= POWER_UP_EDGES) begin
      power_up_edges++;
    end
    if (rst_n) begin
      low_edges = 0;
    end else begin
      low_edges++;
    end
  end

  assign core_reset = core_copies[0] | (power_up_edges <= POWER_UP_EDGES);

  // The bench raises scan_mode on a clk_core rising edge, which ends that
  // pulse in the same time step. The copies are not read on such a falling
  // edge, because they have not yet taken the value of the rising edge.
  always @(negedge core_clk) begin
    if ($realtime > core_rise_time) begin
      if (!rst_n && low_edges >= 4 && core_copies !== 6'b111111) begin
        shell_fail($sformatf("core reset copies %b on clk_core edge %0d with rst_n low",
                             core_copies, low_edges));
      end

      // Every copy sits on its own leaf, so a copy that lags the others
      // points at a broken branch of the tree.
      if (core_copies !== {6{core_copies[0]}}) begin
        shell_fail("clk_core reset copies differ");
      end
    end
  end

  always @(negedge half_clk) begin
    if (half_copies !== {3{half_copies[0]}}) begin
      shell_fail("clk_half reset copies differ");
    end
  end

  always @(negedge quarter_clk) begin
    if (quarter_copies !== {2{quarter_copies[0]}}) begin
      shell_fail("clk_quarter reset copies differ");
    end
  end

  // --------------------------------------------------------------------------
  // Edge counts
  // --------------------------------------------------------------------------
  int core_edges    = 0;
  int half_edges    = 0;
  int quarter_edges = 0;

  always @(posedge core_clk)    core_edges++;
  always @(posedge half_clk)    half_edges++;
  always @(posedge quarter_clk) quarter_edges++;

  final begin
    $display("probe edges: clk_core %0d clk_half %0d clk_quarter %0d, shell errors %0d",
             core_edges, half_edges, quarter_edges, shell_errors);
  end

endmodule
