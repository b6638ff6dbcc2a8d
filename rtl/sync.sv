// ============================================================================
// sync.sv : access-code search, header decode and guard estimates
// ============================================================================

module sync
  import demod_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    core_phase,
  input  logic          disc_valid,
  input  logic [3:0]    disc_channel,
  input  logic [1:0]    disc_phase,
  input  logic [6:0]    disc_word,
  input  logic [3:0]    disc_soft,
  // The phase step is not needed here, since the window works on angles.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   disc_frequency,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]   disc_angle,
  input  logic [15:0]   disc_magnitude,
  input  logic [15:0]   channel_enable,
  input  logic [9:0]    sync_threshold,
  input  logic [1023:0] access_code,
  output logic          history_enable,
  output logic          history_write,
  output logic [5:0]    history_address,
  output logic [255:0]  history_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  history_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          decision_valid,
  output logic [3:0]    decision_channel,
  output logic [6:0]    decision_start_word,
  output logic [1:0]    decision_start_offset,
  output logic [3:0]    decision_fraction,
  output logic [15:0]   decision_frequency,
  output logic [15:0]   decision_phase,
  output logic [15:0]   decision_gain,
  output logic [9:0]    decision_length,
  output logic          header_valid,
  output logic [3:0]    header_channel,
  output logic [9:0]    header_length,
  output logic [5:0]    header_flags,
  output logic          header_reject,
  output logic [15:0]   channel_busy
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [2:0] SEARCH = 3'd0;
  localparam logic [2:0] PEAK   = 3'd1;
  localparam logic [2:0] HEADER = 3'd2;
  localparam logic [2:0] GUARD  = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] BUSY   = 3'd5;

  localparam logic [7:0]  FILL_LIMIT       = 8'd255;
  localparam logic [12:0] HEADER_LAST      = 13'd64;
  localparam logic [12:0] WINDOW_REFERENCE = 13'd73;
  localparam logic [12:0] WINDOW_FIRST     = 13'd74;
  localparam logic [12:0] WINDOW_MIDDLE    = 13'd81;
  localparam logic [12:0] WINDOW_LAST      = 13'd89;
  localparam logic [12:0] DECISION_AGE     = 13'd100;
  localparam logic [29:0] GAIN_NUMERATOR   = 30'd349451682;

  // --------------------------------------------------------------------------
  // Slot edges
  // --------------------------------------------------------------------------
  // Every step below loads on one value of core_phase, so a kept sample
  // passes the slot in a fixed 4-cycle pattern and the SRAM pins change
  // only on edges just before a half edge.
  logic read_edge;
  logic code_edge;
  logic write_edge;
  logic first_edge;
  logic state_edge;

  assign read_edge  = (core_phase == 2'd2);
  assign code_edge  = (core_phase == 2'd3);
  assign write_edge = (core_phase == 2'd0);
  assign first_edge = (core_phase == 2'd1);
  assign state_edge = (core_phase == 2'd3);

  // --------------------------------------------------------------------------
  // Waiting sample
  // --------------------------------------------------------------------------
  logic        waiting_valid;
  logic [3:0]  waiting_channel;
  logic [1:0]  waiting_phase;
  logic [6:0]  waiting_word;
  logic [3:0]  waiting_soft;
  logic [11:0] waiting_angle;
  logic [15:0] waiting_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else if (disc_valid) begin
      waiting_valid <= 1'b1;
    end else if (read_edge) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (disc_valid) begin
      waiting_channel   <= disc_channel;
      waiting_phase     <= disc_phase;
      waiting_word      <= disc_word;
      waiting_soft      <= disc_soft;
      waiting_angle     <= disc_angle;
      waiting_magnitude <= disc_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Read step and SRAM pins
  // --------------------------------------------------------------------------
  logic        read_valid;
  logic [3:0]  read_channel;
  logic        read_parity;
  logic [6:0]  read_word;
  logic [3:0]  read_soft;
  logic [11:0] read_angle;
  logic [15:0] read_magnitude;
  logic [63:0] read_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (read_edge) begin
      read_valid <= waiting_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_edge) begin
      read_channel   <= waiting_channel;
      read_parity    <= waiting_phase[0];
      read_word      <= waiting_word;
      read_soft      <= waiting_soft;
      read_angle     <= waiting_angle;
      read_magnitude <= waiting_magnitude;
    end
    if (code_edge) begin
      read_code <= access_code[64 * read_channel +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_enable  <= 1'b0;
      history_write   <= 1'b0;
      history_address <= '0;
    end else if (read_edge) begin
      history_enable  <= waiting_valid;
      history_write   <= 1'b0;
      history_address <= {waiting_channel, waiting_phase};
    end else if (write_edge) begin
      history_enable  <= read_valid;
      history_write   <= read_valid;
    end
  end

  // The write data also feeds the correlator, which reads it before the
  // next write step.
  always_ff @(posedge clk) begin
    if (write_edge && read_valid) begin
      history_write_data <= {read_soft, history_read_data[255:4]};
    end
  end

  // --------------------------------------------------------------------------
  // Correlation
  // --------------------------------------------------------------------------
  logic signed [10:0] correlation;

  correlator u_correlator (
    .clk           (clk),
    .reset         (reset),
    .first_enable  (first_edge),
    .second_enable (read_edge),
    .third_enable  (state_edge),
    .fourth_enable (write_edge),
    .history       (history_write_data),
    .code          (read_code),
    .correlation   (correlation)
  );

  // --------------------------------------------------------------------------
  // Update step
  // --------------------------------------------------------------------------
  logic        update_valid;
  logic [3:0]  update_channel;
  logic        update_parity;
  logic [6:0]  update_word;
  logic        update_sign;
  logic [11:0] update_angle;
  logic [15:0] update_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else if (read_edge) begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_edge) begin
      update_channel   <= read_channel;
      update_parity    <= read_parity;
      update_word      <= read_word;
      update_sign      <= read_soft[3];
      update_angle     <= read_angle;
      update_magnitude <= read_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Channel records
  // --------------------------------------------------------------------------
  logic [CHANNELS-1:0][2:0] state_table;
  logic [CHANNELS-1:0][7:0] fill_table;
  logic [12:0]        age_table        [CHANNELS];
  logic signed [10:0] previous_table   [CHANNELS];
  logic signed [10:0] best_table       [CHANNELS];
  logic signed [10:0] left_table       [CHANNELS];
  logic signed [10:0] right_table      [CHANNELS];
  logic [1:0]         offset_table     [CHANNELS];
  logic [15:0]        header_table     [CHANNELS];
  logic [11:0]        reference_table  [CHANNELS];
  logic [17:0]        half_table       [CHANNELS];
  logic [15:0]        phase_table      [CHANNELS];
  logic [19:0]        magnitude_table  [CHANNELS];
  logic [6:0]         word_table       [CHANNELS];
  logic               parity_table     [CHANNELS];

  // Read the channel record
  logic [2:0]         now_state;
  logic [7:0]         now_fill;
  logic [12:0]        now_age_up;
  logic [12:0]        now_age_down;
  logic signed [10:0] now_previous;
  logic signed [10:0] now_best;
  logic signed [10:0] now_left;
  logic signed [10:0] now_right;
  logic [1:0]         now_offset;
  logic [15:0]        now_header;
  logic [11:0]        now_reference;
  logic [11:0]        now_excursion;
  logic [17:0]        now_half;
  logic [15:0]        now_phase;
  logic [19:0]        now_magnitude;
  logic [6:0]         now_word;
  logic               now_parity;
  logic               now_enable;
  logic               state_valid;

  // The comparisons with the correlation and the age get a cycle of their
  // own, and the record is written one cycle later.
  logic above_threshold;
  logic above_best;
  logic age_early;
  logic age_peak_end;
  logic age_right;
  logic age_header_bit;
  logic age_header_last;
  logic age_reference;
  logic age_window;
  logic age_decision;
  logic age_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= first_edge && update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_edge) begin
      above_threshold <= (correlation >= $signed({1'b0, sync_threshold}));
      above_best      <= (correlation > now_best);
      age_early       <= (now_age_up <= 13'd3);
      age_peak_end    <= (now_age_up == 13'd4);
      age_right       <= (now_age_up == {11'd0, now_offset} + 13'd1);
      age_header_bit  <= (now_age_up[1:0] == 2'd0);
      age_header_last <= (now_age_up == HEADER_LAST);
      age_reference   <= (now_age_up == WINDOW_REFERENCE);
      age_window      <= (now_age_up >= WINDOW_FIRST) && (now_age_up <= WINDOW_LAST);
      age_decision    <= (now_age_up == DECISION_AGE);
      age_zero        <= (now_age_down == 13'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state_edge) begin
      now_state      <= state_table[update_channel];
      now_fill       <= fill_table[update_channel];
      now_age_up     <= age_table[update_channel] + 13'd1;
      now_age_down   <= age_table[update_channel] - 13'd1;
      now_previous   <= previous_table[update_channel];
      now_best       <= best_table[update_channel];
      now_left       <= left_table[update_channel];
      now_right      <= right_table[update_channel];
      now_offset     <= offset_table[update_channel];
      now_header     <= header_table[update_channel];
      now_reference  <= reference_table[update_channel];
      now_excursion  <= update_angle - reference_table[update_channel];
      now_half       <= half_table[update_channel];
      now_phase      <= phase_table[update_channel];
      now_magnitude  <= magnitude_table[update_channel];
      now_word       <= word_table[update_channel];
      now_parity     <= parity_table[update_channel];
      now_enable     <= channel_enable[update_channel];
    end
  end

  // Next record
  logic [2:0]     next_state;
  logic [12:0]    next_age;
  logic [12:0]    age_up;
  logic [12:0]    age_down;
  logic           finish_peak;
  logic           engine_idle;
  logic           accept;
  logic           take_peak;
  logic           take_right;
  logic           take_header_bit;
  logic [15:0]    next_header;
  logic           header_done;
  logic           take_reference;
  logic           take_window;
  logic           take_decision;
  logic [15:0]    excursion;
  logic [17:0]    next_half;
  logic [15:0]    next_phase;
  logic [19:0]    next_magnitude;
  logic [12:0]    busy_count;
  logic           detected;
  logic           refill;

  assign age_up          = now_age_up;
  assign age_down        = now_age_down;
  assign finish_peak     = (now_state == PEAK) && age_peak_end;
  assign detected        = (now_fill == FILL_LIMIT) && now_enable && above_threshold;
  assign next_header     = {~update_sign, now_header[15:1]};
  assign excursion       = {{4{now_excursion[11]}}, now_excursion};
  assign busy_count      = {now_header[9:5] + 6'd1, now_header[4:0], 2'b00};

  // The window sums are formed in the comparison cycle. The first 8 window
  // samples count negative in the half sum and the last 8 positive, so it
  // is 64 times the mean step in 2^-12 cycle. The angle against the
  // reference sample stays within half a cycle for offsets below 250 kHz.
  always_ff @(posedge clk) begin
    if (write_edge) begin
      next_phase     <= now_phase + excursion;
      next_magnitude <= now_magnitude + {4'd0, update_magnitude};
      if (now_age_up > WINDOW_MIDDLE) begin
        next_half <= now_half + {{2{excursion[15]}}, excursion};
      end else begin
        next_half <= now_half - {{2{excursion[15]}}, excursion};
      end
    end
  end

  always_comb begin
    next_state      = now_state;
    next_age        = age_up;
    accept          = 1'b0;
    take_peak       = 1'b0;
    take_right      = 1'b0;
    take_reference  = 1'b0;
    take_window     = 1'b0;
    take_decision   = 1'b0;
    refill          = 1'b0;

    case (now_state)
      SEARCH: begin
        if (detected) begin
          next_state = PEAK;
          next_age   = 13'd0;
          take_peak  = 1'b1;
        end
      end

      PEAK: begin
        next_age = age_up;
        if (age_early && above_best) begin
          take_peak = 1'b1;
        end else if (age_right) begin
          take_right = 1'b1;
        end
        if (finish_peak) begin
          next_state = HEADER;
          next_age   = 13'd4 - {11'd0, now_offset};
        end
      end

      HEADER: begin
        next_age = age_up;
        if (header_done) begin
          next_state = (next_header[9:0] == 10'd0) ? SEARCH : GUARD;
        end
      end

      GUARD: begin
        next_age = age_up;
        if (age_reference) begin
          take_reference = 1'b1;
        end
        if (age_window) begin
          take_window = 1'b1;
        end
        if (age_decision) begin
          take_decision = 1'b1;
          accept        = engine_idle;
          next_state    = engine_idle ? BUSY : WAIT;
          next_age      = busy_count;
        end
      end

      // The record is frozen here, so a later sample offers the same values
      // to the engine.
      WAIT: begin
        next_age = age_down;
        if (engine_idle) begin
          accept     = 1'b1;
          next_state = age_zero ? SEARCH : BUSY;
          refill     = age_zero;
        end
      end

      BUSY: begin
        next_age = age_down;
        if (age_zero) begin
          next_state = SEARCH;
          refill     = 1'b1;
        end
      end

      default: begin
        next_state = SEARCH;
      end
    endcase
  end

  // Header bits fall on every fourth sample, from the sample that ends the
  // peak search on, which is bit 0 when the peak is the first sample.
  assign take_header_bit = ((now_state == HEADER) && age_header_bit)
                         || (finish_peak && (now_offset == 2'd0));
  assign header_done     = (now_state == HEADER) && age_header_last;

  // Write the channel record
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        state_table[c] <= SEARCH;
        fill_table[c]  <= '0;
      end
      channel_busy <= '0;
    end else if (state_valid) begin
      state_table[update_channel] <= next_state;
      // The window still holds the packet that ended, so a channel that
      // returns to SEARCH counts its fill again from 0.
      if (refill) begin
        fill_table[update_channel] <= '0;
      end else if (now_fill != FILL_LIMIT) begin
        fill_table[update_channel] <= now_fill + 8'd1;
      end
      channel_busy[update_channel] <= (next_state == GUARD) || (next_state == WAIT) || (next_state == BUSY);
    end
  end

  always_ff @(posedge clk) begin
    if (state_valid) begin
      age_table[update_channel]      <= next_age;
      previous_table[update_channel] <= correlation;
      if (take_peak) begin
        best_table[update_channel]   <= correlation;
        left_table[update_channel]   <= now_previous;
        offset_table[update_channel] <= next_age[1:0];
      end
      if (take_right) begin
        right_table[update_channel] <= correlation;
      end
      if (take_header_bit) begin
        header_table[update_channel] <= next_header;
      end
      if (take_reference) begin
        reference_table[update_channel]  <= update_angle;
        half_table[update_channel]       <= '0;
        phase_table[update_channel]      <= '0;
        magnitude_table[update_channel]  <= '0;
      end
      if (take_window) begin
        half_table[update_channel]       <= next_half;
        phase_table[update_channel]      <= next_phase;
        magnitude_table[update_channel]  <= next_magnitude;
      end
      if (take_decision) begin
        word_table[update_channel]   <= update_word;
        parity_table[update_channel] <= update_parity;
      end
    end
  end

  // Header event
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid   <= 1'b0;
      header_channel <= '0;
      header_length  <= '0;
      header_flags   <= '0;
      header_reject  <= 1'b0;
    end else begin
      header_valid <= state_valid && header_done;
      if (state_valid && header_done) begin
        header_channel <= update_channel;
        header_length  <= next_header[9:0];
        header_flags   <= next_header[15:10];
        header_reject  <= (next_header[9:0] == 10'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision engine
  // --------------------------------------------------------------------------
  localparam logic [3:0] ENGINE_IDLE        = 4'd0;
  localparam logic [3:0] ENGINE_SHAPE       = 4'd1;
  localparam logic [3:0] ENGINE_TIMING      = 4'd2;
  localparam logic [3:0] ENGINE_TIMING_WAIT = 4'd3;
  localparam logic [3:0] ENGINE_PLACE       = 4'd4;
  localparam logic [3:0] ENGINE_GAIN        = 4'd5;
  localparam logic [3:0] ENGINE_GAIN_WAIT   = 4'd6;
  localparam logic [3:0] ENGINE_PHASE       = 4'd7;
  localparam logic [3:0] ENGINE_OUTPUT      = 4'd8;
  localparam logic [3:0] ENGINE_HOLD        = 4'd9;

  logic [3:0]         engine_state;
  logic [3:0]         engine_channel;
  logic signed [10:0] engine_left;
  logic signed [10:0] engine_best;
  logic signed [10:0] engine_right;
  logic [11:0]        engine_reference;
  // Bit 0 of the half sum cannot change (H + 2) >> 2.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]        engine_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        engine_frequency;
  logic [15:0]        engine_phase_sum;
  logic [19:0]        engine_magnitude;
  logic [9:0]         engine_length;
  logic [6:0]         engine_word;
  logic               engine_parity;
  logic signed [11:0] engine_difference;
  logic signed [12:0] engine_curvature;
  logic [3:0]         engine_steps;
  logic               engine_negative;
  logic               engine_carry;
  logic [3:0]         engine_fraction;
  logic [1:0]         engine_offset;
  logic [6:0]         engine_start_word;
  logic [16:0]        engine_base;
  logic [15:0]        engine_correction;
  logic [15:0]        engine_gain;
  logic [15:0]        engine_phase;

  logic               divide_start;
  logic [29:0]        divide_numerator;
  logic [19:0]        divide_denominator;
  logic               divide_done;
  logic [15:0]        divide_quotient;

  assign engine_idle = (engine_state == ENGINE_IDLE);

  divider u_divider (
    .clk         (clk),
    .reset       (reset),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  // Timing, placement and phase terms
  logic               curved;
  logic [11:0]        absolute_difference;
  logic [15:0]        sixteen_times;
  logic signed [4:0]  signed_steps;
  logic [4:0]         position;
  logic               near_word;
  logic [6:0]         word_back;
  logic [16:0]        wide_frequency;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign curved              = (engine_curvature > 13'sd0);
  assign absolute_difference = engine_difference[11] ? 12'(-engine_difference) : engine_difference;
  assign sixteen_times       = {absolute_difference, 4'd0};
  assign signed_steps        = engine_negative ? -$signed({1'b0, engine_steps}) : $signed({1'b0, engine_steps});
  assign position            = 5'd8 + 5'(signed_steps);
  assign near_word           = engine_parity && position[4];
  assign word_back           = near_word ? 7'd17 : 7'd18;
  assign wide_frequency      = {engine_frequency[15], engine_frequency};

  // The slope s is -33, -35 or -37, and (F * s + 1) >> 1 equals
  // -((F * abs(s)) >> 1), so only bits 16:1 of the product are needed.
  // 33F is formed first, then 0, 4F or 2F is added.
  always_comb begin
    if (engine_parity && engine_carry) begin
      product = engine_base;
    end else if (engine_parity) begin
      product = engine_base + {wide_frequency[14:0], 2'd0};
    end else begin
      product = engine_base + {wide_frequency[15:0], 1'd0};
    end
  end

  always_comb begin
    divide_start       = 1'b0;
    divide_numerator   = '0;
    divide_denominator = '0;
    if ((engine_state == ENGINE_TIMING) && curved) begin
      divide_start       = 1'b1;
      divide_numerator   = {14'd0, sixteen_times + 16'(engine_curvature)};
      divide_denominator = {6'd0, engine_curvature, 1'b0};
    end else if (engine_state == ENGINE_GAIN) begin
      divide_start       = 1'b1;
      divide_numerator   = GAIN_NUMERATOR + {11'd0, engine_magnitude[19:1]};
      divide_denominator = engine_magnitude;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (state_valid && accept) begin
            engine_state <= ENGINE_SHAPE;
          end
        end
        ENGINE_SHAPE: begin
          engine_state <= ENGINE_TIMING;
        end
        ENGINE_TIMING: begin
          engine_state <= curved ? ENGINE_TIMING_WAIT : ENGINE_PLACE;
        end
        ENGINE_TIMING_WAIT: begin
          if (divide_done) begin
            engine_state <= ENGINE_PLACE;
          end
        end
        ENGINE_PLACE: begin
          engine_state <= ENGINE_GAIN;
        end
        ENGINE_GAIN: begin
          engine_state <= ENGINE_GAIN_WAIT;
        end
        ENGINE_GAIN_WAIT: begin
          if (divide_done) begin
            engine_state <= ENGINE_PHASE;
          end
        end
        ENGINE_PHASE: begin
          engine_state <= ENGINE_OUTPUT;
        end
        ENGINE_OUTPUT: begin
          if (core_phase[0] == 1'b0) begin
            engine_state <= ENGINE_HOLD;
          end
        end
        ENGINE_HOLD: begin
          if (core_phase[0] == 1'b0) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Data. The record is taken from the update step that offers it, with
  // the buffer word of the decision sample.
  always_ff @(posedge clk) begin
    if (engine_idle && state_valid && accept) begin
      engine_channel   <= update_channel;
      engine_left      <= now_left;
      engine_best      <= now_best;
      engine_right     <= now_right;
      engine_reference <= now_reference;
      engine_half      <= now_half;
      engine_phase_sum <= now_phase;
      engine_magnitude <= now_magnitude;
      engine_length    <= now_header[9:0];
      engine_word      <= take_decision ? update_word : now_word;
      engine_parity    <= take_decision ? update_parity : now_parity;
    end

    if (engine_state == ENGINE_SHAPE) begin
      engine_difference <= 12'(engine_right) - 12'(engine_left);
      engine_curvature  <= 13'(engine_best) + 13'(engine_best) - 13'(engine_left) - 13'(engine_right);
      engine_frequency  <= engine_half[17:2] + {15'd0, engine_half[1]};
    end

    if (engine_state == ENGINE_TIMING) begin
      engine_base     <= {wide_frequency[11:0], 5'd0} + wide_frequency;
      engine_negative <= engine_difference[11];
      engine_steps    <= (engine_difference == 12'sd0) ? 4'd0 : 4'd8;
    end

    if ((engine_state == ENGINE_TIMING_WAIT) && divide_done) begin
      engine_steps <= (divide_quotient > 16'd8) ? 4'd8 : divide_quotient[3:0];
    end

    if (engine_state == ENGINE_PLACE) begin
      engine_carry    <= position[4];
      engine_fraction <= position[3:0];
      engine_offset   <= (engine_parity ^ position[4]) ? 2'd2 : 2'd1;
      if (engine_word < word_back) begin
        engine_start_word <= engine_word + 7'd96 - word_back;
      end else begin
        engine_start_word <= engine_word - word_back;
      end
    end

    if (engine_state == ENGINE_GAIN) begin
      engine_correction <= product[16:1];
    end

    if ((engine_state == ENGINE_GAIN_WAIT) && divide_done) begin
      engine_gain <= divide_quotient;
    end

    if (engine_state == ENGINE_PHASE) begin
      engine_phase <= {engine_reference, 4'd0} + engine_phase_sum - engine_correction;
    end
  end

  // Decision registers
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid        <= 1'b0;
      decision_channel      <= '0;
      decision_start_word   <= '0;
      decision_start_offset <= '0;
      decision_fraction     <= '0;
      decision_frequency    <= '0;
      decision_phase        <= '0;
      decision_gain         <= '0;
      decision_length       <= '0;
    end else if (core_phase[0] == 1'b0) begin
      decision_valid <= (engine_state == ENGINE_OUTPUT);
      if (engine_state == ENGINE_OUTPUT) begin
        decision_channel      <= engine_channel;
        decision_start_word   <= engine_start_word;
        decision_start_offset <= engine_offset;
        decision_fraction     <= engine_fraction;
        decision_frequency    <= engine_frequency;
        decision_phase        <= engine_phase;
        decision_gain         <= engine_gain;
        decision_length       <= engine_length;
      end
    end
  end

endmodule
