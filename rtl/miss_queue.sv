// Miss queue for the demand misses, prefetches and write-backs of both tag banks
module miss_queue
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     init_busy,

  // LINE MATCH, ONE PORT PER TAG BANK (C1)
  input  logic [1:0][LINE_W-1:0]   match_line,
  output logic [1:0]               match_line_hit,
  output logic [1:0][MQ_W-1:0]     match_line_entry,
  output logic [1:0]               match_mergeable,
  output logic [1:0]               match_victim_hit,
  output logic [1:0][MQ_W-1:0]     match_victim_entry,

  // ALLOCATION OFFER AND ALLOCATION (C4)
  input  logic                     bank0_may_alloc,
  input  logic                     bank0_may_alloc_prefetch,
  output logic [1:0]               alloc_avail,
  output logic                     alloc_spare,       // two or more entries offered
  output logic [1:0]               alloc_prefetch_ok,
  output logic [1:0][MQ_W-1:0]     alloc_entry,
  input  logic [1:0]               alloc_valid,
  input  logic [1:0][LINE_W-1:0]   alloc_line,
  input  logic [1:0][WAY_W-1:0]    alloc_way,
  input  logic [1:0][ID_W-1:0]     alloc_id,
  input  logic [1:0]               alloc_write,
  input  logic [1:0]               alloc_prefetch,
  input  logic [1:0]               victim_valid,      // dirty victim, one edge after its allocation
  input  logic [1:0][MQ_W-1:0]     victim_entry,
  input  logic [1:0][TAG_W-1:0]    victim_line_tag,

  // UPDATES FROM THE TAG PIPES
  input  logic [1:0]               merge_valid,
  input  logic [1:0][MQ_W-1:0]     merge_entry,
  input  logic [1:0][ID_W-1:0]     merge_id,
  input  logic [1:0]               merge_write,
  input  logic [1:0]               promote_valid,
  input  logic [1:0][MQ_W-1:0]     promote_entry,
  input  logic [1:0]               fill_done_valid,
  input  logic [1:0][MQ_W-1:0]     fill_done_entry,

  // UPDATES FROM ISSUE AND THE DATA-BANK PORT
  input  logic                     read_issue_valid,
  input  logic [MQ_W-1:0]          read_issue_entry,
  input  logic                     wb_load_valid,
  input  logic [MQ_W-1:0]          wb_load_entry,
  input  logic                     wb_done_valid,
  input  logic [MQ_W-1:0]          wb_done_entry,
  input  logic                     victim_read_valid,
  input  logic [MQ_W-1:0]          victim_read_entry,
  input  logic                     fill_arrive_valid,
  input  logic [MQ_W-1:0]          fill_arrive_entry,
  input  logic                     fill_sent_valid,
  input  logic [MQ_W-1:0]          fill_sent_entry,

  // READ PORTS
  input  logic [1:0][MQ_W-1:0]     fill_read_entry,
  output logic [1:0][LINE_W-1:0]   fill_read_line,
  output logic [1:0][WAY_W-1:0]    fill_read_way,
  output logic [1:0][ID_W-1:0]     fill_read_id,
  output logic [1:0]               fill_read_write,
  output logic [1:0]               fill_read_prefetch,
  input  logic [MQ_W-1:0]          issue_read_entry,
  output logic [LINE_W-1:0]        issue_read_line,
  output logic [TAG_W-1:0]         issue_read_victim_tag,
  input  logic [MQ_W-1:0]          check_entry,
  output logic                     check_waiting,     // issued read, fill not yet arrived
  output logic [LINE_W-1:0]        check_line,
  output logic                     check_counted,

  // STATE VECTORS
  output logic [MQ_ENTRIES-1:0]    entry_valid,
  output logic [MQ_ENTRIES-1:0]    entry_fill_done,
  output logic [MQ_ENTRIES-1:0]    entry_wb_done,
  output logic [MQ_ENTRIES-1:0]    demand_waiting,
  output logic [MQ_ENTRIES-1:0]    prefetch_waiting,
  output logic [MQ_ENTRIES-1:0]    wb_waiting,
  output logic [MQ_ENTRIES-1:0]    wb_urgent,
  output logic [MQ_ENTRIES-1:0][3:0] entry_dram_bank,
  output logic                     full,
  output logic                     prefetch_full,
  output logic [4:0]               occupancy,
  output logic [3:0]               prefetch_entries,
  output logic                     idle               // every entry left is a prefetch not yet issued
);

  // ENTRY STATE
  logic [MQ_ENTRIES-1:0]              valid;
  logic [MQ_ENTRIES-1:0][LINE_W-1:0]  line;
  logic [MQ_ENTRIES-1:0][WAY_W-1:0]   way;
  logic [MQ_ENTRIES-1:0][ID_W-1:0]    id;
  logic [MQ_ENTRIES-1:0]              write;
  logic [MQ_ENTRIES-1:0]              prefetch;
  logic [MQ_ENTRIES-1:0]              issued;
  logic [MQ_ENTRIES-1:0]              arrived;
  logic [MQ_ENTRIES-1:0]              fill_done;
  logic [MQ_ENTRIES-1:0]              fill_sent;         // fill command has left the data-bank port
  logic [MQ_ENTRIES-1:0]              has_victim;
  logic [MQ_ENTRIES-1:0][TAG_W-1:0]   victim_tag;
  logic [MQ_ENTRIES-1:0]              victim_read;
  logic [MQ_ENTRIES-1:0]              wb_sent;
  logic [MQ_ENTRIES-1:0]              wb_done;
  logic [MQ_ENTRIES-1:0]              urgent;
  logic [MQ_ENTRIES-1:0]              counted;
  logic [MQ_ENTRIES-1:0]              release_now;
  logic [MQ_ENTRIES-1:0]              field_load;        // some field of the entry loads at this edge

  // ALLOCATION OFFER STATE
  logic [MQ_ENTRIES-1:0]              free_after;
  logic [3:0][MQ_W-1:0]               low_choice;
  logic [3:0][MQ_W-1:0]               high_choice;
  logic [3:0]                         any_choice;
  logic [3:0]                         two_choice;
  logic [1:0]                         taken;
  logic                               offer_any;
  logic                               offer_two;
  logic [MQ_W-1:0]                    offer_low;
  logic [MQ_W-1:0]                    offer_high;
  logic [4:0]                         prefetch_count;
  logic [2:0]                         below_limit_choice;
  logic [2:0]                         below_limit_one_choice;
  logic [1:0]                         prefetch_taken;
  logic                               below_limit;
  logic                               below_limit_one;

  // LINE MATCH
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [MQ_ENTRIES-1:0] line_vector;
      logic [MQ_ENTRIES-1:0] victim_vector;
      logic [LINE_W-1:0]     probe;
      probe = match_line[b];
      for (int e = 0; e < MQ_ENTRIES; e++) begin
        logic [LINE_W-1:0] held;
        held = line[e];
        line_vector[e] = valid[e] & ~fill_done[e] & (held == probe);
        victim_vector[e] = valid[e] & has_victim[e] & ~wb_done[e]
                         & (held[8:0] == probe[8:0])
                         & (victim_tag[e] == line_tag(probe));
      end
      match_line_hit[b] = |line_vector;
      match_mergeable[b] = |(line_vector & prefetch);
      match_victim_hit[b] = |victim_vector;
      match_line_entry[b] = '0;
      match_victim_entry[b] = '0;
      for (int e = 0; e < MQ_ENTRIES; e++) begin
        if (line_vector[e]) begin
          match_line_entry[b] = match_line_entry[b] | MQ_W'(e);
        end
        if (victim_vector[e]) begin
          match_victim_entry[b] = match_victim_entry[b] | MQ_W'(e);
        end
      end
    end
  end

  function automatic logic two_or_more(input logic [MQ_ENTRIES-1:0] mask);
    return (mask & ~lowest_onehot16(mask)) != '0;
  endfunction

  // ALLOCATION OFFER
  // Offers are registered. The entries free after this edge are known early, but whether this cycle's
  // offers are taken is known late in C4, so the offers for each outcome are formed and one is kept.
  // Bank 0 takes the lowest free entry and bank 1 the highest, so both can allocate in one cycle.
  assign free_after = ~valid | release_now;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [MQ_ENTRIES-1:0] candidates;
      candidates = free_after;
      if (h[0]) begin
        candidates[offer_low] = 1'b0;
      end
      if (h[1]) begin
        candidates[offer_high] = 1'b0;
      end
      low_choice[h] = index16(lowest_onehot16(candidates));
      high_choice[h] = index16(highest_onehot16(candidates));
      any_choice[h] = |candidates;
      two_choice[h] = two_or_more(candidates);
    end
  end

  // The limit is registered too, so it is formed for each number of prefetch allocations at this edge.
  assign prefetch_count = 5'($countones(valid & prefetch));

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      below_limit_choice[h] = (prefetch_count + 5'(h)) < 5'(MQ_PREFETCH_MAX);
      below_limit_one_choice[h] = (prefetch_count + 5'(h)) < 5'(MQ_PREFETCH_MAX - 1);
    end
  end

  assign taken = {alloc_valid[1], alloc_valid[0]};
  assign prefetch_taken = 2'(alloc_valid[0] & alloc_prefetch[0]) + 2'(alloc_valid[1] & alloc_prefetch[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      offer_any <= 1'b0;
      offer_two <= 1'b0;
      offer_low <= '0;
      offer_high <= '0;
      below_limit <= 1'b0;
      below_limit_one <= 1'b0;
    end else begin
      offer_any <= any_choice[taken];
      offer_two <= two_choice[taken];
      offer_low <= low_choice[taken];
      offer_high <= high_choice[taken];
      below_limit <= below_limit_choice[prefetch_taken];
      below_limit_one <= below_limit_one_choice[prefetch_taken];
    end
  end

  assign alloc_entry[0] = offer_low;
  assign alloc_entry[1] = offer_high;
  assign alloc_avail[0] = offer_any;
  assign alloc_avail[1] = offer_any & (offer_two | ~bank0_may_alloc);
  assign alloc_spare = offer_two;
  assign alloc_prefetch_ok[0] = below_limit;
  assign alloc_prefetch_ok[1] = below_limit_one | (below_limit & ~bank0_may_alloc_prefetch);

  // RELEASE
  // An entry leaves once its fill has been written, its fill command has reached the data banks,
  // and its write-back, if any, was accepted.
  assign release_now = valid & fill_done & fill_sent & (~has_victim | wb_done);

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      valid <= '0;
      issued <= '0;
      arrived <= '0;
      fill_done <= '0;
      fill_sent <= '0;
      has_victim <= '0;
      victim_read <= '0;
      wb_sent <= '0;
      wb_done <= '0;
      urgent <= '0;
      counted <= '0;
      prefetch <= '0;
    end else begin
      for (int e = 0; e < MQ_ENTRIES; e++) begin
        if (release_now[e]) begin
          valid[e] <= 1'b0;
        end

        if (read_issue_valid && read_issue_entry == MQ_W'(e)) begin
          issued[e] <= 1'b1;
          counted[e] <= prefetch[e];
        end
        if (fill_arrive_valid && fill_arrive_entry == MQ_W'(e)) begin
          arrived[e] <= 1'b1;
          counted[e] <= 1'b0;
        end
        if (fill_sent_valid && fill_sent_entry == MQ_W'(e)) begin
          fill_sent[e] <= 1'b1;
        end
        if (victim_read_valid && victim_read_entry == MQ_W'(e)) begin
          victim_read[e] <= 1'b1;
        end
        if (wb_load_valid && wb_load_entry == MQ_W'(e)) begin
          wb_sent[e] <= 1'b1;
        end
        if (wb_done_valid && wb_done_entry == MQ_W'(e)) begin
          wb_done[e] <= 1'b1;
        end

        for (int b = 0; b < 2; b++) begin
          if (merge_valid[b] && merge_entry[b] == MQ_W'(e)) begin
            prefetch[e] <= 1'b0;
          end
          if (promote_valid[b] && promote_entry[b] == MQ_W'(e)) begin
            urgent[e] <= 1'b1;
          end
          if (fill_done_valid[b] && fill_done_entry[b] == MQ_W'(e)) begin
            fill_done[e] <= 1'b1;
          end
          if (victim_valid[b] && victim_entry[b] == MQ_W'(e)) begin
            has_victim[e] <= 1'b1;
          end
        end

        for (int b = 0; b < 2; b++) begin
          if (alloc_valid[b] && alloc_entry[b] == MQ_W'(e)) begin
            valid[e] <= 1'b1;
            prefetch[e] <= alloc_prefetch[b];
            has_victim[e] <= 1'b0;
            issued[e] <= 1'b0;
            arrived[e] <= 1'b0;
            fill_done[e] <= 1'b0;
            fill_sent[e] <= 1'b0;
            victim_read[e] <= 1'b0;
            wb_sent[e] <= 1'b0;
            wb_done[e] <= 1'b0;
            urgent[e] <= 1'b0;
            counted[e] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  // An entry's fields load only at allocation, merge or victim capture, behind one gate per entry.
  // The registers keep their load conditions, so the gate changes nothing but power.
  always_comb begin
    field_load = '0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (merge_valid[b] && merge_entry[b] == MQ_W'(e)) begin
          field_load[e] = 1'b1;
        end
        if (alloc_valid[b] && alloc_entry[b] == MQ_W'(e)) begin
          field_load[e] = 1'b1;
        end
        if (victim_valid[b] && victim_entry[b] == MQ_W'(e)) begin
          field_load[e] = 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : g_entry
    logic [LINE_W-1:0] line_q;
    logic [WAY_W-1:0]  way_q;
    logic [ID_W-1:0]   id_q;
    logic              write_q;
    logic [TAG_W-1:0]  victim_tag_q;
    logic              field_clk;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load[e]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      for (int b = 0; b < 2; b++) begin
        if (merge_valid[b] && merge_entry[b] == MQ_W'(e)) begin
          id_q <= merge_id[b];
          write_q <= merge_write[b];
        end
        if (alloc_valid[b] && alloc_entry[b] == MQ_W'(e)) begin
          line_q <= alloc_line[b];
          way_q <= alloc_way[b];
          id_q <= alloc_id[b];
          write_q <= alloc_write[b];
        end
        if (victim_valid[b] && victim_entry[b] == MQ_W'(e)) begin
          victim_tag_q <= victim_line_tag[b];
        end
      end
    end

    assign line[e] = line_q;
    assign way[e] = way_q;
    assign id[e] = id_q;
    assign write[e] = write_q;
    assign victim_tag[e] = victim_tag_q;
  end

  // READ PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_read_line[b] = line[fill_read_entry[b]];
      fill_read_way[b] = way[fill_read_entry[b]];
      fill_read_id[b] = id[fill_read_entry[b]];
      fill_read_write[b] = write[fill_read_entry[b]];
      fill_read_prefetch[b] = prefetch[fill_read_entry[b]];
    end
  end

  assign issue_read_line = line[issue_read_entry];
  assign issue_read_victim_tag = victim_tag[issue_read_entry];

  assign check_waiting = valid[check_entry] & issued[check_entry] & ~arrived[check_entry];
  assign check_line = line[check_entry];
  assign check_counted = counted[check_entry];

  // STATE VECTORS
  assign entry_valid = valid;
  assign entry_fill_done = fill_done;
  assign entry_wb_done = wb_done;
  assign demand_waiting = valid & ~prefetch & ~issued;
  assign prefetch_waiting = valid & prefetch & ~issued;
  assign wb_waiting = valid & has_victim & victim_read & ~wb_sent;
  assign wb_urgent = wb_waiting & urgent;

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_dram_bank[e] = line_dram_bank(line[e]);
    end
  end

  assign full = &valid;
  assign prefetch_full = ~offer_any | ~below_limit;

  // A prefetch entry whose read was never issued holds nothing outside the block once its victim, if
  // any, has been written back. MBIST drains to this state, which BANK_CAP 0 cannot block, and the
  // init walk after the test frees such entries.
  assign idle = ~|(valid & ~(prefetch & ~issued & (~has_victim | wb_done)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      prefetch_entries <= '0;
    end else begin
      occupancy <= 5'($countones(valid));
      prefetch_entries <= prefetch_count[3:0];
    end
  end

endmodule
