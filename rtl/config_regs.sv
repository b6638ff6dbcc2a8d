// ============================================================================
// config_regs.sv : configuration and status registers
// ============================================================================

module config_regs
  import demod_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          request,
  input  logic          request_write,
  input  logic [11:0]   request_address,
  input  logic [31:0]   request_data,
  input  logic [3:0]    request_strobe,
  output logic          acknowledge,
  output logic [31:0]   response_data,
  output logic [15:0]   channel_enable,
  output logic [9:0]    sync_threshold,
  output logic [1023:0] access_code,
  output logic [3:0]    eq_mu_shift,
  output logic [7:0]    eq_epsilon,
  output logic [3:0]    track_shift,
  input  logic          overflow_pulse,
  input  logic          packet_pulse,
  input  logic [15:0]   channel_busy
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic request_synced;
  logic access;
  logic write_access;

  sync_bit u_request_sync (
    .clock    (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // The held request nets come straight from aclk flops without a
  // synchronizer. They are stable for two clk_core edges before
  // request_synced rises and until acknowledge has been seen.
  assign access       = request_synced & ~acknowledge;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  // Address bits 1:0 are ignored, so every byte address selects its word.
  logic        unused_byte_address;
  logic [9:0]  word_address;
  logic        select_id;
  logic        select_control;
  logic        select_sync;
  logic        select_equalizer;
  logic        select_tracking;
  logic        select_overflow;
  logic        select_packets;
  logic        select_status;
  logic        select_code;
  logic [4:0]  code_word;

  assign unused_byte_address = ^request_address[1:0];
  assign word_address        = request_address[11:2];
  assign select_id           = (word_address == REG_ID[11:2]);
  assign select_control      = (word_address == REG_CONTROL[11:2]);
  assign select_sync         = (word_address == REG_SYNC[11:2]);
  assign select_equalizer    = (word_address == REG_EQUALIZER[11:2]);
  assign select_tracking     = (word_address == REG_TRACKING[11:2]);
  assign select_overflow     = (word_address == REG_OVERFLOW[11:2]);
  assign select_packets      = (word_address == REG_PACKETS[11:2]);
  assign select_status       = (word_address == REG_STATUS[11:2]);
  assign select_code         = (request_address[11:7] == REG_ACCESS_CODE[11:7]);
  assign code_word           = request_address[6:2];

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [31:0] control_word;
  logic [31:0] sync_word;
  logic [31:0] equalizer_word;
  logic [31:0] tracking_word;

  assign control_word   = {16'd0, channel_enable};
  assign sync_word      = {22'd0, sync_threshold};
  assign equalizer_word = {16'd0, eq_epsilon, 4'd0, eq_mu_shift};
  assign tracking_word  = {28'd0, track_shift};

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_enable <= RESET_CHANNEL_ENABLE;
      sync_threshold <= RESET_SYNC_THRESHOLD;
      eq_mu_shift    <= RESET_EQ_MU_SHIFT;
      eq_epsilon     <= RESET_EQ_EPSILON;
      track_shift    <= RESET_TRACK_SHIFT;
    end else if (write_access) begin
      if (select_control && request_strobe[0]) begin
        channel_enable[7:0] <= request_data[7:0];
      end
      if (select_control && request_strobe[1]) begin
        channel_enable[15:8] <= request_data[15:8];
      end
      if (select_sync && request_strobe[0]) begin
        sync_threshold[7:0] <= request_data[7:0];
      end
      if (select_sync && request_strobe[1]) begin
        sync_threshold[9:8] <= request_data[9:8];
      end
      if (select_equalizer && request_strobe[0]) begin
        eq_mu_shift <= request_data[3:0];
      end
      if (select_equalizer && request_strobe[1]) begin
        eq_epsilon <= request_data[15:8];
      end
      if (select_tracking && request_strobe[0]) begin
        track_shift <= request_data[3:0];
      end
    end
  end

  // Access codes, one 32-bit word per address
  // Each byte has its own constant slice, because a write through a variable
  // part-select of the 1,024-bit vector simulated differently once read by
  // Yosys (channel 14 took the wrong code).
  for (genvar word = 0; word < 32; word++) begin : g_code_word
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_code_byte
      logic byte_write;

      assign byte_write = write_access & select_code & (code_word == 5'(word)) & request_strobe[byte_index];

      always_ff @(posedge clk) begin
        if (reset) begin
          access_code[32 * word + 8 * byte_index +: 8] <= 8'd0;
        end else if (byte_write) begin
          access_code[32 * word + 8 * byte_index +: 8] <= request_data[8 * byte_index +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // A clearing write loads the event of its own cycle, so no event is lost.
  logic [15:0] overflow_count;
  logic [15:0] packet_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= '0;
    end else if (write_access && select_overflow) begin
      overflow_count <= {15'd0, overflow_pulse};
    end else if (overflow_pulse && (overflow_count != 16'hFFFF)) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_count <= '0;
    end else if (write_access && select_packets) begin
      packet_count <= {15'd0, packet_pulse};
    end else if (packet_pulse && (packet_count != 16'hFFFF)) begin
      packet_count <= packet_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] code_value;
  logic [31:0] read_value;

  assign code_value = access_code[32 * code_word +: 32];

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = BLOCK_ID;
    end
    if (select_control) begin
      read_value = control_word;
    end
    if (select_sync) begin
      read_value = sync_word;
    end
    if (select_equalizer) begin
      read_value = equalizer_word;
    end
    if (select_tracking) begin
      read_value = tracking_word;
    end
    if (select_overflow) begin
      read_value = {16'd0, overflow_count};
    end
    if (select_packets) begin
      read_value = {16'd0, packet_count};
    end
    if (select_status) begin
      read_value = {16'd0, channel_busy};
    end
    if (select_code) begin
      read_value = code_value;
    end
  end

  // Loaded on every access, so a write returns the value before it. No
  // reset: the AXI side may still be taking this word when rst_n clears the
  // acknowledge, and a reset here would hand it a zero with an OKAY response.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

endmodule
