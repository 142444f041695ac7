package masan_pkg;

  // block size
  localparam int CORES = 8;
  localparam int STASH_PORTS = 2;
  localparam int REQUESTERS = CORES + STASH_PORTS;
  localparam int SLICES = 6;
  localparam int BANKS = 2;
  localparam int WAYS = 8;
  localparam int SETS = 64;
  localparam int BEATS = 4;

  // field widths
  localparam int ADDR_W = 37;
  localparam int LINE_W = 31;
  localparam int TAG_W = 24;
  localparam int SET_W = 6;
  localparam int WAY_W = 3;
  localparam int BEAT_W = 2;
  localparam int RANK_W = 3;
  localparam int DATA_W = 128;
  localparam int REQ_ID_W = 4;
  localparam int CORE_W = 3;
  localparam int SLICE_W = 3;
  localparam int BANK_ADDR_W = TAG_W + SET_W;

  // tag macro word: tag, valid, dirty, owner
  localparam int TAG_WORD_W = 28;
  localparam int TAG_VALID_BIT = 24;
  localparam int TAG_DIRTY_BIT = 25;
  localparam int TAG_OWNER_LSB = 26;

  // line owner codes
  localparam logic [1:0] OWNER_CORE = 2'd0;
  localparam logic [1:0] OWNER_STASH0 = 2'd1;
  localparam logic [1:0] OWNER_STASH1 = 2'd2;

  // recency macro word: eight ranks, eight stash-unread bits, parity
  localparam int RECENCY_W = 64;
  localparam int RECENCY_RANKS_LSB = 0;
  localparam int RECENCY_UNREAD_LSB = 24;
  localparam int RECENCY_PARITY_BIT = 32;

  // stash insertion ranks
  localparam logic [RANK_W-1:0] RANK_MRU = 3'd0;
  localparam logic [RANK_W-1:0] RANK_ALT = 3'd5;

  // leader sets of each bank
  localparam logic [SET_W-1:0] LEADER_MRU_A = 6'd0;
  localparam logic [SET_W-1:0] LEADER_MRU_B = 6'd32;
  localparam logic [SET_W-1:0] LEADER_ALT_A = 6'd16;
  localparam logic [SET_W-1:0] LEADER_ALT_B = 6'd48;

  // miss handling
  localparam int MSHRS = 4;
  localparam int MSHR_W = 2;
  localparam int EVICT_ENTRIES = 2;
  localparam int FABRIC_ID_W = SLICE_W + 1 + MSHR_W;
  localparam int FABRIC_KIND_W = 3;

  // queue depths
  localparam int CORE_QUEUE_DEPTH = 4;
  localparam int STASH_QUEUE_DEPTH = 8;
  localparam int FILL_QUEUE_DEPTH = 4;
  localparam int RESPONSE_QUEUE_DEPTH = 6;

  // stash port credits, in lines
  localparam int STASH_CREDITS = 6;

  // fills for reads issued before a reset are dropped for this many cycles after it
  localparam int FABRIC_MAX_READ_CYCLES = 200;
  localparam int DRAIN_CYCLES = 256;

  // set-dueling selector
  localparam int PSEL_W = 10;
  localparam logic [PSEL_W-1:0] PSEL_RESET = 10'd512;

  // ring
  localparam int RING_DATA_W = 32;
  localparam int RING_ADDR_W = 8;
  localparam int RING_REG_W = 16;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // sum of two residues modulo 3, for the slice hash
  function automatic logic [1:0] add_mod_3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

endpackage
