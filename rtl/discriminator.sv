// ============================================================================
// discriminator.sv : CORDIC phase, magnitude and soft frequency
// ============================================================================

module discriminator
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        kept_valid,
  input  logic [3:0]  kept_channel,
  input  logic [13:0] kept_i,
  input  logic [13:0] kept_q,
  input  logic [1:0]  kept_phase,
  input  logic [6:0]  kept_word,
  output logic        disc_valid,
  output logic [3:0]  disc_channel,
  output logic [1:0]  disc_phase,
  output logic [6:0]  disc_word,
  output logic [3:0]  disc_soft,
  output logic [11:0] disc_frequency,
  output logic [11:0] disc_angle,
  output logic [15:0] disc_magnitude
);

  localparam int ITERATIONS = 12;
  localparam int STAGES     = ITERATIONS + 1;

  // Arctangent of 2^-k in 2^-16 cycle, entry k in bits 16k+15:16k
  localparam logic [16*ITERATIONS-1:0] ATAN_TABLE = {
    16'd5,   16'd10,  16'd20,  16'd41,   16'd81,   16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        input_valid;
  logic [13:0] input_i;
  logic [13:0] input_q;
  logic [12:0] input_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_i     <= '0;
      input_q     <= '0;
      input_tag   <= '0;
    end else begin
      input_valid <= kept_valid;
      if (kept_valid) begin
        input_i   <= kept_i;
        input_q   <= kept_q;
        input_tag <= {kept_channel, kept_phase, kept_word};
      end
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC vectoring, one iteration a stage
  // --------------------------------------------------------------------------
  // Stage 0 holds the half-plane fold; stage k + 1 holds iteration k.
  logic               stage_valid [STAGES];
  logic signed [17:0] stage_x     [STAGES];
  logic signed [17:0] stage_y     [STAGES];
  logic        [15:0] stage_z     [STAGES];
  logic        [12:0] stage_tag   [STAGES];

  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign scaled_i = {{2{input_i[13]}}, input_i, 2'b00};
  assign scaled_q = {{2{input_q[13]}}, input_q, 2'b00};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
      stage_x[0]     <= '0;
      stage_y[0]     <= '0;
      stage_z[0]     <= '0;
      stage_tag[0]   <= '0;
    end else begin
      stage_valid[0] <= input_valid;
      stage_tag[0]   <= input_tag;
      if (input_i[13]) begin
        stage_x[0] <= -scaled_i;
        stage_y[0] <= -scaled_q;
        stage_z[0] <= 16'h8000;
      end else begin
        stage_x[0] <= scaled_i;
        stage_y[0] <= scaled_q;
        stage_z[0] <= 16'h0000;
      end
    end
  end

  for (genvar k = 0; k < ITERATIONS; k++) begin : iteration
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;

    assign shifted_x = stage_x[k] >>> k;
    assign shifted_y = stage_y[k] >>> k;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[k + 1] <= 1'b0;
        stage_x[k + 1]     <= '0;
        stage_y[k + 1]     <= '0;
        stage_z[k + 1]     <= '0;
        stage_tag[k + 1]   <= '0;
      end else begin
        stage_valid[k + 1] <= stage_valid[k];
        stage_tag[k + 1]   <= stage_tag[k];
        if (!stage_y[k][17]) begin
          stage_x[k + 1] <= stage_x[k] + shifted_y;
          stage_y[k + 1] <= stage_y[k] - shifted_x;
          stage_z[k + 1] <= stage_z[k] + ATAN_TABLE[16 * k +: 16];
        end else begin
          stage_x[k + 1] <= stage_x[k] - shifted_y;
          stage_y[k + 1] <= stage_y[k] + shifted_x;
          stage_z[k + 1] <= stage_z[k] - ATAN_TABLE[16 * k +: 16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and previous angle
  // --------------------------------------------------------------------------
  logic        round_valid;
  logic [11:0] round_angle;
  logic [15:0] round_magnitude;
  logic [11:0] round_previous;
  logic [12:0] round_tag;
  logic [11:0] rounded_angle;
  logic [CHANNELS-1:0][11:0] previous_angle;

  assign rounded_angle = stage_z[ITERATIONS][15:4] + {11'd0, stage_z[ITERATIONS][3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid     <= 1'b0;
      round_angle     <= '0;
      round_magnitude <= '0;
      round_previous  <= '0;
      round_tag       <= '0;
    end else begin
      round_valid     <= stage_valid[ITERATIONS];
      round_angle     <= rounded_angle;
      round_magnitude <= stage_x[ITERATIONS][16:1];
      round_previous  <= previous_angle[stage_tag[ITERATIONS][12:9]];
      round_tag       <= stage_tag[ITERATIONS];
    end
  end

  // --------------------------------------------------------------------------
  // Phase step, soft value and outputs
  // --------------------------------------------------------------------------
  logic [11:0] step;
  logic [6:0]  soft_wide;
  logic [3:0]  soft_value;

  assign step      = round_angle - round_previous;
  assign soft_wide = {step[11], step[11:6]} + {6'd0, step[5]};

  // Weak samples give 0. The soft value is limited to the +-4 of a GFSK
  // symbol, because a QAM phase step would otherwise weigh up to twice a
  // sync symbol in the correlation.
  always_comb begin
    if (round_magnitude[15:10] == 6'd0) begin
      soft_value = 4'd0;
    end else if (!soft_wide[6] && (soft_wide[5:2] != 4'b0000)) begin
      soft_value = 4'd4;
    end else if (soft_wide[6] && (soft_wide[5:2] != 4'b1111)) begin
      soft_value = 4'b1100;
    end else begin
      soft_value = soft_wide[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        previous_angle[c] <= '0;
      end
    end else if (round_valid) begin
      previous_angle[round_tag[12:9]] <= round_angle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disc_valid     <= 1'b0;
      disc_channel   <= '0;
      disc_phase     <= '0;
      disc_word      <= '0;
      disc_soft      <= '0;
      disc_frequency <= '0;
      disc_angle     <= '0;
      disc_magnitude <= '0;
    end else begin
      disc_valid <= round_valid;
      if (round_valid) begin
        disc_channel   <= round_tag[12:9];
        disc_phase     <= round_tag[8:7];
        disc_word      <= round_tag[6:0];
        disc_soft      <= soft_value;
        disc_frequency <= step;
        disc_angle     <= round_angle;
        disc_magnitude <= round_magnitude;
      end
    end
  end

endmodule
