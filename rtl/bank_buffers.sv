// Prefetches waiting to issue, grouped by DRAM bank, with the cap of outstanding fills per bank
module bank_buffers
  import pfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          traffic_hold,
  input  logic [2:0]                    cfg_bank_cap,

  // MISS-QUEUE STATE
  input  logic [MQ_ENTRIES-1:0]         prefetch_waiting,
  input  logic [MQ_ENTRIES-1:0][3:0]    entry_dram_bank,

  // ISSUE AND FILL EVENTS
  input  logic                          issue_valid,      // a prefetch was loaded for issue
  input  logic [3:0]                    issue_bank,
  input  logic [MQ_W-1:0]               issue_entry,
  input  logic                          fill_valid,       // a fill of a counted prefetch arrived
  input  logic [3:0]                    fill_bank,

  // CHOSEN PREFETCH
  output logic                          pick_valid,
  output logic [MQ_W-1:0]               pick_entry
);

  logic [DRAM_BANKS-1:0][2:0]   outstanding;
  logic [DRAM_BANKS-1:0]        waiting;
  logic [DRAM_BANKS-1:0]        eligible_q;         // rotated, bit k is bank next_bank + k
  logic                         eligible_valid;
  logic [3:0]                   next_bank;          // round-robin start
  logic [3:0]                   chosen_step;
  logic                         chosen_found;
  logic [3:0]                   bank_q;
  logic                         bank_valid;
  logic [MQ_ENTRIES-1:0]        bank_entries;
  logic [MQ_W-1:0]              entry_pick;
  logic [MQ_W-1:0]              next_entry;          // round-robin start within a bank

  // OUTSTANDING FILLS PER BANK
  // The counts change only on an issue, a fill or the reset, behind a gate that opens on those.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (issue_valid | fill_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int k = 0; k < DRAM_BANKS; k++) begin
        logic up;
        logic down;
        up = issue_valid & (issue_bank == 4'(k));
        down = fill_valid & (fill_bank == 4'(k)) & (outstanding[k] != 3'd0);
        if (up && !down) begin
          outstanding[k] <= outstanding[k] + 3'd1;
        end else if (down && !up) begin
          outstanding[k] <= outstanding[k] - 3'd1;
        end
      end
    end
  end

  // STAGE 1: BANKS WITH WORK AND ROOM
  always_comb begin
    waiting = '0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      if (prefetch_waiting[e]) begin
        waiting[entry_dram_bank[e]] = 1'b1;
      end
    end
  end

  // The rotation is done here so stage 2 is a plain priority choice. next_bank only moves at an issue,
  // which also restarts the choice.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DRAM_BANKS; k++) begin
      logic [3:0] bank;
      bank = next_bank + 4'(k);
      eligible_q[k] <= waiting[bank] & (outstanding[bank] < cfg_bank_cap);
    end
  end

  // STAGE 2: ROUND ROBIN OVER BANKS
  assign chosen_step = index16(lowest_onehot16(eligible_q));
  assign chosen_found = eligible_q != '0;

  always_ff @(posedge clk) begin
    bank_q <= next_bank + chosen_step;
  end

  // STAGE 3: NEXT WAITING ENTRY OF THE CHOSEN BANK
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      bank_entries[e] = prefetch_waiting[e] & (entry_dram_bank[e] == bank_q);
    end
  end

  // First waiting entry at or after next_entry, else the first one.
  always_comb begin
    logic [MQ_ENTRIES-1:0] upper;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      upper[e] = bank_entries[e] & (MQ_W'(e) >= next_entry);
    end
    if (upper != '0) begin
      entry_pick = index16(lowest_onehot16(upper));
    end else begin
      entry_pick = index16(lowest_onehot16(bank_entries));
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= entry_pick;
  end

  // STAGE VALIDS
  // An issue changes a bank's count, so the choice in flight is dropped and made again. No prefetch
  // is chosen while traffic is held, so an MBIST drain never waits for one and none is issued while
  // the test owns the macros, even if BANK_CAP is raised then. A pick made in the first held cycle
  // can still be loaded in the next, which the drain's wait of four cycles covers.
  always_ff @(posedge clk) begin
    if (!rst_n || issue_valid || traffic_hold) begin
      eligible_valid <= 1'b0;
      bank_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      eligible_valid <= 1'b1;
      bank_valid <= eligible_valid & chosen_found;
      pick_valid <= bank_valid & (bank_entries != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= '0;
      next_entry <= '0;
    end else if (issue_valid) begin
      next_bank <= issue_bank + 4'd1;
      next_entry <= issue_entry + MQ_W'(1);
    end
  end

endmodule
