// Sizes, codes and field functions common to the prefetch engine
package pfe_pkg;

  // SIZES
  localparam int LINE_W = 30;              // line address, byte address [35:6]
  localparam int TAG_W = 21;
  localparam int SET_W = 8;                // set in bank
  localparam int WAYS = 16;
  localparam int WAY_W = 4;
  localparam int ENTRY_W = 32;             // one tag way
  localparam int SET_DATA_W = WAYS * ENTRY_W;
  localparam int ID_W = 8;
  localparam int MQ_ENTRIES = 16;
  localparam int MQ_W = 4;
  localparam int MQ_PREFETCH_MAX = 12;
  localparam int RETRY_SLOTS = 4;          // per tag bank
  localparam int RETRY_W = 2;
  localparam int DRAM_BANKS = 16;
  localparam int SIG_W = 13;

  // WAY STATES
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_CLEAN = 2'd2;
  localparam logic [1:0] ST_DIRTY = 2'd3;

  // INSERTION VALUES
  localparam logic [2:0] RRPV_DEMAND = 3'd6;
  localparam logic [2:0] RRPV_PREFETCH = 3'd7;

  // DATA-BANK COMMANDS
  localparam logic [2:0] DB_READ_HIT = 3'd0;
  localparam logic [2:0] DB_WRITE_HIT = 3'd1;
  localparam logic [2:0] DB_FILL_READ = 3'd2;
  localparam logic [2:0] DB_FILL_WRITE = 3'd3;
  localparam logic [2:0] DB_FILL_PREFETCH = 3'd4;
  localparam logic [2:0] DB_VICTIM_READ = 3'd5;
  localparam logic [2:0] DB_DISCARD = 3'd6;
  localparam logic [2:0] DB_FILL_ERROR = 3'd7;

  // TAG-PORT OPERATIONS
  localparam logic [1:0] OP_DEMAND = 2'd0;
  localparam logic [1:0] OP_PREFETCH = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;

  // LOOKUP OUTCOMES
  localparam logic [2:0] OUT_HIT = 3'd1;
  localparam logic [2:0] OUT_MERGE = 3'd2;
  localparam logic [2:0] OUT_ALLOC = 3'd3;
  localparam logic [2:0] OUT_RETRY = 3'd4;
  localparam logic [2:0] OUT_DROP = 3'd5;
  localparam logic [2:0] OUT_FILL = 3'd6;

  // RETRY WAIT CONDITIONS
  localparam logic [1:0] WAIT_FREE = 2'd0;   // any miss-queue entry free
  localparam logic [1:0] WAIT_FILL = 2'd1;   // fill of the entry written
  localparam logic [1:0] WAIT_WB = 2'd2;     // write-back of the entry accepted

  // Each function below reads only part of its argument.
  // verilator lint_off UNUSEDSIGNAL

  // ADDRESS FIELDS OF A LINE ADDRESS
  function automatic logic line_bank(input logic [LINE_W-1:0] line);
    return line[0];
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    return line[8:1];
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return line[29:9];
  endfunction

  function automatic logic [3:0] line_dram_bank(input logic [LINE_W-1:0] line);
    return line[8:5];
  endfunction

  // WAY ENTRY FIELDS
  function automatic logic [TAG_W-1:0] entry_tag(input logic [ENTRY_W-1:0] entry);
    return {entry[21:16], entry[14:0]};
  endfunction

  function automatic logic [1:0] entry_state(input logic [ENTRY_W-1:0] entry);
    return entry[23:22];
  endfunction

  function automatic logic entry_prefetched(input logic [ENTRY_W-1:0] entry);
    return entry[24];
  endfunction

  function automatic logic entry_reused(input logic [ENTRY_W-1:0] entry);
    return entry[25];
  endfunction

  function automatic logic entry_dead(input logic [ENTRY_W-1:0] entry);
    return entry[26];
  endfunction

  function automatic logic [2:0] entry_rrpv(input logic [ENTRY_W-1:0] entry);
    return entry[29:27];
  endfunction

  function automatic logic entry_parity_ok(input logic [ENTRY_W-1:0] entry);
    return ~(^entry[15:0]) & ~(^entry[31:16]);
  endfunction

  // verilator lint_on UNUSEDSIGNAL

  // SIXTEEN-WAY CHOICES
  // The prefix OR doubles its reach at each step, so the choice is four gate levels deep.
  function automatic logic [15:0] lowest_onehot16(input logic [15:0] mask);
    logic [15:0] seen;
    seen = mask;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    return mask & ~(seen << 1);
  endfunction

  function automatic logic [15:0] highest_onehot16(input logic [15:0] mask);
    logic [15:0] seen;
    seen = mask;
    seen = seen | (seen >> 1);
    seen = seen | (seen >> 2);
    seen = seen | (seen >> 4);
    seen = seen | (seen >> 8);
    return mask & ~(seen >> 1);
  endfunction

  function automatic logic [3:0] index16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  // Both parity bits are recomputed, so an all-zero word stays a legal invalid way.
  function automatic logic [ENTRY_W-1:0] entry_seal(input logic [ENTRY_W-1:0] entry);
    logic [ENTRY_W-1:0] sealed;
    sealed = entry;
    sealed[30] = 1'b0;
    sealed[15] = ^entry[14:0];
    sealed[31] = ^{1'b0, entry[29:16]};
    return sealed;
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_make(
    input logic [TAG_W-1:0] tag,
    input logic [1:0]       state,
    input logic             prefetched,
    input logic             reused,
    input logic             dead,
    input logic [2:0]       rrpv
  );
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    entry[14:0] = tag[14:0];
    entry[21:16] = tag[20:15];
    entry[23:22] = state;
    entry[24] = prefetched;
    entry[25] = reused;
    entry[26] = dead;
    entry[29:27] = rrpv;
    return entry_seal(entry);
  endfunction

endpackage
