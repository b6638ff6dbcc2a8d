// ============================================================================
// sram_schedule.sv : SRAM access schedule checks at the macro pins
// ============================================================================

package sram_schedule_pkg;

  localparam int CHANNELS     = 16;
  localparam int WORDS        = 96;
  localparam int BANK_ROWS    = 256;
  localparam int BUFFER_BANKS = 6;

  // From the history read of a sample (slot edge S+1) to the first buffer
  // read of a load taken in its slot, in clk_core cycles: the engine takes
  // the record on S+8, decision_valid rises 40 cycles later, and the first
  // read is made on the third edge after that.
  localparam int DECISION_CYCLES = 50;

  // Shortest time from a channel's last buffer read to the first read of
  // its next load, in clk_core cycles
  localparam int LOAD_GAP_CYCLES = 64;

  // --------------------------------------------------------------------------
  // State shared by the bound checkers
  // --------------------------------------------------------------------------
  bit  armed          = 1'b0;
  real core_period_ns = 0.8889;
  int  errors         = 0;

  bit  history_seen    [CHANNELS];
  real history_read_ns [CHANNELS];
  bit  read_seen       [CHANNELS];
  int  read_word       [CHANNELS];
  real read_ns         [CHANNELS];
  int  write_word      [CHANNELS];
  int  loads           = 0;
  int  writes          = 0;
  real latency_max     = 0.0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: SRAM schedule: %s", $realtime, message);
  endfunction

  // The bench arms the checks while rst_n is high. Disarming forgets every
  // channel, because rst_n restarts every word index at 0.
  function automatic void arm(input bit on);
    if (!on) begin
      for (int c = 0; c < CHANNELS; c++) begin
        history_seen[c] = 1'b0;
        read_seen[c]    = 1'b0;
        write_word[c]   = 0;
      end
    end
    armed = on;
  endfunction

  // --------------------------------------------------------------------------
  // History read of a channel's sample
  // --------------------------------------------------------------------------
  function automatic void note_history_read(input int channel);
    history_seen[channel]    = 1'b1;
    history_read_ns[channel] = $realtime;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer write: words of a channel in order from 0 after reset
  // --------------------------------------------------------------------------
  function automatic void note_buffer_write(input int channel, input int word);
    writes++;
    if (word != write_word[channel]) begin
      report($sformatf("channel %0d wrote buffer word %0d, expected word %0d", channel, word,
                       write_word[channel]));
    end
    write_word[channel] = (word + 1) % WORDS;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer read: a job steps one word at a time, the next job starts two
  // words on, and an aborted job starts again at its base. Any other step
  // is the first read of a load, which comes long after the channel's
  // previous read and within the decision latency of a history read.
  // --------------------------------------------------------------------------
  function automatic void note_buffer_read(input int channel, input int word);
    int  step;
    bit  job_step;
    real since_read;
    real since_history;

    job_step = 1'b0;
    if (read_seen[channel]) begin
      step     = (word - read_word[channel] + WORDS) % WORDS;
      job_step = (step == 0) || (step == 1) || (step >= WORDS - 3);
    end

    if (!job_step) begin
      loads++;
      since_read    = $realtime - read_ns[channel];
      since_history = $realtime - history_read_ns[channel];
      if (read_seen[channel] && since_read < real'(LOAD_GAP_CYCLES) * core_period_ns) begin
        report($sformatf("channel %0d read word %0d %0.1f ns after word %0d", channel, word, since_read,
                         read_word[channel]));
      end
      if (!history_seen[channel]) begin
        report($sformatf("channel %0d loaded at word %0d with no history read", channel, word));
      end else begin
        if (since_history > latency_max) latency_max = since_history;
        if (since_history > (real'(DECISION_CYCLES) + 0.5) * core_period_ns) begin
          report($sformatf("channel %0d loaded %0.1f ns after its last history read", channel,
                           since_history));
        end
      end
    end

    read_seen[channel] = 1'b1;
    read_word[channel] = word;
    read_ns[channel]   = $realtime;
  endfunction

endpackage

// ============================================================================
// History SRAM: every read is written back on the next edge
// ============================================================================
module history_schedule (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [5:0] address
);

  import sram_schedule_pkg::*;

  // The first clk_half edge after rst_n rises still sees the unit state of
  // before the reset, so two edges pass before checking.
  int         edges = 0;
  logic       read_open = 1'b0;
  logic [5:0] read_address;

  always @(posedge clock) begin
    if (!armed) begin
      edges     = 0;
      read_open = 1'b0;
    end else if (edges < 2) begin
      edges++;
    end else begin
      if (read_open && !(enable && write && address == read_address)) begin
        report($sformatf("history word %0d read and not written back on the next edge", read_address));
      end
      if (!read_open && enable && write) begin
        report($sformatf("history word %0d written without a read on the edge before", address));
      end
      read_open    = enable && !write;
      read_address = address;
      if (enable && !write) note_history_read(int'(address[5:2]));
    end
  end

endmodule

// ============================================================================
// Buffer banks: word order of writes and reads
// ============================================================================
module buffer_schedule (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  import sram_schedule_pkg::*;

  // Bank number from the instance path (u_buffer_bank[k] in the RTL and
  // in the netlists)
  string path;
  int    bank = -1;

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 5 < path.len(); k++) begin
      if (path.substr(k, k + 4) == "bank[") bank = int'(path.getc(k + 5)) - int'("0");
    end
    if (bank < 0 || bank >= BUFFER_BANKS) report($sformatf("no bank number in %s", path));
  end

  int edges = 0;
  int word_address;

  always @(posedge clock) begin
    if (!armed) begin
      edges = 0;
    end else if (edges < 2) begin
      edges++;
    end else if (enable) begin
      word_address = BANK_ROWS * bank + int'(address);
      if (write) begin
        note_buffer_write(word_address / WORDS, word_address % WORDS);
      end else begin
        note_buffer_read(word_address / WORDS, word_address % WORDS);
      end
    end
  end

endmodule

bind fakeram7_64x256 history_schedule u_history_schedule (
  .clock   (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);

bind fakeram_256x64 buffer_schedule u_buffer_schedule (
  .clock   (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);
