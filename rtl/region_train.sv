// Active training regions in flops, with their footprints and prefetch counters
module region_train #(
  parameter int TRAIN_REGIONS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_busy,
  input  logic [1:0]       acc_valid,
  input  logic [1:0][29:0] acc_line,
  input  logic [1:0][7:0]  acc_id,
  input  logic [1:0]       acc_hit,
  input  logic [1:0]       acc_first_use,
  input  logic             issue_valid,      // prefetch accepted by the core
  input  logic [24:0]      issue_region,
  input  logic [3:0]       issue_requester,
  output logic             trig_valid,
  output logic [29:0]      trig_line,
  output logic [3:0]       trig_requester,
  output logic [31:0]      trig_footprint,
  output logic [3:0]       trig_issued,
  output logic [3:0]       trig_useful,
  output logic [3:0]       trig_requester_issued,
  output logic [3:0]       trig_requester_useful,
  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [24:0]      wb_region,
  output logic [31:0]      wb_footprint,
  output logic [3:0]       wb_issued,
  output logic [3:0]       wb_useful,
  output logic [1:0]       count_train_drops
);

  typedef struct packed {
    logic        first_use;
    logic        hit;
    logic [3:0]  requester;
    logic [29:0] line;
  } event_t;

  typedef struct packed {
    logic [24:0] region;
    logic [31:0] footprint;
    logic [3:0]  issued;
    logic [3:0]  useful;
  } writeback_t;

  // Both counters move together so that issued minus useful survives saturation.
  function automatic logic [7:0] bump_counters(
    input logic [3:0] issued,
    input logic [3:0] useful,
    input logic       add_issued,
    input logic       add_useful
  );
    logic [3:0] issued_down;
    logic [3:0] useful_down;
    issued_down = (issued == 4'd0) ? 4'd0 : issued - 4'd1;
    useful_down = (useful == 4'd0) ? 4'd0 : useful - 4'd1;
    if (add_issued & add_useful) begin
      if ((issued == 4'd15) | (useful == 4'd15)) begin
        return {issued, useful};
      end
      return {issued + 4'd1, useful + 4'd1};
    end else if (add_issued) begin
      if (issued == 4'd15) begin
        return {issued, useful_down};
      end
      return {issued + 4'd1, useful};
    end else if (add_useful) begin
      if (useful == 4'd15) begin
        return {issued_down, useful};
      end
      return {issued, useful + 4'd1};
    end
    return {issued, useful};
  endfunction

  // Lowest set bit, with a prefix OR to keep the depth logarithmic.
  function automatic logic [TRAIN_REGIONS-1:0] lowest_bit(input logic [TRAIN_REGIONS-1:0] bits);
    logic [TRAIN_REGIONS-1:0] prefix;
    prefix = bits;
    for (int s = 1; s < TRAIN_REGIONS; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    return bits & ~(prefix << 1);
  endfunction

  logic             clear;

  logic [3:0][35:0] queue_entry_q;
  logic [3:0]       queue_load;      // the queue entry loads at this edge
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;
  logic [2:0]       queue_free;
  logic             take0;
  logic             take1;
  logic [1:0]       drops;
  event_t           event0;
  event_t           event1;
  event_t           head;
  logic             pop;

  logic             stage_valid_q;
  event_t           stage_event_q;
  logic [TRAIN_REGIONS-1:0] stage_match_q;
  logic [TRAIN_REGIONS-1:0] stage_match_next;
  logic [TRAIN_REGIONS-1:0] cam_match;
  logic             stage_hit;
  logic             stage_advance;
  logic             stall;
  logic             do_event;
  logic             allocate;
  logic             hit_update;
  logic             same_region;
  logic [24:0]      stage_region;
  logic [31:0]      offset_onehot;

  logic [TRAIN_REGIONS-1:0] region_valid_q;
  logic [TRAIN_REGIONS-1:0] region_used_q;
  logic [TRAIN_REGIONS-1:0][24:0] region_tag_q;
  logic [TRAIN_REGIONS-1:0][31:0] region_footprint_q;
  logic [TRAIN_REGIONS-1:0][3:0]  region_issued_q;
  logic [TRAIN_REGIONS-1:0][3:0]  region_useful_q;
  logic [TRAIN_REGIONS-1:0] victim_onehot;
  logic [TRAIN_REGIONS-1:0] alloc_mask;
  logic [TRAIN_REGIONS-1:0] touch;
  logic [TRAIN_REGIONS-1:0] used_or;
  logic [TRAIN_REGIONS-1:0] issue_match;
  logic [TRAIN_REGIONS-1:0] invalid_slots;
  logic [TRAIN_REGIONS-1:0] unused_slots;

  logic             issue_valid_q;
  logic [24:0]      issue_region_q;
  logic [3:0]       issue_requester_q;

  logic [15:0][3:0] requester_issued_q;
  logic [15:0][3:0] requester_useful_q;

  logic [TRAIN_REGIONS-1:0] target;
  writeback_t       target_entry;
  logic [1:0][64:0] wb_entry_q;
  logic [1:0]       wb_load;         // the write-back entry loads at this edge
  writeback_t       wb_head_entry;
  logic             wb_head_q;
  logic             wb_tail_q;
  logic [1:0]       wb_count_q;
  logic             wb_push;
  logic             wb_pop;
  logic             trigger_load;
  logic             trigger_clk;

  assign clear = ~rst_n | init_busy;

  // EVENT QUEUE
  assign event0.first_use = acc_first_use[0];
  assign event0.hit = acc_hit[0];
  assign event0.requester = acc_id[0][7:4] ^ acc_id[0][3:0];
  assign event0.line = acc_line[0];
  assign event1.first_use = acc_first_use[1];
  assign event1.hit = acc_hit[1];
  assign event1.requester = acc_id[1][7:4] ^ acc_id[1][3:0];
  assign event1.line = acc_line[1];

  // Room is judged at the start of the cycle, so a dequeue in the same cycle does not count.
  assign queue_free = 3'd4 - queue_count_q;
  assign take0 = acc_valid[0] & (queue_free != 3'd0);
  assign take1 = acc_valid[1] & (queue_free > {2'b00, take0});
  assign drops = {1'b0, acc_valid[0] & ~take0} + {1'b0, acc_valid[1] & ~take1};

  assign head = event_t'(queue_entry_q[queue_head_q]);
  assign pop = stage_advance & (queue_count_q != 3'd0);

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [35:0] entry_q;
    logic        entry_clk;

    assign queue_load[e] = (take0 & (queue_tail_q == 2'(e)))
                         | (take1 & ((queue_tail_q + {1'b0, take0}) == 2'(e)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take0 && queue_tail_q == 2'(e)) begin
        entry_q <= event0;
      end
      if (take1 && (queue_tail_q + {1'b0, take0}) == 2'(e)) begin
        entry_q <= event1;
      end
    end

    assign queue_entry_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_head_q <= queue_head_q + {1'b0, pop};
      queue_tail_q <= queue_tail_q + {1'b0, take0} + {1'b0, take1};
      queue_count_q <= queue_count_q + {2'b0, take0} + {2'b0, take1} - {2'b0, pop};
    end
  end

  // REGION MATCH
  always_comb begin
    for (int k = 0; k < TRAIN_REGIONS; k++) begin
      cam_match[k] = region_valid_q[k] & (region_tag_q[k] == head.line[29:5]);
    end
  end

  // VICTIM CHOICE
  assign invalid_slots = ~region_valid_q;
  assign unused_slots = ~region_used_q;

  always_comb begin
    if (|invalid_slots) begin
      victim_onehot = lowest_bit(invalid_slots);
    end else if (|unused_slots) begin
      victim_onehot = lowest_bit(unused_slots);
    end else begin
      victim_onehot = {{(TRAIN_REGIONS - 1){1'b0}}, 1'b1};
    end
  end

  // UPDATE STAGE
  assign stage_region = stage_event_q.line[29:5];
  assign offset_onehot = 32'd1 << stage_event_q.line[4:0];
  assign stage_hit = |stage_match_q;
  assign stall = stage_valid_q & ~stage_hit & (wb_count_q == 2'd2);
  assign do_event = stage_valid_q & ~stall;
  assign allocate = do_event & ~stage_hit;
  assign hit_update = do_event & stage_hit;
  assign stage_advance = ~stall;

  // A region allocated in this cycle is not yet in the tags that the queue head was compared with.
  assign alloc_mask = allocate ? victim_onehot : '0;
  assign same_region = stage_region == head.line[29:5];
  assign stage_match_next = (cam_match & ~alloc_mask) | (same_region ? alloc_mask : '0);

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid_q <= 1'b0;
    end else if (stage_advance) begin
      stage_valid_q <= queue_count_q != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_event_q <= head;
      stage_match_q <= stage_match_next;
    end
  end

  // ISSUED PREFETCHES
  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_region_q <= issue_region;
    issue_requester_q <= issue_requester;
  end

  always_comb begin
    for (int k = 0; k < TRAIN_REGIONS; k++) begin
      issue_match[k] = issue_valid_q & region_valid_q[k] & (region_tag_q[k] == issue_region_q);
    end
  end

  // ACTIVE REGIONS
  assign touch = do_event ? target : '0;
  assign used_or = region_used_q | touch;

  always_ff @(posedge clk) begin
    if (clear) begin
      region_valid_q <= '0;
      region_used_q <= '0;
    end else begin
      region_valid_q <= region_valid_q | alloc_mask;
      if (&used_or) begin
        region_used_q <= touch;
      end else begin
        region_used_q <= used_or;
      end
    end
  end

  for (genvar k = 0; k < TRAIN_REGIONS; k++) begin : g_region
    logic [24:0] tag_q;
    logic [31:0] footprint_q;
    logic [3:0]  issued_q;
    logic [3:0]  useful_q;
    logic        alloc_k;
    logic        hit_k;
    logic        add_issued;
    logic        add_useful;
    logic [7:0]  counters;
    logic        tag_clk;
    logic        footprint_clk;
    logic        counter_clk;
    logic [7:0]  bumped;

    assign alloc_k = alloc_mask[k];
    assign hit_k = hit_update & stage_match_q[k];
    assign add_issued = issue_match[k];
    assign add_useful = hit_k & stage_event_q.first_use;
    assign bumped = bump_counters(issued_q, useful_q, add_issued, add_useful);
    assign counters = alloc_k ? {7'd0, stage_event_q.first_use} : bumped;

    // The tag, footprint and counters load on different events, so each has its own gate.
    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (alloc_k),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    clock_gate u_footprint_gate (
      .clk         (clk),
      .enable      (alloc_k | hit_k),
      .test_enable (scan_en),
      .gated_clk   (footprint_clk)
    );

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (alloc_k | add_issued | add_useful),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= stage_region;
    end

    always_ff @(posedge footprint_clk) begin
      footprint_q <= (alloc_k ? 32'd0 : footprint_q) | offset_onehot;
    end

    always_ff @(posedge counter_clk) begin
      issued_q <= counters[7:4];
      useful_q <= counters[3:0];
    end

    assign region_tag_q[k] = tag_q;
    assign region_footprint_q[k] = footprint_q;
    assign region_issued_q[k] = issued_q;
    assign region_useful_q[k] = useful_q;
  end

  // REQUESTER CONFIDENCE
  for (genvar r = 0; r < 16; r++) begin : g_requester
    logic       add_issued;
    logic       add_useful;
    logic [7:0] counters;

    assign add_issued = issue_valid_q & (issue_requester_q == r);
    assign add_useful = do_event & stage_event_q.first_use & (stage_event_q.requester == r);
    assign counters = bump_counters(requester_issued_q[r], requester_useful_q[r], add_issued, add_useful);

    // A requester's counters change only on its own issue or first use, or on the clear, behind a gate
    // whose enable leaves out the stall.
    logic counter_clk;

    clock_gate u_requester_gate (
      .clk         (clk),
      .enable      (clear | (issue_valid_q & (issue_requester_q == r))
                    | (stage_valid_q & stage_event_q.first_use & (stage_event_q.requester == r))),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear) begin
        requester_issued_q[r] <= 4'd0;
        requester_useful_q[r] <= 4'd0;
      end else begin
        requester_issued_q[r] <= counters[7:4];
        requester_useful_q[r] <= counters[3:0];
      end
    end
  end

  // WRITE-BACK BUFFER
  // One read mux serves a hit, which reads its own region, and an allocation, which reads the victim.
  assign target = stage_hit ? stage_match_q : victim_onehot;

  always_comb begin
    target_entry = '0;
    for (int k = 0; k < TRAIN_REGIONS; k++) begin
      if (target[k]) begin
        target_entry.region = target_entry.region | region_tag_q[k];
        target_entry.footprint = target_entry.footprint | region_footprint_q[k];
        target_entry.issued = target_entry.issued | region_issued_q[k];
        target_entry.useful = target_entry.useful | region_useful_q[k];
      end
    end
  end

  assign wb_push = allocate & |(victim_onehot & region_valid_q);
  assign wb_pop = wb_valid & wb_ready;

  for (genvar e = 0; e < 2; e++) begin : g_writeback
    logic [64:0] entry_q;
    logic        entry_clk;

    assign wb_load[e] = wb_push & (wb_tail_q == 1'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (wb_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (wb_push && wb_tail_q == 1'(e)) begin
        entry_q <= target_entry;
      end
    end

    assign wb_entry_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wb_head_q <= 1'b0;
      wb_tail_q <= 1'b0;
      wb_count_q <= 2'd0;
    end else begin
      wb_head_q <= wb_head_q ^ wb_pop;
      wb_tail_q <= wb_tail_q ^ wb_push;
      wb_count_q <= wb_count_q + {1'b0, wb_push} - {1'b0, wb_pop};
    end
  end

  assign wb_valid = wb_count_q != 2'd0;
  assign wb_head_entry = writeback_t'(wb_entry_q[wb_head_q]);
  assign wb_region = wb_head_entry.region;
  assign wb_footprint = wb_head_entry.footprint;
  assign wb_issued = wb_head_entry.issued;
  assign wb_useful = wb_head_entry.useful;

  // TRIGGER REQUEST
  always_ff @(posedge clk) begin
    if (clear) begin
      trig_valid <= 1'b0;
      count_train_drops <= 2'd0;
    end else begin
      trig_valid <= do_event & ~stage_event_q.hit;
      count_train_drops <= drops;
    end
  end

  assign trigger_load = do_event & ~stage_event_q.hit;

  clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    if (do_event & ~stage_event_q.hit) begin
      trig_line <= stage_event_q.line;
      trig_requester <= stage_event_q.requester;
      trig_footprint <= (stage_hit ? target_entry.footprint : 32'd0) | offset_onehot;
      trig_issued <= stage_hit ? target_entry.issued : 4'd0;
      trig_useful <= stage_hit ? target_entry.useful : 4'd0;
      trig_requester_issued <= requester_issued_q[stage_event_q.requester];
      trig_requester_useful <= requester_useful_q[stage_event_q.requester];
    end
  end

endmodule
