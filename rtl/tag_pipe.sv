// Tag lookup and set write-back pipeline of one tag bank
module tag_pipe
  import pfe_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     init_busy,

  // PORT GRANT FROM THE ARBITER
  input  logic                     issue_valid,
  input  logic                     issue_write,
  input  logic [1:0]               issue_kind,
  input  logic [LINE_W-1:0]        issue_line,
  input  logic [ID_W-1:0]          issue_id,
  input  logic                     issue_op_write,
  input  logic                     issue_pred_dead,
  input  logic                     issue_pred_known,
  input  logic                     issue_from_slot,
  input  logic [RETRY_W-1:0]       issue_slot,
  input  logic [MQ_W-1:0]          issue_entry,
  input  logic                     issue_error,
  input  logic [WAY_W-1:0]         issue_way,
  input  logic                     issue_entry_prefetch,

  // STAGE STATE, C1 TO C5
  output logic [4:0]               stage_valid,
  output logic [4:0][SET_W-1:0]    stage_set,
  output logic [4:0]               stage_new_demand,
  output logic                     write_request,

  // RETRY RESULT AT C5
  output logic                     retry_fail,
  output logic                     retry_done,
  output logic                     retry_from_slot,
  output logic [RETRY_W-1:0]       retry_slot,
  output logic [LINE_W-1:0]        retry_line,
  output logic [ID_W-1:0]          retry_id,
  output logic                     retry_write,
  output logic                     retry_pred_dead,
  output logic                     retry_pred_known,
  output logic [1:0]               retry_wait,
  output logic [MQ_W-1:0]          retry_entry,

  // DEAD PREDICTION
  input  logic                     pred_push,
  input  logic                     pred_dead,
  input  logic                     pred_known,

  // MISS QUEUE
  output logic [LINE_W-1:0]        match_line,
  input  logic                     match_line_hit,
  input  logic [MQ_W-1:0]          match_line_entry,
  input  logic                     match_mergeable,
  input  logic                     match_victim_hit,
  input  logic [MQ_W-1:0]          match_victim_entry,
  output logic                     may_alloc,
  output logic                     may_alloc_prefetch,
  input  logic                     alloc_avail,
  input  logic                     alloc_spare,
  input  logic                     entry_reserved,    // a retry slot waits for a free entry
  input  logic                     alloc_prefetch_ok,
  input  logic [MQ_W-1:0]          alloc_entry,
  output logic                     alloc_valid,
  output logic [LINE_W-1:0]        alloc_line,
  output logic [WAY_W-1:0]         alloc_way,
  output logic [ID_W-1:0]          alloc_id,
  output logic                     alloc_write,
  output logic                     alloc_prefetch,
  output logic                     victim_valid,      // one cycle after the allocation
  output logic [MQ_W-1:0]          victim_entry,
  output logic [TAG_W-1:0]         victim_tag,
  output logic                     merge_valid,
  output logic [MQ_W-1:0]          merge_entry,
  output logic [ID_W-1:0]          merge_id,
  output logic                     merge_write,
  output logic                     promote_valid,
  output logic [MQ_W-1:0]          promote_entry,
  output logic                     fill_done_valid,
  output logic [MQ_W-1:0]          fill_done_entry,

  // DATA-BANK COMMAND, DECIDED AT C4
  output logic                     cmd_valid,
  output logic [2:0]               cmd_op,
  output logic [8:0]               cmd_set,
  output logic [WAY_W-1:0]         cmd_way,
  output logic [ID_W-1:0]          cmd_id,
  output logic [MQ_W-1:0]          cmd_mq,

  // ACCESS EVENT AT C5
  output logic                     acc_valid,
  output logic [LINE_W-1:0]        acc_line,
  output logic [ID_W-1:0]          acc_id,
  output logic                     acc_hit,
  output logic                     acc_first_use,

  // COUNTER AND ERROR EVENTS
  output logic                     count_hit,
  output logic                     count_miss,
  output logic                     count_useful,
  output logic                     count_prefetch_drop,
  output logic                     count_retry,
  output logic                     count_parity,
  output logic                     count_fill_error,
  output logic                     error_valid,
  output logic [LINE_W-1:0]        error_line,
  output logic                     error_kind,

  // ERROR INJECTION
  input  logic                     inject_arm,
  input  logic [WAY_W-1:0]         inject_way,
  output logic                     inject_done,

  output logic                     idle,

  // BIST
  input  logic                     bist_en,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_wdata,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic [3:0]               bist_fail
);

  // OPERATION FIELDS CARRIED DOWN THE PIPE
  typedef struct packed {
    logic [1:0]          kind;
    logic [LINE_W-1:0]   line;
    logic [ID_W-1:0]     id;
    logic                write;
    logic                pred_dead;
    logic                pred_known;
    logic                from_slot;
    logic [RETRY_W-1:0]  slot;
    logic [MQ_W-1:0]     entry;
    logic                error;
    logic [WAY_W-1:0]    way;
    logic                entry_prefetch;
  } op_t;

  typedef struct packed {
    logic                line_hit;
    logic [MQ_W-1:0]     line_entry;
    logic                mergeable;
    logic                victim_hit;
    logic [MQ_W-1:0]     victim_entry;
  } match_t;

  logic                c1_valid;
  logic                c2_valid;
  logic                c3_valid;
  logic                c4_valid;
  logic                c5_valid;
  op_t                 c1_op;
  op_t                 c2_op;
  op_t                 c3_op;
  op_t                 c4_op;
  op_t                 c5_op;
  match_t              c2_match;
  match_t              c3_match;
  logic                c4_line_hit;
  logic [MQ_W-1:0]     c4_line_entry;
  logic                c4_victim_hit;
  logic [MQ_W-1:0]     c4_victim_entry;

  logic                sram_ce;
  logic                sram_we;
  logic [SET_W-1:0]    sram_addr;
  logic [SET_DATA_W-1:0] sram_wdata;
  logic [SET_DATA_W-1:0] sram_rdata;
  logic [SET_DATA_W-1:0] c3_data;     // read data registered at the end of C2
  logic [SET_DATA_W-1:0] c4_data;
  logic [SET_DATA_W-1:0] c5_data;
  logic [SET_DATA_W-1:0] new_set;

  logic                w_fill;
  logic [MQ_W-1:0]     w_entry;

  logic [2:0]               c5_outcome;
  logic [1:0]               c5_wait;
  logic [MQ_W-1:0]          c5_wait_entry;
  logic [WAYS-1:0]          c5_target;
  logic                     c5_target_used;
  logic [WAYS-1:0]          c5_parity_error;
  logic                     c5_any_parity_error;
  logic                     c5_write_needed;
  logic [1:0]               c5_fill_state;
  logic                     c5_fill_consistent;
  logic [ENTRY_W-1:0]       c5_fresh;
  logic [2:0]               c5_age;
  logic                     c5_first_use;
  logic                     c5_victim_dirty;

  logic                c2_clk;
  logic                rd_clk;
  logic                c4_clk;
  logic                c5_clk;
  logic                wr_clk;

  // SRAM INPUTS
  // Address, enables and write data come straight from these flops.
  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= issue_valid | issue_write;
      sram_we <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      sram_addr <= line_set(c5_op.line);
    end else if (issue_valid) begin
      sram_addr <= line_set(issue_line);
    end
  end

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    sram_wdata <= new_set;
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    sram_256x128 u_sram (
      .clk         (clk),
      .ce          (sram_ce),
      .we          (sram_we),
      .addr        (sram_addr),
      .wdata       (sram_wdata[128*k +: 128]),
      .rdata       (sram_rdata[128*k +: 128]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[k])
    );
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      w_fill <= 1'b0;
    end else begin
      c1_valid <= issue_valid & ~issue_write;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      w_fill <= issue_write & (c5_outcome == OUT_FILL);
    end
  end

  // C1: PORT GRANTED, MISS-QUEUE MATCH
  always_ff @(posedge clk) begin
    if (issue_valid && !issue_write) begin
      c1_op.kind <= issue_kind;
      c1_op.line <= issue_line;
      c1_op.id <= issue_id;
      c1_op.write <= issue_op_write;
      c1_op.pred_dead <= issue_pred_dead;
      c1_op.pred_known <= issue_pred_known;
      c1_op.from_slot <= issue_from_slot;
      c1_op.slot <= issue_slot;
      c1_op.entry <= issue_entry;
      c1_op.error <= issue_error;
      c1_op.way <= issue_way;
      c1_op.entry_prefetch <= issue_entry_prefetch;
    end
  end

  assign match_line = c1_op.line;

  // C2: SRAM READ
  // The C2 and C3 registers load only behind a valid stage, so each stage's gate opens on the valid
  // of the stage before it; the registers keep their load conditions.
  clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    if (c1_valid) begin
      c2_op <= c1_op;
      c2_match.line_hit <= match_line_hit;
      c2_match.line_entry <= match_line_entry;
      c2_match.mergeable <= match_mergeable;
      c2_match.victim_hit <= match_victim_hit;
      c2_match.victim_entry <= match_victim_entry;
    end
  end

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    c3_data <= sram_rdata;
  end

  always_ff @(posedge rd_clk) begin
    if (c2_valid) begin
      c3_op <= c2_op;
      c3_match <= c2_match;
    end
  end

  // C3: PARITY, COMPARE, VICTIM CANDIDATES
  logic [WAYS-1:0]          c3_parity_ok;
  logic [WAYS-1:0][1:0]     c3_state;
  logic [WAYS-1:0]          c3_dead;
  logic [WAYS-1:0][2:0]     c3_rrpv;
  logic [WAYS-1:0]          c3_hit_live;
  logic [WAYS-1:0]          c3_hit_pending;
  logic [WAYS-1:0]          c3_dirty;
  logic [WAYS-1:0]          c3_update;
  logic [WAYS-1:0]          c3_first_use;
  logic                     c3_pred_dead;
  logic                     c3_pred_known;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_W-1:0] entry;
      logic               tag_equal;
      entry = c3_data[ENTRY_W*w +: ENTRY_W];
      tag_equal = entry_tag(entry) == line_tag(c3_op.line);
      c3_parity_ok[w] = entry_parity_ok(entry);
      c3_state[w] = entry_state(entry);
      c3_dead[w] = entry_dead(entry);
      c3_rrpv[w] = entry_rrpv(entry);
      c3_hit_live[w] = tag_equal & c3_parity_ok[w] & ((c3_state[w] == ST_CLEAN) | (c3_state[w] == ST_DIRTY));
      c3_hit_pending[w] = tag_equal & c3_parity_ok[w] & (c3_state[w] == ST_PENDING);
      c3_dirty[w] = c3_parity_ok[w] & (c3_state[w] == ST_DIRTY);
      c3_update[w] = (c3_op.write & (c3_state[w] == ST_CLEAN))
                   | ~entry_reused(entry)
                   | (c3_rrpv[w] != 3'd0)
                   | (c3_pred_known & (c3_dead[w] != c3_pred_dead));
      c3_first_use[w] = entry_prefetched(entry) & ~entry_reused(entry);
    end
  end

  // Predictions return in acceptance order, so each new demand takes the next one here. A demand
  // from a retry slot carries the one it took on its first pass. The prediction of a demand that
  // went through C0 without waiting arrives in its C3 cycle, so an empty FIFO passes it straight on.
  logic [1:0]  pred_fifo [8];
  logic [2:0]  pred_read;
  logic [2:0]  pred_write;
  logic [3:0]  pred_count;
  logic        pred_pop;
  logic        pred_ready;

  assign pred_pop = c3_valid & (c3_op.kind == OP_DEMAND) & ~c3_op.from_slot;
  assign pred_ready = (pred_count != 4'd0) | pred_push;

  always_ff @(posedge clk) begin
    if (pred_push) begin
      pred_fifo[pred_write] <= {pred_dead, pred_known};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      pred_read <= '0;
      pred_write <= '0;
      pred_count <= '0;
    end else begin
      pred_write <= pred_write + 3'(pred_push);
      pred_read <= pred_read + 3'(pred_pop & pred_ready);
      pred_count <= pred_count + 4'(pred_push) - 4'(pred_pop & pred_ready);
    end
  end

  always_comb begin
    if (pred_pop && pred_count != 4'd0) begin
      c3_pred_dead = pred_fifo[pred_read][1];
      c3_pred_known = pred_fifo[pred_read][0];
    end else if (pred_pop) begin
      c3_pred_dead = pred_push & pred_dead;
      c3_pred_known = pred_push & pred_known;
    end else begin
      c3_pred_dead = c3_op.pred_dead;
      c3_pred_known = c3_op.pred_known;
    end
  end

  logic [WAYS-1:0]          victim_onehot;
  logic [WAY_W-1:0]         victim_way;
  logic                     victim_found;
  logic                     victim_reusable;
  logic                     c4_victim_dirty;
  logic [2:0]               victim_age;

  victim_select u_victim (
    .clk             (clk),
    .parity_ok       (c3_parity_ok),
    .state           (c3_state),
    .dead            (c3_dead),
    .rrpv            (c3_rrpv),
    .dirty           (c3_dirty),
    .victim_onehot   (victim_onehot),
    .victim_way      (victim_way),
    .victim_found    (victim_found),
    .victim_reusable (victim_reusable),
    .victim_dirty    (c4_victim_dirty),
    .age             (victim_age)
  );

  logic [WAYS-1:0]          c4_hit_live;
  logic [WAYS-1:0]          c4_hit_pending;
  logic                     c4_any_live;
  logic                     c4_any_pending;
  logic                     c4_merge;           // demand meets its own line's pending prefetch
  logic                     c4_conflict;        // probe meets its line in the queue or the set
  logic [WAYS-1:0]          c4_parity_error;
  logic                     c4_any_parity_error;
  logic [WAYS-1:0]          c4_update;
  logic                     c4_first_live;
  logic                     c4_first_pending;

  // These have no load condition: everything read from them at C4 is qualified by c4_valid, and
  // C3 holds still while it is empty, so c3_valid only has to reach the stage valid, the prediction
  // pop and the C4 clock gate. As the select of some 150 flops' multiplexers it was late into the
  // tag-port interlock; as the gate's enable it has one load.
  always_ff @(posedge c4_clk) begin
    c4_op <= c3_op;
    c4_op.pred_dead <= c3_pred_dead;
    c4_op.pred_known <= c3_pred_known;
    c4_line_hit <= c3_match.line_hit;
    c4_line_entry <= c3_match.line_entry;
    c4_victim_hit <= c3_match.victim_hit;
    c4_victim_entry <= c3_match.victim_entry;
    c4_hit_live <= c3_hit_live;
    c4_hit_pending <= c3_hit_pending;
    c4_any_live <= |c3_hit_live;
    c4_any_pending <= |c3_hit_pending;
    c4_merge <= c3_match.line_hit & c3_match.mergeable & (|c3_hit_pending);
    c4_conflict <= c3_match.line_hit | c3_match.victim_hit | (|c3_hit_live) | (|c3_hit_pending);
    c4_parity_error <= ~c3_parity_ok;
    c4_any_parity_error <= ~&c3_parity_ok;
    c4_update <= c3_update;
    c4_first_live <= |(c3_hit_live & c3_first_use);
    c4_first_pending <= |(c3_hit_pending & c3_first_use);
  end

  clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (scan_en),
    .gated_clk   (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_data <= c3_data;
  end

  // C4: OUTCOME, COMMAND AND ALLOCATION
  logic [2:0]               c4_outcome;
  logic [1:0]               c4_wait;
  logic [MQ_W-1:0]          c4_wait_entry;
  logic [WAYS-1:0]          c4_way_onehot;
  logic [WAYS-1:0]          c4_target;
  logic                     c4_target_used;
  logic [WAY_W-1:0]         c4_hit_way;
  logic                     c4_write_needed;
  logic [1:0]               c4_fill_state;
  logic                     c4_fill_consistent;
  logic [ENTRY_W-1:0]       c4_fresh;
  logic [MQ_W-1:0]          c4_entry;
  logic                     c4_entry_ok;

  // While a retry slot waits for a free entry, a new demand or a probe does not take the last one, so
  // the waiting demand is not overtaken again and again.
  assign c4_entry_ok = alloc_avail & (c4_op.from_slot | ~entry_reserved | alloc_spare);

  assign may_alloc = c4_valid & (c4_op.kind != OP_FILL) & ~c4_any_live;
  assign may_alloc_prefetch = c4_valid & (c4_op.kind == OP_PREFETCH);

  always_comb begin
    c4_wait = WAIT_FREE;
    c4_wait_entry = c4_line_entry;
    case (c4_op.kind)
      OP_DEMAND: begin
        if (c4_merge) begin
          c4_outcome = OUT_MERGE;
        end else if (c4_line_hit) begin
          c4_outcome = OUT_RETRY;
          c4_wait = WAIT_FILL;
        end else if (c4_victim_hit) begin
          c4_outcome = OUT_RETRY;
          c4_wait = WAIT_WB;
          c4_wait_entry = c4_victim_entry;
        end else if (c4_any_live) begin
          c4_outcome = OUT_HIT;
        end else if (!c4_any_pending && victim_found && c4_entry_ok) begin
          c4_outcome = OUT_ALLOC;
        end else begin
          c4_outcome = OUT_RETRY;
        end
      end
      OP_PREFETCH: begin
        if (c4_conflict) begin
          c4_outcome = OUT_DROP;
        end else if (victim_reusable && c4_entry_ok && alloc_prefetch_ok) begin
          c4_outcome = OUT_ALLOC;
        end else begin
          c4_outcome = OUT_DROP;
        end
      end
      default: begin
        c4_outcome = OUT_FILL;
      end
    endcase
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      c4_way_onehot[w] = c4_op.way == WAY_W'(w);
    end
  end

  assign c4_hit_way = index16(c4_hit_live);

  assign c4_fill_consistent = |(c4_hit_pending & c4_way_onehot);

  // The way to update is chosen without waiting for the outcome, which C5 applies. A hit, merge or
  // allocation can only have this way, and other outcomes update none.
  always_comb begin
    if (c4_op.kind == OP_FILL) begin
      c4_target = c4_way_onehot;
    end else if (c4_any_live) begin
      c4_target = c4_hit_live;
    end else if (c4_any_pending) begin
      c4_target = c4_hit_pending;
    end else begin
      c4_target = victim_onehot;
    end
  end

  assign c4_target_used = (c4_outcome == OUT_HIT) | (c4_outcome == OUT_MERGE)
                        | (c4_outcome == OUT_ALLOC) | (c4_outcome == OUT_FILL);

  always_comb begin
    if (c4_op.error) begin
      c4_fill_state = ST_INVALID;
    end else if (c4_op.write) begin
      c4_fill_state = ST_DIRTY;
    end else begin
      c4_fill_state = ST_CLEAN;
    end
  end

  // A fill whose way no longer holds its pending tag rebuilds the way from the miss-queue entry.
  always_comb begin
    if (c4_op.kind == OP_FILL) begin
      c4_fresh = entry_make(line_tag(c4_op.line), c4_fill_state, c4_op.entry_prefetch, 1'b0, 1'b0, 3'd0);
    end else if (c4_op.kind == OP_PREFETCH) begin
      c4_fresh = entry_make(line_tag(c4_op.line), ST_PENDING, 1'b1, 1'b0, 1'b0, RRPV_PREFETCH);
    end else begin
      c4_fresh = entry_make(line_tag(c4_op.line), ST_PENDING, 1'b0, 1'b0,
                            c4_op.pred_known & c4_op.pred_dead, RRPV_DEMAND);
    end
  end

  always_comb begin
    case (c4_outcome)
      OUT_HIT: c4_write_needed = |(c4_hit_live & c4_update);
      OUT_MERGE: c4_write_needed = 1'b1;
      OUT_ALLOC: c4_write_needed = 1'b1;
      OUT_FILL: c4_write_needed = 1'b1;
      default: c4_write_needed = 1'b0;
    endcase
  end

  // The entry is chosen without waiting for the outcome: a fill names its own, a merge has a line
  // match, and an allocation has none.
  always_comb begin
    if (c4_op.kind == OP_FILL) begin
      c4_entry = c4_op.entry;
    end else if (c4_line_hit) begin
      c4_entry = c4_line_entry;
    end else begin
      c4_entry = alloc_entry;
    end
  end

  // MISS-QUEUE UPDATES
  assign alloc_valid = c4_valid & (c4_outcome == OUT_ALLOC);
  assign alloc_line = c4_op.line;
  assign alloc_way = victim_way;
  assign alloc_id = (c4_op.kind == OP_PREFETCH) ? '0 : c4_op.id;
  assign alloc_write = c4_op.write & (c4_op.kind == OP_DEMAND);
  assign alloc_prefetch = c4_op.kind == OP_PREFETCH;

  assign merge_valid = c4_valid & (c4_outcome == OUT_MERGE);
  assign merge_entry = c4_line_entry;
  assign merge_id = c4_op.id;
  assign merge_write = c4_op.write;

  assign promote_valid = c4_valid & (c4_outcome == OUT_RETRY) & (c4_wait == WAIT_WB);
  assign promote_entry = c4_victim_entry;

  // DATA-BANK COMMAND
  always_comb begin
    cmd_valid = 1'b0;
    cmd_op = DB_READ_HIT;
    cmd_way = c4_op.way;
    cmd_mq = c4_entry;
    case (c4_outcome)
      OUT_HIT: begin
        cmd_valid = c4_valid;
        cmd_op = c4_op.write ? DB_WRITE_HIT : DB_READ_HIT;
        cmd_way = c4_hit_way;
      end
      OUT_ALLOC: begin
        cmd_valid = c4_valid & c4_victim_dirty;
        cmd_op = DB_VICTIM_READ;
        cmd_way = victim_way;
      end
      OUT_FILL: begin
        cmd_valid = c4_valid;
        if (c4_op.error) begin
          cmd_op = DB_FILL_ERROR;
        end else if (c4_op.entry_prefetch) begin
          cmd_op = DB_FILL_PREFETCH;
        end else if (c4_op.write) begin
          cmd_op = DB_FILL_WRITE;
        end else begin
          cmd_op = DB_FILL_READ;
        end
      end
      default: begin
        cmd_valid = 1'b0;
      end
    endcase
  end

  assign cmd_set = {BANK, line_set(c4_op.line)};
  assign cmd_id = (c4_op.kind == OP_PREFETCH) ? '0 : c4_op.id;

  // C5: NEW SET CONTENTS

  always_ff @(posedge c5_clk) begin
    if (c4_valid) begin
      c5_op <= c4_op;
      c5_op.entry <= c4_entry;
      c5_outcome <= c4_outcome;
      c5_wait <= c4_wait;
      c5_wait_entry <= c4_wait_entry;
      c5_target <= c4_target;
      c5_target_used <= c4_target_used;
      c5_parity_error <= c4_parity_error;
      c5_any_parity_error <= c4_any_parity_error;
      c5_write_needed <= c4_write_needed | c4_any_parity_error;
      c5_fill_state <= c4_fill_state;
      c5_fill_consistent <= c4_fill_consistent;
      c5_fresh <= c4_fresh;
      c5_age <= (c4_outcome == OUT_ALLOC) ? victim_age : 3'd0;
      c5_first_use <= c4_any_live ? c4_first_live : c4_first_pending;
      c5_victim_dirty <= c4_victim_dirty;
    end
  end

  clock_gate u_c5_gate (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (scan_en),
    .gated_clk   (c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    c5_data <= c4_data;
  end

  // The fill way and entry kind are used up by C4.
  logic unused_c5_fields;
  assign unused_c5_fields = ^{c5_op.way, c5_op.entry_prefetch};

  assign write_request = c5_valid & c5_write_needed;
  assign inject_done = write_request & inject_arm;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_W-1:0] old_entry;
      logic [ENTRY_W-1:0] entry;
      logic               live;
      old_entry = c5_data[ENTRY_W*w +: ENTRY_W];
      entry = old_entry;
      live = (entry_state(old_entry) == ST_CLEAN) | (entry_state(old_entry) == ST_DIRTY);
      if (c5_target[w] && c5_target_used) begin
        case (c5_outcome)
          OUT_ALLOC: begin
            entry = c5_fresh;
          end
          OUT_FILL: begin
            if (c5_op.error) begin
              entry = '0;
            end else if (c5_fill_consistent) begin
              entry[23:22] = c5_fill_state;
            end else begin
              entry = c5_fresh;
            end
          end
          default: begin
            if (c5_op.write && entry_state(old_entry) == ST_CLEAN) begin
              entry[23:22] = ST_DIRTY;
            end
            entry[25] = 1'b1;
            entry[29:27] = 3'd0;
            if (c5_op.pred_known) begin
              entry[26] = c5_op.pred_dead;
            end
          end
        endcase
      end else if (c5_parity_error[w]) begin
        entry = '0;
      end else if (live) begin
        entry[29:27] = entry_rrpv(old_entry) + c5_age;
      end
      entry = entry_seal(entry);
      // The injected error flips the low-half parity of the chosen way in this write only.
      if (inject_arm && inject_way == WAY_W'(w)) begin
        entry[15] = ~entry[15];
      end
      new_set[ENTRY_W*w +: ENTRY_W] = entry;
    end
  end

  // DIRTY VICTIM
  // The victim's tag reaches the miss queue one edge after the allocation. The next lookup of this set
  // reaches C1 later still, and the write-back waits for its VICTIM_READ anyway.
  always_comb begin
    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (c5_target[w]) begin
        victim_tag = victim_tag | entry_tag(c5_data[ENTRY_W*w +: ENTRY_W]);
      end
    end
  end

  assign victim_valid = c5_valid & (c5_outcome == OUT_ALLOC) & c5_victim_dirty;
  assign victim_entry = c5_op.entry;

  // W: SET WRITE
  always_ff @(posedge clk) begin
    if (issue_write) begin
      w_entry <= c5_op.entry;
    end
  end

  assign fill_done_valid = w_fill;
  assign fill_done_entry = w_entry;

  // RETRY RESULT
  assign retry_fail = c5_valid & (c5_outcome == OUT_RETRY);
  assign retry_done = c5_valid & (c5_op.kind == OP_DEMAND) & c5_op.from_slot & (c5_outcome != OUT_RETRY);
  assign retry_from_slot = c5_op.from_slot;
  assign retry_slot = c5_op.slot;
  assign retry_line = c5_op.line;
  assign retry_id = c5_op.id;
  assign retry_write = c5_op.write;
  assign retry_pred_dead = c5_op.pred_dead;
  assign retry_pred_known = c5_op.pred_known;
  assign retry_wait = c5_wait;
  assign retry_entry = c5_wait_entry;

  // ACCESS EVENT AND COUNTERS
  logic c5_demand;
  logic c5_found;

  assign c5_demand = c5_valid & (c5_op.kind == OP_DEMAND);
  assign c5_found = (c5_outcome == OUT_HIT) | (c5_outcome == OUT_MERGE);

  assign acc_valid = c5_demand & (c5_found | (c5_outcome == OUT_ALLOC));
  assign acc_line = c5_op.line;
  assign acc_id = c5_op.id;
  assign acc_hit = c5_found;
  assign acc_first_use = c5_found & c5_first_use;

  // A merged demand is answered by the fill command, so it counts as a miss like any other demand
  // served from memory; training still sees the line as found.
  assign count_hit = c5_demand & (c5_outcome == OUT_HIT);
  assign count_miss = c5_demand & ((c5_outcome == OUT_ALLOC) | (c5_outcome == OUT_MERGE));
  assign count_useful = c5_demand & c5_found & c5_first_use;
  assign count_prefetch_drop = c5_valid & (c5_outcome == OUT_DROP);
  assign count_retry = retry_fail;
  assign count_parity = c5_valid & c5_any_parity_error;
  assign count_fill_error = c5_valid & (c5_outcome == OUT_FILL) & c5_op.error;
  assign error_valid = count_parity | count_fill_error;
  assign error_line = c5_op.line;
  assign error_kind = count_fill_error;

  // STAGE STATE
  assign stage_valid = {c5_valid, c4_valid, c3_valid, c2_valid, c1_valid};
  assign stage_set[0] = line_set(c1_op.line);
  assign stage_set[1] = line_set(c2_op.line);
  assign stage_set[2] = line_set(c3_op.line);
  assign stage_set[3] = line_set(c4_op.line);
  assign stage_set[4] = line_set(c5_op.line);
  assign stage_new_demand[0] = c1_valid & (c1_op.kind == OP_DEMAND) & ~c1_op.from_slot;
  assign stage_new_demand[1] = c2_valid & (c2_op.kind == OP_DEMAND) & ~c2_op.from_slot;
  assign stage_new_demand[2] = c3_valid & (c3_op.kind == OP_DEMAND) & ~c3_op.from_slot;
  assign stage_new_demand[3] = c4_valid & (c4_op.kind == OP_DEMAND) & ~c4_op.from_slot;
  assign stage_new_demand[4] = c5_valid & (c5_op.kind == OP_DEMAND) & ~c5_op.from_slot;

  assign idle = ~|stage_valid & ~sram_we & (pred_count == 4'd0);

endmodule
