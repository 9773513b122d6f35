// Memory-controller requests and fills
module mc_issue
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               cfg_issue_interval,

  // MEMORY CONTROLLER
  output logic                     mc_req_valid,
  input  logic                     mc_req_ready,
  output logic [LINE_W-1:0]        mc_req_addr,
  output logic                     mc_req_write,
  output logic                     mc_req_prefetch,
  output logic [MQ_W-1:0]          mc_req_tag,
  input  logic                     mc_fill_valid,
  output logic                     mc_fill_ready,
  input  logic [MQ_W-1:0]          mc_fill_tag,
  input  logic                     mc_fill_error,
  input  logic                     mc_fill_idle,

  // MISS QUEUE
  input  logic [MQ_ENTRIES-1:0]    demand_waiting,
  input  logic [MQ_ENTRIES-1:0]    prefetch_waiting,
  input  logic [MQ_ENTRIES-1:0]    wb_waiting,
  input  logic [MQ_ENTRIES-1:0]    wb_urgent,
  output logic [MQ_W-1:0]          issue_read_entry,
  input  logic [LINE_W-1:0]        issue_read_line,
  input  logic [TAG_W-1:0]         issue_read_victim_tag,
  output logic                     read_issue_valid,
  output logic [MQ_W-1:0]          read_issue_entry,
  output logic                     wb_load_valid,
  output logic [MQ_W-1:0]          wb_load_entry,
  output logic                     wb_done_valid,
  output logic [MQ_W-1:0]          wb_done_entry,
  output logic [MQ_W-1:0]          check_entry,
  input  logic                     check_waiting,
  input  logic [LINE_W-1:0]        check_line,
  input  logic                     check_counted,
  output logic                     fill_arrive_valid,
  output logic [MQ_W-1:0]          fill_arrive_entry,

  // BANK BUFFERS
  input  logic                     pick_valid,
  input  logic [MQ_W-1:0]          pick_entry,
  output logic                     prefetch_issue_valid,
  output logic [3:0]               prefetch_issue_bank,
  output logic                     prefetch_fill_valid,
  output logic [3:0]               prefetch_fill_bank,

  // FILL COMPLETIONS TO THE TAG ARBITERS
  output logic [1:0]               fill_push,
  output logic [MQ_W-1:0]          fill_push_entry,
  output logic                     fill_push_error,
  output logic [SET_W-1:0]         fill_push_set,
  input  logic [1:0]               fill_space,

  // STALE FILLS
  output logic                     discard_valid,
  output logic [MQ_W-1:0]          discard_tag,
  input  logic                     db_space,
  input  logic                     discard_pending,  // a DISCARD is queued or on the port

  output logic                     drain_busy,
  output logic                     count_prefetch_issued,
  output logic                     count_writeback,
  output logic                     count_stale,
  output logic                     idle
);

  typedef struct packed {
    logic            wb;
    logic            read;
    logic            prefetch;
    logic [MQ_W-1:0] entry;
  } choice_t;

  logic [3:0]              since;           // cycles since the last accepted request
  logic [3:0]              interval;
  logic                    slot_open;
  logic                    handshake;
  logic                    take;            // the output register takes the next request
  logic                    next_valid;      // a loaded request waits behind the output register
  logic [LINE_W-1:0]       next_addr;
  logic                    next_write;
  logic                    next_prefetch;
  logic [MQ_W-1:0]         next_tag;
  logic [LINE_W-1:0]       load_addr;
  choice_t                 choose_held;     // from the flags as they stand
  choice_t                 choose_after;    // from the flags as this cycle's load leaves them
  logic                    choose_wb;
  logic                    choose_read;
  logic                    choose_prefetch;
  logic [MQ_W-1:0]         choose_entry;
  logic                    choice_wb;
  logic                    choice_read;
  logic                    choice_prefetch;
  logic [MQ_W-1:0]         chosen;
  logic                    choice_live;
  logic                    load;
  logic [MQ_ENTRIES-1:0]   chosen_bit;
  logic [MQ_ENTRIES-1:0]   read_loaded;
  logic [MQ_ENTRIES-1:0]   wb_loaded;
  logic [MQ_W-1:0]         start;           // round-robin start over entries

  logic                    fill_valid_q;
  logic [MQ_W-1:0]         fill_tag_q;
  logic                    fill_error_q;
  logic                    fill_stale_q;
  logic                    fill_normal;
  logic                    idle_seen;

  // First set bit at or after first, wrapping round. Two plain priority choices keep it shallow.
  function automatic logic [MQ_W-1:0] next_index(input logic [MQ_ENTRIES-1:0] mask, input logic [MQ_W-1:0] first);
    logic [MQ_ENTRIES-1:0] upper;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      upper[e] = mask[e] & (MQ_W'(e) >= first);
    end
    if (upper != '0) begin
      return index16(lowest_onehot16(upper));
    end
    return index16(lowest_onehot16(mask));
  endfunction

  function automatic choice_t class_choice(input logic [MQ_ENTRIES-1:0] urgent, input logic [MQ_ENTRIES-1:0] demand,
                                           input logic [MQ_ENTRIES-1:0] writeback, input logic [MQ_W-1:0] first,
                                           input logic prefetch_valid, input logic [MQ_W-1:0] prefetch_entry);
    choice_t choice;
    choice = '{wb: 1'b0, read: 1'b0, prefetch: 1'b0, entry: prefetch_entry};
    if (urgent != '0) begin
      choice.wb = 1'b1;
      choice.entry = next_index(urgent, first);
    end else if (demand != '0) begin
      choice.read = 1'b1;
      choice.entry = next_index(demand, first);
    end else if (writeback != '0) begin
      choice.wb = 1'b1;
      choice.entry = next_index(writeback, first);
    end else if (prefetch_valid) begin
      choice.prefetch = 1'b1;
    end
    return choice;
  endfunction

  // ISSUE SLOT
  // The next request is loaded one cycle before the interval ends, so accepted requests are exactly
  // the interval apart while requests wait and the controller is ready. mc_req_ready only steers the
  // output register: at an interval of one the next request is loaded beside a request not yet
  // accepted and waits in the next register, so the choice and the miss-queue flags never wait for
  // the port.
  assign interval = (cfg_issue_interval == 4'd0) ? 4'd1 : cfg_issue_interval;
  assign handshake = mc_req_valid & mc_req_ready;
  assign slot_open = mc_req_valid ? (interval == 4'd1) : (since >= interval - 4'd1);
  assign take = slot_open & (~mc_req_valid | mc_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= 4'd15;
    end else if (handshake) begin
      since <= 4'd1;
    end else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  // CHOICE
  // A write-back that a demand waits for goes first, then demand reads, write-backs and prefetches.
  // Within a class the search starts after the entry loaded last, so no entry waits behind a stream
  // of newer ones. The choice is registered a cycle ahead for timing. In the cycle of a load it is
  // made from the flags as the load leaves them, or it would take the loaded entry again and leave
  // the next cycle empty. Both choices are formed without load, which only selects one at the
  // register, so load stays off the search. After a prefetch load the pick of bank_buffers is stale,
  // because it was made before that load raised its bank's count, and could break the cap. The
  // choice is still checked when it is used, because a demand may have merged into a chosen prefetch.
  assign chosen_bit = MQ_ENTRIES'(1) << chosen;
  assign read_loaded = choice_wb ? '0 : chosen_bit;
  assign wb_loaded = choice_wb ? chosen_bit : '0;

  assign choose_held = class_choice(wb_urgent, demand_waiting, wb_waiting, start, pick_valid, pick_entry);
  assign choose_after = class_choice(wb_urgent & ~wb_loaded, demand_waiting & ~read_loaded, wb_waiting & ~wb_loaded,
                                     chosen + MQ_W'(1), pick_valid & ~choice_prefetch, pick_entry);
  assign {choose_wb, choose_read, choose_prefetch, choose_entry} = load ? choose_after : choose_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (load) begin
      start <= chosen + MQ_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_wb <= 1'b0;
      choice_read <= 1'b0;
      choice_prefetch <= 1'b0;
    end else begin
      choice_wb <= choose_wb;
      choice_read <= choose_read;
      choice_prefetch <= choose_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    chosen <= choose_entry;
  end

  assign choice_live = (choice_wb & wb_waiting[chosen])
                     | (choice_read & demand_waiting[chosen])
                     | (choice_prefetch & prefetch_waiting[chosen]);

  assign load = slot_open & ~next_valid & choice_live;
  assign issue_read_entry = chosen;
  assign load_addr = choice_wb ? {issue_read_victim_tag, issue_read_line[8:0]} : issue_read_line;

  // OUTPUT AND NEXT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_valid) begin
      next_valid <= ~take;
    end else begin
      next_valid <= load & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_addr <= load_addr;
      next_write <= choice_wb;
      next_prefetch <= choice_prefetch;
      next_tag <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
      mc_req_addr <= '0;
      mc_req_write <= 1'b0;
      mc_req_prefetch <= 1'b0;
      mc_req_tag <= '0;
    end else if (take) begin
      mc_req_valid <= next_valid | load;
      if (next_valid) begin
        mc_req_addr <= next_addr;
        mc_req_write <= next_write;
        mc_req_prefetch <= next_prefetch;
        mc_req_tag <= next_tag;
      end else if (load) begin
        mc_req_addr <= load_addr;
        mc_req_write <= choice_wb;
        mc_req_prefetch <= choice_prefetch;
        mc_req_tag <= chosen;
      end
    end else if (handshake) begin
      mc_req_valid <= 1'b0;
    end
  end

  assign read_issue_valid = load & ~choice_wb;
  assign read_issue_entry = chosen;
  assign wb_load_valid = load & choice_wb;
  assign wb_load_entry = chosen;
  assign wb_done_valid = handshake & mc_req_write;
  assign wb_done_entry = mc_req_tag;

  assign prefetch_issue_valid = load & choice_prefetch;
  assign prefetch_issue_bank = line_dram_bank(issue_read_line);

  assign count_prefetch_issued = prefetch_issue_valid;
  assign count_writeback = wb_load_valid;

  // FILL INPUT
  // The drain ends once mc_fill_idle has been seen and every stale fill has left the port as a
  // DISCARD. A DISCARD still queued when new misses start could meet a new beat of its tag at the
  // data banks and drop it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_fill_ready <= 1'b0;
      fill_valid_q <= 1'b0;
      idle_seen <= 1'b0;
      drain_busy <= 1'b1;
    end else begin
      mc_fill_ready <= &fill_space & db_space;
      fill_valid_q <= mc_fill_valid & mc_fill_ready;
      if (mc_fill_idle) begin
        idle_seen <= 1'b1;
      end
      if ((idle_seen || mc_fill_idle) && !fill_valid_q && !discard_pending) begin
        drain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_fill_valid && mc_fill_ready) begin
      fill_tag_q <= mc_fill_tag;
      fill_error_q <= mc_fill_error;
      fill_stale_q <= drain_busy;
    end
  end

  // FILL CHECK
  // A fill taken during the drain, or for an entry that waits for none, is answered with a discard.
  assign check_entry = fill_tag_q;
  assign fill_normal = fill_valid_q & ~fill_stale_q & check_waiting;

  assign fill_push[0] = fill_normal & (line_bank(check_line) == 1'b0);
  assign fill_push[1] = fill_normal & (line_bank(check_line) == 1'b1);
  assign fill_push_entry = fill_tag_q;
  assign fill_push_error = fill_error_q;
  assign fill_push_set = line_set(check_line);

  assign fill_arrive_valid = fill_normal;
  assign fill_arrive_entry = fill_tag_q;
  assign prefetch_fill_valid = fill_normal & check_counted;
  assign prefetch_fill_bank = line_dram_bank(check_line);

  assign discard_valid = fill_valid_q & ~fill_normal;
  assign discard_tag = fill_tag_q;
  assign count_stale = discard_valid;

  assign idle = ~mc_req_valid & ~next_valid & ~fill_valid_q;

endmodule
