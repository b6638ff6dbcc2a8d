// ============================================================================
// demod_pkg.sv : shared sizes, formats and register map
// ============================================================================

package demod_pkg;

  // --------------------------------------------------------------------------
  // Channels and samples
  // --------------------------------------------------------------------------
  localparam int CHANNELS          = 16;
  localparam int CHANNEL_BITS      = 4;
  localparam int SAMPLE_BITS       = 14;
  localparam int KEPT_PER_SYMBOL   = 4;

  // --------------------------------------------------------------------------
  // Pre-switch buffer: 16 channels by 96 words, two kept samples a word
  // --------------------------------------------------------------------------
  localparam int BUFFER_BANKS      = 6;
  localparam int BUFFER_WORDS      = 96;
  localparam int BUFFER_WORD_BITS  = 7;
  localparam int BUFFER_ADDR_BITS  = 11;

  // --------------------------------------------------------------------------
  // Packet format in symbols
  // --------------------------------------------------------------------------
  localparam int PREAMBLE_SYMBOLS  = 8;
  localparam int SYNC_SYMBOLS      = 64;
  localparam int HEADER_SYMBOLS    = 16;
  localparam int GUARD_SYMBOLS     = 8;
  localparam int TRAINING_SYMBOLS  = 32;
  localparam int LENGTH_BITS       = 10;
  localparam int FLAG_BITS         = 6;

  // Training sequence: PRBS7 (x^7 + x^6 + 1, seed 7'h7F), four bits a
  // symbol, first bit is bit 3 of symbol 0. Symbol k is bits 4k+3:4k.
  localparam logic [127:0] TRAINING_SEQUENCE = 128'h556ee2d8db5b94c1af4d954e158140ef;

  // --------------------------------------------------------------------------
  // Coherent path and equalizer formats
  // --------------------------------------------------------------------------
  localparam int COHERENT_BITS     = 16;    // I and Q after gain scale
  localparam int QAM_UNIT          = 512;   // one constellation step (levels +-1, +-3)
  localparam int GUARD_LEVEL       = 1619;  // guard carrier after gain scale, QAM RMS
  localparam int DELAY_WORDS       = 8;     // delay-line words a channel
  localparam int FFE_TAPS          = 16;
  localparam int DFE_TAPS          = 4;
  localparam int EQ_DECISION_DELAY = 4;     // symbols from the newest window sample to the decided symbol
  localparam int MAC_ENGINES       = 3;
  localparam int TAP_BITS          = 16;

  // --------------------------------------------------------------------------
  // Output records
  // --------------------------------------------------------------------------
  localparam int SOFT_BITS         = 6;

  // --------------------------------------------------------------------------
  // Register map (byte addresses)
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_SYNC          = 12'h008;
  localparam logic [11:0] REG_EQUALIZER     = 12'h00C;
  localparam logic [11:0] REG_TRACKING      = 12'h010;
  localparam logic [11:0] REG_OVERFLOW      = 12'h014;
  localparam logic [11:0] REG_PACKETS       = 12'h018;
  localparam logic [11:0] REG_STATUS        = 12'h01C;
  localparam logic [11:0] REG_ACCESS_CODE   = 12'h100;   // 0x100 + 8c low word, 0x104 + 8c high word

  localparam logic [31:0] BLOCK_ID          = 32'hB07E_0D03;

  // Reset values
  localparam logic [15:0] RESET_CHANNEL_ENABLE = 16'h0000;
  localparam logic [9:0]  RESET_SYNC_THRESHOLD = 10'd160;
  localparam logic [3:0]  RESET_EQ_MU_SHIFT    = 4'd6;
  localparam logic [7:0]  RESET_EQ_EPSILON     = 8'd16;
  localparam logic [3:0]  RESET_TRACK_SHIFT    = 4'd4;

  // --------------------------------------------------------------------------
  // Modem reset copies
  // --------------------------------------------------------------------------
  localparam int CORE_RESET_COPIES    = 6;
  localparam int HALF_RESET_COPIES    = 3;
  localparam int QUARTER_RESET_COPIES = 2;

  localparam int CORE_COPY_AXI           = 0;
  localparam int CORE_COPY_CONFIG        = 1;
  localparam int CORE_COPY_INGEST        = 2;
  localparam int CORE_COPY_DISCRIMINATOR = 3;
  localparam int CORE_COPY_SYNC          = 4;
  localparam int CORE_COPY_PACKER        = 5;
  localparam int HALF_COPY_HANDOFF       = 0;
  localparam int HALF_COPY_COHERENT      = 1;
  localparam int HALF_COPY_EQUALIZER     = 2;
  localparam int QUARTER_COPY_SLICER     = 0;
  localparam int QUARTER_COPY_PACKER     = 1;

endpackage
