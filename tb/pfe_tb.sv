module pfe_tb;

  // COMMAND OPS AND REGISTERS
  localparam logic [2:0] READ_HIT = 3'd0;
  localparam logic [2:0] WRITE_HIT = 3'd1;
  localparam logic [2:0] FILL_READ = 3'd2;
  localparam logic [2:0] FILL_WRITE = 3'd3;
  localparam logic [2:0] FILL_PREFETCH = 3'd4;
  localparam logic [2:0] VICTIM_READ = 3'd5;
  localparam logic [2:0] DISCARD = 3'd6;
  localparam logic [2:0] FILL_ERROR = 3'd7;

  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CLK_UP = 32'h004;
  localparam logic [31:0] REG_CTRL = 32'h010;
  localparam logic [31:0] REG_ISSUE_INTERVAL = 32'h014;
  localparam logic [31:0] REG_BANK_CAP = 32'h018;
  localparam logic [31:0] REG_DEAD_THRESHOLD = 32'h01C;
  localparam logic [31:0] REG_STATUS = 32'h020;
  localparam logic [31:0] REG_DEMAND_HITS = 32'h030;
  localparam logic [31:0] REG_DEMAND_MISSES = 32'h034;
  localparam logic [31:0] REG_PREFETCH_ISSUED = 32'h038;
  localparam logic [31:0] REG_PREFETCH_USEFUL = 32'h03C;
  localparam logic [31:0] REG_PREFETCH_DROPPED = 32'h040;
  localparam logic [31:0] REG_WRITEBACKS = 32'h044;
  localparam logic [31:0] REG_STALE_FILLS = 32'h048;
  localparam logic [31:0] REG_FILL_ERRORS = 32'h04C;
  localparam logic [31:0] REG_PARITY_ERRORS = 32'h050;
  localparam logic [31:0] REG_RETRIES = 32'h05C;
  localparam logic [31:0] REG_ERROR_LOG = 32'h060;
  localparam logic [31:0] REG_ERROR_INJECT = 32'h064;
  localparam logic [31:0] REG_COUNTER_CLEAR = 32'h06C;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [1:0] WAY_INVALID = 2'd0;
  localparam logic [1:0] WAY_PENDING = 2'd1;
  localparam logic [1:0] WAY_CLEAN = 2'd2;
  localparam logic [1:0] WAY_DIRTY = 2'd3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic tck_enable = 1'b1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  real  clk_period_ns = 1.066667;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // TCK stops low, so a stop never adds a rising edge.
  initial begin
    forever begin
      #20.0;
      tck = tck_enable ? ~tck : 1'b0;
    end
  end

  // DUT PORTS
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [35:0]  fab_req_addr;
  logic [7:0]   fab_req_id;
  logic         fab_req_write;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  logic         db_cmd_valid;
  logic         db_cmd_ready;
  logic [2:0]   db_cmd_op;
  logic [8:0]   db_cmd_set;
  logic [3:0]   db_cmd_way;
  logic [7:0]   db_cmd_id;
  logic [3:0]   db_cmd_mq;

  logic         mc_req_valid;
  logic         mc_req_ready;
  logic [29:0]  mc_req_addr;
  logic         mc_req_write;
  logic         mc_req_prefetch;
  logic [3:0]   mc_req_tag;
  logic         mc_fill_valid;
  logic         mc_fill_ready;
  logic [3:0]   mc_fill_tag;
  logic         mc_fill_error;
  logic         mc_fill_idle;

  logic [255:0] gpu_rd_in;
  logic [31:0]  gpu_sb_in;
  logic [255:0] gpu_rd_out;
  logic [31:0]  gpu_sb_out;

  pfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_addr    (fab_req_addr),
    .fab_req_id      (fab_req_id),
    .fab_req_write   (fab_req_write),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode),
    .db_cmd_valid    (db_cmd_valid),
    .db_cmd_ready    (db_cmd_ready),
    .db_cmd_op       (db_cmd_op),
    .db_cmd_set      (db_cmd_set),
    .db_cmd_way      (db_cmd_way),
    .db_cmd_id       (db_cmd_id),
    .db_cmd_mq       (db_cmd_mq),
    .mc_req_valid    (mc_req_valid),
    .mc_req_ready    (mc_req_ready),
    .mc_req_addr     (mc_req_addr),
    .mc_req_write    (mc_req_write),
    .mc_req_prefetch (mc_req_prefetch),
    .mc_req_tag      (mc_req_tag),
    .mc_fill_valid   (mc_fill_valid),
    .mc_fill_ready   (mc_fill_ready),
    .mc_fill_tag     (mc_fill_tag),
    .mc_fill_error   (mc_fill_error),
    .mc_fill_idle    (mc_fill_idle),
    .gpu_rd_in       (gpu_rd_in),
    .gpu_sb_in       (gpu_sb_in),
    .gpu_rd_out      (gpu_rd_out),
    .gpu_sb_out      (gpu_sb_out)
  );

  pfe_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  pfe_tb_tap u_tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // RESULT
  string test_name = "workload";
  int    failures = 0;
  int    failure_limit = 8;
  bit    trace_memory = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $time, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("note: %0d cycles, %0d requests accepted, %0d commands, %0d memory requests (%0d prefetch reads), %0d fills",
             cycle, accepted_total, commands_total, mc_requests_total, mc_prefetch_total, fills_total);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    trace_memory = $test$plusargs("trace_memory");
  end

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  // xorshift, so that every simulator draws the same sequence
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    logic [63:0] value;
    value = random64();
    return (limit == 0) ? 0 : int'(value[31:0] % limit);
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
  end

  // ADDRESS FIELDS
  function automatic logic [8:0] set_of(input logic [29:0] line);
    return {line[0], line[8:1]};
  endfunction

  function automatic logic [29:0] line_at(input logic [20:0] tag, input logic bank, input logic [7:0] set_index);
    return {tag, set_index, bank};
  endfunction

  function automatic logic [35:0] addr_of(input logic [29:0] line);
    return {line, 6'd0};
  endfunction

  // SCOREBOARD STATE
  typedef struct packed {
    logic [29:0] line;
    logic [31:0] version;
  } token_t;

  typedef struct packed {
    logic        stale;
    logic        error;
    logic        prefetch;
    logic [29:0] line;
    logic [31:0] version;
  } beat_t;

  typedef struct packed {
    logic [35:0] addr;
    logic        write;
    logic [7:0]  gap;
    logic [7:0]  id;                         // 0: any free ID
  } request_t;

  // requests in flight, by requester ID
  bit          request_busy [256];
  logic [29:0] request_line [256];
  bit          request_write [256];
  int unsigned request_version [256];
  longint      request_cycle [256];
  int          busy_requests = 0;
  longint      request_age_limit = 20000;

  // line versions: golden counts every accepted write, memory is the controller's copy
  int unsigned golden [logic [29:0]];
  int unsigned memory [logic [29:0]];

  // data banks
  token_t      bank_data [512][16];
  beat_t       fill_beats [16][$];
  token_t      writeback_buffer [16];
  bit          writeback_full [16];

  // tag mirror, built from the commands
  logic [1:0]  mirror_state [512][16];
  logic [29:0] mirror_line [512][16];
  bit          mirror_prefetched [512][16];
  bit          mirror_reused [512][16];
  bit          mirror_claimed [512][16];
  logic [3:0]  mirror_entry [512][16];
  longint      mirror_claim_cycle [512][16];

  // memory controller
  bit          read_busy [16];
  bit          read_presented [16];
  logic [29:0] read_line [16];
  int unsigned read_version [16];
  bit          read_prefetch [16];
  bit          read_stale [16];
  bit          read_error [16];
  longint      read_due [16];
  bit          writeback_waiting [16];
  logic [29:0] writeback_line [16];

  // knobs set by the tests
  int          fill_latency_min = 6;
  int          fill_latency_max = 30;
  bit          hold_fills = 1'b0;
  int          fill_pass_tag = -1;                // answered even while fills are held
  bit          hold_stale = 1'b0;
  int          mc_ready_percent = 100;
  int          db_ready_percent = 100;
  longint      db_stall_until = 0;
  int          fill_error_percent = 0;
  logic [1:0]  ctrl_shadow = 2'b11;
  bit          prefetch_on_since_clear = 1'b1;
  int          fill_errors_left = 0;
  logic [29:0] prefetch_lines_low = 30'h3FFF_FFFF;
  logic [29:0] prefetch_lines_high = 30'h0;
  int          prefetch_outside = 0;
  logic [29:0] error_line_low = 30'h3FFF_FFFF;
  logic [29:0] error_line_high = 30'h0;
  int          fabric_idle_percent = 0;
  bit          traffic_enable = 1'b1;
  int          interval_floor = 8;
  bit          x_check_enable = 1'b0;
  bit          feed_check_enable = 1'b0;

  // events seen since the last counter clear
  int unsigned seen_hits = 0;
  int unsigned seen_demand_misses = 0;
  int unsigned seen_prefetch_issued = 0;
  int unsigned seen_prefetch_useful = 0;
  int unsigned seen_writebacks = 0;
  int unsigned seen_stale = 0;
  int unsigned seen_fill_errors = 0;

  // totals for figures and tests
  longint      accepted_total = 0;
  longint      mc_requests_total = 0;
  longint      mc_prefetch_total = 0;
  longint      commands_total = 0;
  longint      fills_total = 0;
  longint      last_accept_cycle = -1;
  longint      first_command_cycle = -1;

  // reset tracking
  int          reset_edges = 0;
  longint      release_cycle = 0;
  bit          idle_seen = 1'b1;
  bit          idle_since_release = 1'b1;
  bit          after_reset_accept_pending = 1'b0;
  longint      first_accept_after_reset = -1;
  longint      first_ready_after_reset = -1;
  bit          ready_previous = 1'b0;
  longint      ready_fall_cycle = -1;
  longint      ready_low_cycles = -1;

  // fabric driver and controller fill port
  request_t    pending_requests [$];
  bit          presented = 1'b0;
  int          next_id = 1;
  int          gap_waited = 0;
  bit          fill_showing = 1'b0;

  // handshake history for the hold checks
  bit          previous_db_stalled = 1'b0;
  logic [27:0] previous_db_payload;
  bit          previous_mc_stalled = 1'b0;
  logic [35:0] previous_mc_payload;
  longint      previous_mc_accept = -1000;

  // COMPLETIONS SEEN, for directed checks
  logic [2:0]  completion_op [256];
  logic [8:0]  completion_set [256];
  logic [3:0]  completion_way [256];
  longint      writebacks_total = 0;
  logic [29:0] last_writeback_line;
  logic [29:0] last_error_line;
  bit          last_error_valid = 1'b0;
  int          bank_cap_limit = 2;

  function automatic int unsigned golden_of(input logic [29:0] line);
    return golden.exists(line) ? golden[line] : 0;
  endfunction

  function automatic int unsigned memory_of(input logic [29:0] line);
    return memory.exists(line) ? memory[line] : 0;
  endfunction

  function automatic string line_text(input logic [29:0] line);
    return $sformatf("line %h (set %h)", line, set_of(line));
  endfunction

  // CACHE FORGOTTEN
  // After a reset of clk or a memory test every way is invalid, so dirty data
  // not yet taken by the controller is lost and the golden copy becomes memory.
  task automatic forget_tags();
    for (int s = 0; s < 512; s++) begin
      for (int w = 0; w < 16; w++) begin
        mirror_state[s][w] = WAY_INVALID;
        mirror_claimed[s][w] = 1'b0;
        mirror_prefetched[s][w] = 1'b0;
        mirror_reused[s][w] = 1'b0;
      end
    end
    golden = memory;
  endtask

  task automatic forget_for_reset();
    ctrl_shadow = 2'b11;
    for (int id = 0; id < 256; id++)
      request_busy[id] = 1'b0;
    busy_requests = 0;
    for (int t = 0; t < 16; t++) begin
      fill_beats[t].delete();
      writeback_full[t] = 1'b0;
      writeback_waiting[t] = 1'b0;
      if (read_busy[t])
        read_stale[t] = 1'b1;
    end
    forget_tags();
    previous_db_stalled = 1'b0;
    previous_mc_stalled = 1'b0;
  endtask

  function automatic bit outstanding_reads();
    for (int t = 0; t < 16; t++)
      if (read_busy[t])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit waiting_writebacks();
    for (int t = 0; t < 16; t++)
      if (writeback_waiting[t])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit queued_beats();
    for (int t = 0; t < 16; t++)
      if (fill_beats[t].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int claims_open();
    int count;
    count = 0;
    for (int s = 0; s < 512; s++)
      for (int w = 0; w < 16; w++)
        if (mirror_claimed[s][w])
          count++;
    return count;
  endfunction

  function automatic int mirror_find(input logic [29:0] line);
    logic [8:0] s;
    s = set_of(line);
    for (int w = 0; w < 16; w++)
      if ((mirror_state[s][w] == WAY_CLEAN || mirror_state[s][w] == WAY_DIRTY) && mirror_line[s][w] == line)
        return w;
    return -1;
  endfunction

  task automatic complete(input int id, input logic [2:0] op, input logic [8:0] s, input logic [3:0] w);
    request_busy[id] = 1'b0;
    busy_requests--;
    completion_op[id] = op;
    completion_set[id] = s;
    completion_way[id] = w;
  endtask

  // A write that ends in FILL_ERROR is not performed, so every later request
  // to its line expects one version less.
  task automatic drop_write(input int id);
    logic [29:0] line;
    line = request_line[id];
    for (int other = 1; other < 256; other++)
      if (request_busy[other] && other != id && request_line[other] == line && request_cycle[other] > request_cycle[id])
        request_version[other] = request_version[other] - 1;
    golden[line] = golden_of(line) - 1;
  endtask

  // FABRIC ACCEPTANCE
  task automatic on_accept(input logic [35:0] addr, input logic [7:0] id, input logic write);
    logic [29:0] line;
    line = addr[35:6];
    if (id == 0)
      fail("fabric request with the reserved ID 0 was sent by the bench");
    if (request_busy[id])
      fail($sformatf("ID %0d accepted while its previous request is open", id));
    request_busy[id] = 1'b1;
    busy_requests++;
    request_line[id] = line;
    request_write[id] = write;
    request_cycle[id] = cycle;
    if (write) begin
      golden[line] = golden_of(line) + 1;
      request_version[id] = golden[line];
    end else begin
      request_version[id] = golden_of(line);
    end
    accepted_total++;
    last_accept_cycle = cycle;
    first_command_cycle = -1;
    if (after_reset_accept_pending) begin
      after_reset_accept_pending = 1'b0;
      first_accept_after_reset = cycle;
    end
  endtask

  // HIT COMMANDS
  task automatic on_hit(input logic [2:0] op, input logic [8:0] s, input logic [3:0] w, input logic [7:0] id);
    logic [29:0] line;
    if (!request_busy[id]) begin
      fail($sformatf("%s for ID %0d, which has no open request", op == READ_HIT ? "READ_HIT" : "WRITE_HIT", id));
      return;
    end
    line = request_line[id];
    if ((op == WRITE_HIT) != request_write[id])
      fail($sformatf("op %0d answers ID %0d whose request has write=%0d", op, id, request_write[id]));
    if (set_of(line) != s)
      fail($sformatf("hit for ID %0d names set %h, its %s", id, s, line_text(line)));
    if (!(mirror_state[s][w] == WAY_CLEAN || mirror_state[s][w] == WAY_DIRTY) || mirror_line[s][w] != line)
      fail($sformatf("hit for ID %0d on set %h way %0d, which holds state %0d %h, not %s",
                     id, s, w, mirror_state[s][w], mirror_line[s][w], line_text(line)));
    else if (mirror_claimed[s][w] && request_cycle[id] > mirror_claim_cycle[s][w])
      fail($sformatf("hit for ID %0d on set %h way %0d after %s was read from memory again", id, s, w, line_text(line)));
    if (bank_data[s][w].line != line)
      fail($sformatf("data banks hold %h at set %h way %0d, hit for ID %0d wants %h", bank_data[s][w].line, s, w, id, line));
    if (op == READ_HIT) begin
      if (bank_data[s][w].version != request_version[id])
        fail($sformatf("read of %s for ID %0d returns version %0d, expected %0d",
                       line_text(line), id, bank_data[s][w].version, request_version[id]));
    end else begin
      if (bank_data[s][w].version != request_version[id] - 1)
        fail($sformatf("write of %s for ID %0d lands on version %0d, expected %0d",
                       line_text(line), id, bank_data[s][w].version, request_version[id] - 1));
      bank_data[s][w].version = request_version[id];
      mirror_state[s][w] = WAY_DIRTY;
    end
    if (mirror_prefetched[s][w] && !mirror_reused[s][w])
      seen_prefetch_useful++;
    mirror_reused[s][w] = 1'b1;
    seen_hits++;
    complete(id, op, s, w);
  endtask

  // FILL COMMANDS
  task automatic on_fill(input logic [2:0] op, input logic [8:0] s, input logic [3:0] w, input logic [7:0] id, input logic [3:0] mq);
    beat_t beat;
    logic [29:0] line;
    if (fill_beats[mq].size() == 0) begin
      fail($sformatf("fill command op %0d for tag %0d, whose fill has not been taken", op, mq));
      return;
    end
    beat = fill_beats[mq].pop_front();
    line = beat.line;
    if (beat.stale)
      fail($sformatf("fill of tag %0d from before the reset answered with op %0d instead of DISCARD", mq, op));
    if ((op == FILL_ERROR) != beat.error)
      fail($sformatf("fill of tag %0d with error=%0d answered with op %0d", mq, beat.error, op));
    if (set_of(line) != s)
      fail($sformatf("fill command for %s names set %h", line_text(line), s));

    case (mirror_state[s][w])
      WAY_DIRTY: fail($sformatf("fill of %s overwrites dirty %h at set %h way %0d without a write-back",
                                line_text(line), mirror_line[s][w], s, w));
      WAY_PENDING: if (mirror_entry[s][w] != mq)
                     fail($sformatf("fill of tag %0d into set %h way %0d, which waits for entry %0d", mq, s, w, mirror_entry[s][w]));
      default: ;
    endcase
    for (int v = 0; v < 16; v++)
      if (v != w && (mirror_state[s][v] == WAY_CLEAN || mirror_state[s][v] == WAY_DIRTY)
          && mirror_line[s][v] == line && !mirror_claimed[s][v])
        fail($sformatf("%s filled into way %0d while way %0d still holds it", line_text(line), w, v));

    if (op == FILL_READ || op == FILL_WRITE || (op == FILL_ERROR && id != 0)) begin
      if (!request_busy[id]) begin
        fail($sformatf("fill op %0d for ID %0d, which has no open request", op, id));
      end else begin
        if (request_line[id] != line)
          fail($sformatf("fill op %0d for ID %0d carries %s, the request was for %h", op, id, line_text(line), request_line[id]));
        if (op != FILL_ERROR && ((op == FILL_WRITE) != request_write[id]))
          fail($sformatf("fill op %0d answers ID %0d whose request has write=%0d", op, id, request_write[id]));
        if (op == FILL_READ && beat.version != request_version[id])
          fail($sformatf("read miss of %s for ID %0d returns version %0d, expected %0d",
                         line_text(line), id, beat.version, request_version[id]));
        if (op == FILL_WRITE && beat.version != request_version[id] - 1)
          fail($sformatf("write miss of %s for ID %0d merges into version %0d, expected %0d",
                         line_text(line), id, beat.version, request_version[id] - 1));
        if (op == FILL_ERROR && request_write[id])
          drop_write(id);
        if (beat.prefetch)
          seen_prefetch_useful++;
        seen_demand_misses++;
        complete(id, op, s, w);
      end
    end else if (id != 0) begin
      fail($sformatf("op %0d for tag %0d carries ID %0d, expected 0", op, mq, id));
    end

    mirror_claimed[s][w] = 1'b0;
    mirror_prefetched[s][w] = 1'b0;
    mirror_reused[s][w] = 1'b0;
    if (op == FILL_ERROR) begin
      mirror_state[s][w] = WAY_INVALID;
      seen_fill_errors++;
    end else begin
      mirror_state[s][w] = (op == FILL_WRITE) ? WAY_DIRTY : WAY_CLEAN;
      mirror_line[s][w] = line;
      mirror_prefetched[s][w] = (op == FILL_PREFETCH);
      bank_data[s][w].line = line;
      bank_data[s][w].version = (op == FILL_WRITE) ? request_version[id] : beat.version;
    end
  endtask

  task automatic on_victim(input logic [8:0] s, input logic [3:0] w, input logic [3:0] mq);
    if (mirror_state[s][w] != WAY_DIRTY) begin
      fail($sformatf("VICTIM_READ of set %h way %0d, which is in state %0d, not dirty", s, w, mirror_state[s][w]));
      return;
    end
    if (writeback_waiting[mq] || writeback_full[mq])
      fail($sformatf("VICTIM_READ into write-back buffer %0d, whose write-back has not been taken", mq));
    if (bank_data[s][w].line != mirror_line[s][w])
      fail($sformatf("data banks hold %h at set %h way %0d, the tags %h", bank_data[s][w].line, s, w, mirror_line[s][w]));
    writeback_buffer[mq] = bank_data[s][w];
    writeback_full[mq] = 1'b1;
    writeback_waiting[mq] = 1'b1;
    writeback_line[mq] = mirror_line[s][w];
    mirror_state[s][w] = WAY_PENDING;
    mirror_entry[s][w] = mq;
  endtask

  task automatic on_discard(input logic [3:0] mq);
    beat_t beat;
    if (fill_beats[mq].size() == 0) begin
      fail($sformatf("DISCARD for tag %0d, whose fill has not been taken", mq));
      return;
    end
    beat = fill_beats[mq].pop_front();
    if (!beat.stale)
      fail($sformatf("DISCARD of a current fill of tag %0d (%s)", mq, line_text(beat.line)));
    seen_stale++;
  endtask

  task automatic on_command(input logic [2:0] op, input logic [8:0] s, input logic [3:0] w, input logic [7:0] id, input logic [3:0] mq);
    commands_total++;
    if (trace_memory)
      $display("trace: cycle %0d command op %0d set %h way %0d id %0d mq %0d", cycle, op, s, w, id, mq);
    if (first_command_cycle < 0)
      first_command_cycle = cycle;
    case (op)
      READ_HIT, WRITE_HIT: on_hit(op, s, w, id);
      FILL_READ, FILL_WRITE, FILL_PREFETCH, FILL_ERROR: on_fill(op, s, w, id, mq);
      VICTIM_READ: on_victim(s, w, mq);
      DISCARD: on_discard(mq);
      default: fail($sformatf("unknown command op %0d", op));
    endcase
  endtask

  // MEMORY REQUESTS
  task automatic on_memory_request(input logic [29:0] line, input logic write, input logic prefetch, input logic [3:0] t);
    int way;
    if (trace_memory)
      $display("trace: cycle %0d memory request %h tag %0d write %0d prefetch %0d", cycle, line, t, write, prefetch);
    mc_requests_total++;
    if (cycle - previous_mc_accept < interval_floor)
      fail($sformatf("memory requests %0d edges apart, ISSUE_INTERVAL allows %0d", cycle - previous_mc_accept, interval_floor));
    previous_mc_accept = cycle;

    if (write) begin
      if (prefetch)
        fail("write-back marked as prefetch");
      if (!writeback_waiting[t] || writeback_line[t] != line)
        fail($sformatf("write-back of %s with tag %0d without its VICTIM_READ", line_text(line), t));
      else if (!writeback_full[t])
        fail($sformatf("write-back tag %0d before the data banks took its VICTIM_READ", t));
      else begin
        if (writeback_buffer[t].line != line)
          fail($sformatf("write-back of %s takes buffer %0d holding %h", line_text(line), t, writeback_buffer[t].line));
        memory[line] = writeback_buffer[t].version;
      end
      writeback_full[t] = 1'b0;
      writeback_waiting[t] = 1'b0;
      seen_writebacks++;
      writebacks_total++;
      last_writeback_line = line;
      return;
    end

    if (read_busy[t])
      fail($sformatf("read of %s with tag %0d while that tag's read is outstanding", line_text(line), t));
    for (int u = 0; u < 16; u++) begin
      if (read_busy[u] && !read_stale[u] && read_line[u] == line)
        fail($sformatf("second read of %s (tags %0d and %0d)", line_text(line), u, t));
      if (writeback_waiting[u] && writeback_line[u] == line)
        fail($sformatf("read of %s overtakes its write-back (tag %0d)", line_text(line), u));
    end
    way = mirror_find(line);
    if (way >= 0) begin
      if (mirror_state[set_of(line)][way] == WAY_DIRTY)
        fail($sformatf("read of %s while its dirty copy in way %0d has not been written back", line_text(line), way));
      else if (!mirror_claimed[set_of(line)][way]) begin
        mirror_claimed[set_of(line)][way] = 1'b1;
        mirror_claim_cycle[set_of(line)][way] = cycle;
      end
    end

    if (prefetch) begin
      int same_bank;
      int prefetch_reads;
      same_bank = 0;
      prefetch_reads = 0;
      for (int u = 0; u < 16; u++)
        if (read_busy[u] && !read_stale[u] && read_prefetch[u]) begin
          prefetch_reads++;
          if (read_line[u][8:5] == line[8:5])
            same_bank++;
        end
      if (same_bank >= bank_cap_limit) begin
        string open_reads;
        open_reads = "";
        for (int u = 0; u < 16; u++)
          if (read_busy[u] && !read_stale[u] && read_prefetch[u] && read_line[u][8:5] == line[8:5])
            open_reads = {open_reads, $sformatf(" %h (tag %0d)", read_line[u], u)};
        fail($sformatf("prefetch read of %s (tag %0d) while %0d prefetch reads of DRAM bank %0d are outstanding, BANK_CAP %0d:%s",
                       line_text(line), t, same_bank, line[8:5], bank_cap_limit, open_reads));
      end
      if (prefetch_reads >= 12)
        fail("prefetch read while 12 prefetch reads are outstanding");
    end

    read_busy[t] = 1'b1;
    read_presented[t] = 1'b0;
    read_line[t] = line;
    read_version[t] = memory_of(line);
    read_prefetch[t] = prefetch;
    read_stale[t] = 1'b0;
    read_error[t] = 1'b0;
    if (fill_errors_left > 0 && random_below(100) < fill_error_percent) begin
      read_error[t] = 1'b1;
      fill_errors_left--;
    end
    if (line >= error_line_low && line <= error_line_high)
      read_error[t] = 1'b1;
    read_due[t] = cycle + fill_latency_min + random_below(fill_latency_max - fill_latency_min + 1);
    if (prefetch && prefetch_lines_low <= prefetch_lines_high && (line < prefetch_lines_low || line > prefetch_lines_high))
      prefetch_outside++;
    if (prefetch) begin
      seen_prefetch_issued++;
      mc_prefetch_total++;
    end
  endtask

  task automatic on_fill_taken(input logic [3:0] t, input logic error);
    beat_t beat;
    if (trace_memory)
      $display("trace: cycle %0d fill tag %0d taken%s", cycle, t, read_stale[t] ? " (stale)" : "");
    if (!read_busy[t]) begin
      fail($sformatf("fill tag %0d taken without an outstanding read", t));
      return;
    end
    beat.stale = read_stale[t];
    beat.error = error;
    beat.prefetch = read_prefetch[t];
    beat.line = read_line[t];
    beat.version = read_version[t];
    fill_beats[t].push_back(beat);
    read_busy[t] = 1'b0;
    read_presented[t] = 1'b0;
    fill_showing = 1'b0;
    fills_total++;
    if (error) begin
      last_error_line = read_line[t];
      last_error_valid = 1'b1;
    end
  endtask

  // MBIST WINDOW
  // Set when the run level is raised during traffic. The first request
  // accepted after the margin is the first after the test and the init walk,
  // so every request before it must be complete and the tags are forgotten.
  bit          mbist_window = 1'b0;
  longint      mbist_window_start = 0;
  longint      mbist_resume_cycle = -1;
  int          interval_target = 8;
  longint      interval_change_cycle = 0;


  task automatic mbist_resume_check();
    if (busy_requests != 0 || outstanding_reads() || waiting_writebacks() || queued_beats())
      fail($sformatf("traffic resumed after MBIST with %0d requests, reads=%0d, write-backs=%0d still open",
                     busy_requests, outstanding_reads(), waiting_writebacks()));
    forget_tags();
    mbist_window = 1'b0;
    mbist_resume_cycle = cycle;
  endtask

  // CLOCK EDGE MONITOR
  always @(posedge clk) begin
    cycle++;
    if (cycle > interval_change_cycle + 64)
      interval_floor = interval_target;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (fab_req_ready !== 1'b0)
          fail("fab_req_ready is not 0 while clk is in reset");
        if (db_cmd_valid !== 1'b0)
          fail("db_cmd_valid is not 0 while clk is in reset");
        if (mc_req_valid !== 1'b0)
          fail("mc_req_valid is not 0 while clk is in reset");
        if (mc_fill_ready !== 1'b0)
          fail("mc_fill_ready is not 0 while clk is in reset");
      end
      previous_db_stalled = 1'b0;
      previous_mc_stalled = 1'b0;
    end else begin
      if (reset_edges > 0) begin
        reset_edges = 0;
        release_cycle = cycle;
        idle_seen = 1'b0;
        idle_since_release = 1'b1;
        after_reset_accept_pending = 1'b1;
        first_ready_after_reset = -1;
        first_accept_after_reset = -1;
      end
      monitor_edge();
    end
  end

  task automatic monitor_edge();
    logic [27:0] db_payload;
    logic [35:0] mc_payload;
    db_payload = {db_cmd_op, db_cmd_set, db_cmd_way, db_cmd_id, db_cmd_mq};
    mc_payload = {mc_req_addr, mc_req_write, mc_req_prefetch, mc_req_tag};

    if (x_check_enable) begin
      if ($isunknown({fab_req_ready, db_cmd_valid, mc_req_valid, mc_fill_ready}))
        fail("a control output is unknown after reset");
      if (db_cmd_valid && $isunknown(db_payload))
        fail("data-bank command payload unknown while valid");
      if (mc_req_valid && $isunknown(mc_payload))
        fail("memory request payload unknown while valid");
    end

    // init walk and stale-fill drain after a reset
    if (!idle_seen) begin
      if (fab_req_ready)
        fail("fab_req_ready is 1 before mc_fill_idle was sampled high after reset");
      if (mc_req_valid)
        fail("memory request before mc_fill_idle was sampled high after reset");
    end
    // two synchronizer edges, 257 of the init walk and the ready flop
    if (!mc_fill_idle)
      idle_since_release = 1'b0;
    if (fab_req_ready && cycle - release_cycle < 260)
      fail($sformatf("fab_req_ready is 1 %0d edges after reset release, before the init walk can end", cycle - release_cycle));
    if (fab_req_ready && first_ready_after_reset < 0) begin
      first_ready_after_reset = cycle;
      if (idle_since_release && cycle - release_cycle != 260)
        fail($sformatf("fab_req_ready rose %0d edges after reset release with no fill to drain, expected 260",
                       cycle - release_cycle));
      for (int t = 0; t < 16; t++)
        foreach (fill_beats[t][k])
          if (fill_beats[t][k].stale)
            fail($sformatf("fab_req_ready rose with the DISCARD of stale fill tag %0d not yet taken", t));
    end
    if (mc_fill_idle)
      idle_seen = 1'b1;
    if (ready_previous && !fab_req_ready)
      ready_fall_cycle = cycle;
    if (!ready_previous && fab_req_ready && ready_fall_cycle >= 0)
      ready_low_cycles = cycle - ready_fall_cycle;
    ready_previous = fab_req_ready;

    // valid held until taken, payload unchanged
    if (previous_db_stalled && (!db_cmd_valid || db_payload != previous_db_payload))
      fail("data-bank command dropped or changed while db_cmd_ready was low");
    if (previous_mc_stalled && (!mc_req_valid || mc_payload != previous_mc_payload))
      fail("memory request dropped or changed while mc_req_ready was low");
    previous_db_stalled = db_cmd_valid && !db_cmd_ready;
    previous_db_payload = db_payload;
    previous_mc_stalled = mc_req_valid && !mc_req_ready;
    previous_mc_payload = mc_payload;

    if (mc_fill_valid && mc_fill_ready)
      on_fill_taken(mc_fill_tag, mc_fill_error);
    if (db_cmd_valid && db_cmd_ready)
      on_command(db_cmd_op, db_cmd_set, db_cmd_way, db_cmd_id, db_cmd_mq);
    if (mc_req_valid && mc_req_ready)
      on_memory_request(mc_req_addr, mc_req_write, mc_req_prefetch, mc_req_tag);
    if (fab_req_valid && fab_req_ready) begin
      if (mbist_window && cycle > mbist_window_start + 64)
        mbist_resume_check();
      on_accept(fab_req_addr, fab_req_id, fab_req_write);
      presented = 1'b0;
      void'(pending_requests.pop_front());
    end

    if (cycle % 128 == 0) begin
      for (int id = 1; id < 256; id++)
        if (request_busy[id] && cycle - request_cycle[id] > request_age_limit)
          fail($sformatf("request ID %0d for %s accepted at cycle %0d is still open", id,
                         line_text(request_line[id]), request_cycle[id]));
    end
  endtask

  // AHB AND TAP OUTPUTS
  // The slave holds hreadyout low through its reset, so that no transfer is
  // taken while the logic behind the port is in reset (not the AMBA default).
  int hclk_reset_edges = 0;
  bit hclk_reset_reported = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_reset_edges++;
      if (hclk_reset_edges >= 2 && !hclk_reset_reported && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("AHB slave drives hreadyout=%b hresp=%b while hresetn is low, expected 0 and OKAY", ahb_hreadyout, ahb_hresp));
        hclk_reset_reported = 1'b1;
      end
    end else begin
      hclk_reset_edges = 0;
      hclk_reset_reported = 1'b0;
      if (x_check_enable && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp unknown after reset");
    end
  end

  // AHB-Lite ERROR: a first cycle (hresp high, hreadyout low) is followed at once by the second
  // (both high), and no second cycle comes without a first, also when hresetn falls between them.
  // The outputs are unknown at power-up until the first hclk edge with hresetn low, so the monitor
  // starts at the edge after it.
  logic ahb_error_first = 1'b0;
  bit   ahb_reset_acted = 1'b0;

  always @(posedge hclk) begin
    if (ahb_reset_acted) begin
      if (ahb_error_first && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
        fail($sformatf("ERROR's first cycle followed by hresp=%b hreadyout=%b, expected its second cycle",
                       ahb_hresp, ahb_hreadyout));
      if (!ahb_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("ERROR's second cycle without its first");
      ahb_error_first = (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0);
    end
    if (!hresetn)
      ahb_reset_acted = 1'b1;
  end

  always @(posedge tck) begin
    if (x_check_enable && trst_n && $isunknown(tap_tdo))
      fail("tap_tdo unknown after reset");
  end

  // PORT DRIVERS
  // Inputs change at the falling edge of clk and are sampled at the rising edge.
  logic [255:0] feed_rd_expected;
  logic [31:0]  feed_sb_expected;
  int           feed_edges = 0;
  logic [287:0] feed_previous;
  longint       feed_toggles = 0;

  initial begin
    fab_req_valid = 1'b0;
    fab_req_addr = '0;
    fab_req_id = '0;
    fab_req_write = 1'b0;
    db_cmd_ready = 1'b1;
    mc_req_ready = 1'b1;
    mc_fill_valid = 1'b0;
    mc_fill_tag = '0;
    mc_fill_error = 1'b0;
    mc_fill_idle = 1'b1;
    gpu_rd_in = '0;
    gpu_sb_in = '0;
    for (int id = 0; id < 256; id++)
      request_busy[id] = 1'b0;
    for (int t = 0; t < 16; t++) begin
      read_busy[t] = 1'b0;
      writeback_full[t] = 1'b0;
      writeback_waiting[t] = 1'b0;
    end
    for (int s = 0; s < 512; s++)
      for (int w = 0; w < 16; w++) begin
        mirror_state[s][w] = WAY_INVALID;
        mirror_claimed[s][w] = 1'b0;
      end
  end

  function automatic int free_id();
    for (int k = 0; k < 255; k++) begin
      int id;
      id = (next_id + k - 1) % 255 + 1;
      if (!request_busy[id]) begin
        next_id = id % 255 + 1;
        return id;
      end
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    // feedthrough: one flop on clk, no reset
    if (feed_edges >= 2 && feed_check_enable) begin
      if (gpu_rd_out !== feed_rd_expected || gpu_sb_out !== feed_sb_expected)
        fail($sformatf("feedthrough output is not the input of one cycle before (rst_n=%0d)", rst_n));
    end
    feed_edges++;
    feed_toggles += $countones({gpu_rd_out, gpu_sb_out} ^ feed_previous);
    feed_previous = {gpu_rd_out, gpu_sb_out};
    feed_rd_expected = {random64(), random64(), random64(), random64()};
    feed_sb_expected = random64() >> 32;
    gpu_rd_in = feed_rd_expected;
    gpu_sb_in = feed_sb_expected;

    // fabric requests
    if (!presented) begin
      fab_req_valid = 1'b0;
      if (traffic_enable && pending_requests.size() != 0 && gap_waited < int'(pending_requests[0].gap)) begin
        gap_waited++;
      end else if (traffic_enable && pending_requests.size() != 0 && random_below(100) >= fabric_idle_percent) begin
        int id;
        if (pending_requests[0].id != 0)
          id = request_busy[pending_requests[0].id] ? 0 : int'(pending_requests[0].id);
        else
          id = free_id();
        if (id != 0) begin
          fab_req_valid = 1'b1;
          fab_req_addr = pending_requests[0].addr;
          fab_req_write = pending_requests[0].write;
          fab_req_id = 8'(id);
          presented = 1'b1;
          gap_waited = 0;
        end
      end
    end

    // memory controller
    mc_req_ready = random_below(100) < mc_ready_percent;
    if (!fill_showing) begin
      int start;
      mc_fill_valid = 1'b0;
      start = random_below(16);
      for (int k = 0; k < 16; k++) begin
        int t;
        t = (start + k) % 16;
        if (read_busy[t] && !read_presented[t] && cycle >= read_due[t]
            && (t == fill_pass_tag || !(read_stale[t] ? hold_stale : hold_fills))) begin
          mc_fill_valid = 1'b1;
          mc_fill_tag = 4'(t);
          mc_fill_error = read_error[t];
          read_presented[t] = 1'b1;
          fill_showing = 1'b1;
          break;
        end
      end
    end
    mc_fill_idle = !outstanding_reads();

    // data banks
    db_cmd_ready = (cycle < db_stall_until) ? 1'b0 : (random_below(100) < db_ready_percent);
  end


  // REGISTER ACCESS
  task automatic reg_transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    logic timed_out;
    u_ahb.transfer(write, addr, wdata, 3'd2, rdata, error, timed_out);
    if (timed_out)
      fail($sformatf("AHB %s of %h never ended", write ? "write" : "read", addr));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    logic error;
    reg_transfer(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("AHB read of %h answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    if (addr == REG_ISSUE_INTERVAL) begin
      int next;
      next = (data[3:0] == 0) ? 1 : int'(data[3:0]);
      interval_target = next;
      if (next < interval_floor)
        interval_floor = next;
      interval_change_cycle = cycle + 100000;
    end
    if (addr == REG_BANK_CAP && int'(data[2:0]) > bank_cap_limit)
      bank_cap_limit = int'(data[2:0]);
    if (addr == REG_CTRL) begin
      ctrl_shadow = data[1:0];
      if (data[0])
        prefetch_on_since_clear = 1'b1;
    end
    reg_transfer(1'b1, addr, data, ignored, error);
    if (error)
      fail($sformatf("AHB write of %h answered ERROR", addr));
    if (addr == REG_ISSUE_INTERVAL)
      interval_change_cycle = cycle;
    if (addr == REG_BANK_CAP)
      bank_cap_limit = int'(data[2:0]);
    if (addr == REG_COUNTER_CLEAR)
      clear_seen();
  endtask

  task automatic reg_expect(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, value, mask));
  endtask

  task automatic clear_seen();
    prefetch_on_since_clear = ctrl_shadow[0];
    seen_hits = 0;
    seen_demand_misses = 0;
    seen_prefetch_issued = 0;
    seen_prefetch_useful = 0;
    seen_writebacks = 0;
    seen_stale = 0;
    seen_fill_errors = 0;
    last_error_valid = 1'b0;
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5046_4501, "ID");
    reg_expect(REG_CLK_UP, 32'h1, 32'h1, "CLK_UP");
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL");
    reg_expect(REG_ISSUE_INTERVAL, 32'hF, 32'h8, "ISSUE_INTERVAL");
    reg_expect(REG_BANK_CAP, 32'h7, 32'h2, "BANK_CAP");
    reg_expect(REG_DEAD_THRESHOLD, 32'hF, 32'h8, "DEAD_THRESHOLD");
    reg_expect(REG_ERROR_INJECT, 32'h1F, 32'h0, "ERROR_INJECT");
    reg_expect(REG_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG");
  endtask

  // TAP ACCESS
  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.scan_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
    u_tap.scan_dr(length, value, captured);
  endtask

  task automatic check_idcode(input bit load_ir);
    logic [127:0] captured;
    if (load_ir)
      tap_ir(IR_IDCODE);
    tap_dr(32, '0, captured);
    if (captured[31:0] !== 32'h1A7E_0001)
      fail($sformatf("IDCODE reads %h, expected 1a7e0001", captured[31:0]));
  endtask

  task automatic mbist_run_level(input logic level);
    logic [127:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'd0, level}, captured);
  endtask

  task automatic mbist_status(output logic [127:0] status);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(128, '0, status);
  endtask

  // Polls the status until busy reads 0, and returns it.
  task automatic mbist_wait(input int polls, output logic [127:0] status);
    for (int k = 0; k < polls; k++) begin
      mbist_status(status);
      if (!status[0])
        return;
    end
    fail("MBIST status still busy after polling");
  endtask

  // TRAFFIC
  task automatic send(input logic [29:0] line, input logic write, input int gap = 0, input int id = 0);
    request_t request;
    request.addr = addr_of(line) | 36'(random_below(64));
    request.write = write;
    request.gap = 8'(gap);
    request.id = 8'(id);
    pending_requests.push_back(request);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(input longint limit = 100000);
    longint start;
    start = cycle;
    while (pending_requests.size() != 0 || presented) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests still waiting to be accepted", pending_requests.size()));
        return;
      end
    end
  endtask

  // Waits until every request, read, write-back and fill has ended and the
  // ports have been quiet for idle_cycles.
  task automatic wait_quiet(input int idle_cycles = 64, input longint limit = 60000);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    wait_sent(limit);
    while (quiet < idle_cycles) begin
      @(negedge clk);
      if (busy_requests == 0 && !outstanding_reads() && !waiting_writebacks() && !queued_beats()
          && !db_cmd_valid && !mc_req_valid && !mc_fill_valid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d requests open, reads=%0d, write-backs=%0d, beats=%0d",
                       limit, busy_requests, outstanding_reads(), waiting_writebacks(), queued_beats()));
        return;
      end
    end
  endtask

  task automatic wait_request_done(input longint limit = 20000);
    longint start;
    start = cycle;
    wait_sent(limit);
    while (busy_requests != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("request not answered");
        return;
      end
    end
  endtask

  task automatic wait_ready(input longint limit);
    longint start;
    start = cycle;
    while (fab_req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fab_req_ready not 1 within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Counters against the events seen since the last clear, at a quiet time.
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] dropped;
    reg_expect(REG_DEMAND_HITS, '1, seen_hits, "DEMAND_HITS");
    reg_expect(REG_DEMAND_MISSES, '1, seen_demand_misses, "DEMAND_MISSES");
    reg_expect(REG_PREFETCH_ISSUED, '1, seen_prefetch_issued, "PREFETCH_ISSUED");
    reg_expect(REG_WRITEBACKS, '1, seen_writebacks, "WRITEBACKS");
    reg_expect(REG_STALE_FILLS, '1, seen_stale, "STALE_FILLS");
    reg_expect(REG_FILL_ERRORS, '1, seen_fill_errors, "FILL_ERRORS");
    reg_read(REG_PREFETCH_USEFUL, value);
    $display("note: PREFETCH_USEFUL %0d, first uses seen %0d, demand hits %0d, demand misses %0d", value, seen_prefetch_useful, seen_hits, seen_demand_misses);
    reg_read(REG_PREFETCH_DROPPED, dropped);
    if (!prefetch_on_since_clear && dropped != 0)
      fail($sformatf("PREFETCH_DROPPED reads %0d with prefetch off since the last clear", dropped));
    if (dropped > 31 * seen_demand_misses)
      fail($sformatf("PREFETCH_DROPPED reads %0d, more than 31 candidates for each of %0d demand misses", dropped, seen_demand_misses));
    if (value < seen_prefetch_useful || value > seen_prefetch_useful + seen_demand_misses)
      fail($sformatf("PREFETCH_USEFUL reads %0d, the commands show %0d first uses and %0d demand misses",
                     value, seen_prefetch_useful, seen_demand_misses));
  endtask

  // End of every run: traffic drained, no claimed way left, status idle.
  task automatic final_checks();
    hold_fills = 1'b0;
    hold_stale = 1'b0;
    db_stall_until = 0;
    db_ready_percent = 100;
    mc_ready_percent = 100;
    traffic_enable = 1'b1;
    wait_quiet(200);
    if (claims_open() != 0)
      fail($sformatf("%0d ways whose lines were read again from memory were never refilled", claims_open()));
    reg_expect(REG_STATUS, 32'h1FFF, 32'h1, "STATUS when quiet");
    check_counters();
  endtask

  // RESETS
  task automatic power_on(input bit tck_running = 1'b1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tck_enable = tck_running;
    #200.0;
    @(negedge hclk);
    hresetn = 1'b1;
    #20.0;
    trst_n = 1'b1;
    #20.0;
    tck_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    feed_check_enable = 1'b1;
    wait_ready(5000);
    x_check_enable = 1'b1;
    u_tap.to_idle();
  endtask

  // TEST BUILDING BLOCKS
  function automatic logic [29:0] random_line(input int tags, input int tag_base, input int sets);
    logic [7:0] set_index;
    set_index = 8'((random_below(sets) * 37 + 11) % 256);
    return line_at(21'(tag_base + random_below(tags)), random_below(2) != 0, set_index);
  endfunction

  task automatic random_traffic(input int count, input int tags, input int tag_base, input int sets, input int write_percent);
    for (int k = 0; k < count; k++)
      send(random_line(tags, tag_base, sets), random_below(100) < write_percent);
  endtask

  // Fills one set with 16 lines of the given tags; a write leaves the way dirty.
  task automatic fill_set(input logic bank, input logic [7:0] set_index, input int tag_base, input bit dirty);
    for (int k = 0; k < 16; k++)
      send(line_at(21'(tag_base + k), bank, set_index), dirty);
    wait_quiet(16);
  endtask

  // the ID that the driver gives the next request
  function automatic int peek_id();
    for (int k = 0; k < 255; k++) begin
      int id;
      id = (next_id + k - 1) % 255 + 1;
      if (!request_busy[id])
        return id;
    end
    return 0;
  endfunction

  // REGION TRAINING
  // The first lines of each region are read once and their fills answered
  // with an error, so the footprints are trained while no line stays in the
  // tags. Forty other regions then push them out of the active set into the
  // training table. The table has two ways per set (region bits [8:0]), so
  // callers keep the trained regions off the table sets of earlier fillers.
  task automatic train_regions(input logic [29:0] base, input int regions, input int lines, input logic [29:0] filler);
    error_line_low = base;
    error_line_high = base + 30'(regions * 32 - 1);
    for (int r = 0; r < regions; r++)
      for (int k = 0; k < lines; k++)
        send(base + 30'(r * 32 + k), 1'b0);
    wait_quiet(32);
    error_line_low = 30'h3FFF_FFFF;
    error_line_high = 30'h0;
    for (int r = 0; r < 40; r++) begin
      send(filler + 30'(r * 32), 1'b0);
      send(filler + 30'(r * 32 + 1), 1'b0);
    end
    wait_quiet(32);
  endtask

  function automatic int status_prefetch_entries(input logic [31:0] status);
    return int'(status[12:9]);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    longint start_prefetch;
    longint start_accepted;
    int figure;
    logic [29:0] hit_base;
    logic [29:0] lap_base;

    power_on();
    hit_base = 30'h0100_0000;
    lap_base = 30'h0200_0000;
    fill_latency_min = 8;
    fill_latency_max = 24;

    // steady hits alternating tag banks; the first hit on each line writes its set
    reg_write(REG_ISSUE_INTERVAL, 1);
    for (int k = 0; k < 1100; k++)
      send(hit_base + 30'(k), k % 4 == 0);
    wait_quiet(32);
    for (int k = 0; k < 1100; k++)
      send(hit_base + 30'(k), k % 2 == 1);
    wait_cycles(40);
    start_cycle = cycle;
    start_count = accepted_total;
    wait_cycles(1000);
    figure = int'((accepted_total - start_count) * 1000 / (cycle - start_cycle));
    $display("FIGURE accept_per_kcycle %0d", figure);
    if (figure < 1000)
      fail($sformatf("accept_per_kcycle %0d, the specification asks for 1000", figure));
    wait_quiet(32);

    // full load: footprints of 192 regions trained and stored, then a hit
    // stream at one request a cycle with a demand miss on the first line of
    // a region every 24 requests, each sending up to four prefetches, so
    // memory is asked for more than the channel's share, mostly by prefetch
    train_regions(lap_base, 192, 8, lap_base + 30'h0001_0000);
    reg_write(REG_ISSUE_INTERVAL, 8);
    fill_latency_min = 20;
    fill_latency_max = 60;
    for (int r = 0; r < 192; r++) begin
      send(lap_base + 30'(r * 32), r % 4 == 0);
      for (int k = 0; k < 23; k++)
        send(hit_base + 30'((r * 23 + k) % 1100), k % 4 == 1);
    end
    wait_cycles(300);
    start_cycle = cycle;
    start_count = mc_requests_total;
    start_prefetch = mc_prefetch_total;
    start_accepted = accepted_total;
    feed_toggles = 0;
    $display("FIGURE stream_start_ns %0d", $time);
    wait_cycles(4000);
    $display("FIGURE stream_end_ns %0d", $time);
    figure = int'((mc_requests_total - start_count) * 1000 / (cycle - start_cycle));
    $display("FIGURE fill_per_kcycle %0d", figure);
    $display("note: %0d of %0d memory requests in the window were prefetch reads, %0d requests accepted in %0d cycles",
             mc_prefetch_total - start_prefetch, mc_requests_total - start_count, accepted_total - start_accepted,
             cycle - start_cycle);
    if (figure < 124 || figure > 126)
      fail($sformatf("fill_per_kcycle %0d, the specification's bound is 124 to 126", figure));
    if ((mc_prefetch_total - start_prefetch) * 2 < (mc_requests_total - start_count))
      fail("prefetch reads are less than half of the memory requests in the full-load window");
    // A full miss queue holds the ingress now and then, so the stream takes somewhat less than one a cycle.
    if ((accepted_total - start_accepted) * 4 < (cycle - start_cycle) * 3)
      fail($sformatf("%0d requests accepted in %0d cycles of the full-load window", accepted_total - start_accepted,
                     cycle - start_cycle));
    if (feed_toggles * 4 < (cycle - start_cycle) * 288)
      fail($sformatf("feedthrough outputs toggled %0d times in %0d cycles, a quarter of the bits each cycle expected",
                     feed_toggles, cycle - start_cycle));
    if (pending_requests.size() == 0)
      fail("the full-load stream ended inside its window");

    final_checks();
  endtask

  // LATENCY
  task automatic measure_one(input logic [29:0] line, input logic write, input bit counts, inout int longest);
    int latency;
    wait_quiet(24);
    send(line, write);
    wait_request_done();
    wait_quiet(24);
    latency = int'(first_command_cycle - last_accept_cycle);
    if (counts) begin
      if (latency > longest)
        longest = latency;
      if (latency > 6)
        fail($sformatf("lookup of %s took %0d edges to its command, at most 6 allowed", line_text(line), latency));
    end
  endtask

  task automatic test_latency();
    int longest;
    longest = 0;
    power_on();
    reg_write(REG_CTRL, 32'h2);
    for (int k = 0; k < 8; k++) begin
      logic [29:0] line;
      line = line_at(21'h1000 + 21'(k), k[0], 8'(k * 9));
      measure_one(line, 1'b0, 1'b0, longest);
      measure_one(line, 1'b0, 1'b1, longest);
      measure_one(line, 1'b1, 1'b1, longest);
      measure_one(line, 1'b0, 1'b1, longest);
    end

    // misses whose dirty victim read is the first command
    fill_set(1'b0, 8'h21, 'h2000, 1'b1);
    fill_set(1'b1, 8'h21, 'h2000, 1'b1);
    for (int k = 0; k < 4; k++) begin
      measure_one(line_at(21'h2100 + 21'(k), 1'b0, 8'h21), 1'b0, 1'b1, longest);
      measure_one(line_at(21'h2100 + 21'(k), 1'b1, 8'h21), 1'b1, 1'b1, longest);
    end

    $display("FIGURE lookup_cycles %0d", longest);
    dead_block_check();
    live_signature_check();
    final_checks();
  endtask

  // DEAD-BLOCK PREDICTION
  // A requester reads 12 lines of one sampled set with one line offset, one
  // at a time: the last four evict sampler entries unused, so its signature
  // counts up to dead. In a set of another region, 15 lines of a live
  // requester and one line D of the dead requester are all re-referenced;
  // the next miss must take D, the only dead way, where the re-reference
  // values alone would age all ways and take way 0. A prediction made in the
  // reserved counter cycle is unknown, so D is tried in three sets.
  task automatic dead_requester_check(input logic [7:0] requester, input logic [7:0] sampled_set, input int tag_base);
    int dead_first;
    dead_first = 0;
    for (int k = 0; k < 12; k++) begin
      send(line_at(21'(tag_base + k), 1'b0, sampled_set), 1'b0, 0, requester);
      wait_quiet(24);
    end
    for (int trial = 0; trial < 3; trial++) begin
      logic [7:0] set_index;
      int id;
      set_index = {4'h2 + 4'(trial), sampled_set[3:0]};
      for (int k = 0; k < 15; k++)
        send(line_at(21'(tag_base + 'h100 + k), 1'b0, set_index), 1'b0, 0, 8'h33);
      send(line_at(21'(tag_base + 'h180), 1'b0, set_index), 1'b0, 0, requester);
      wait_quiet(24);
      for (int k = 0; k < 15; k++)
        send(line_at(21'(tag_base + 'h100 + k), 1'b0, set_index), 1'b0, 0, 8'h33);
      send(line_at(21'(tag_base + 'h180), 1'b0, set_index), 1'b0, 0, requester);
      wait_quiet(24);
      id = peek_id();
      send(line_at(21'(tag_base + 'h200), 1'b0, set_index), 1'b0, 0, id);
      wait_quiet(24);
      if (completion_way[id] == 4'(mirror_find(line_at(21'(tag_base + 'h200), 1'b0, set_index)))
          && mirror_find(line_at(21'(tag_base + 'h180), 1'b0, set_index)) < 0)
        dead_first++;
    end
    if (dead_first == 0)
      fail($sformatf("a line of requester %h, trained dead, was never the victim ahead of the re-reference order", requester));
  endtask

  // Requesters 0x5A and 0x48 differ in ID bits [4:1], which select the
  // counter within its word in one of the tables.
  task automatic dead_block_check();
    dead_requester_check(8'h5A, 8'h05, 'h7000);
    dead_requester_check(8'h48, 8'h06, 'h7800);
  endtask

  // Requester 0x6B reads eight lines in each of two sampled sets of bank 1
  // that differ only in line bit 3 (sets 0b and 0f), so each set fills its
  // own eight sampler entries and nothing is evicted, and then reads the
  // sixth line of each set again, a sampler hit. Neither signature may
  // become dead even with DEAD_THRESHOLD 3, so in three sets of its first
  // offset a line of 0x6B must survive the next miss, which takes way 0 by
  // the re-reference order. The tags have line bit 20 set, so that every
  // sampler entry stores a one in that tag bit.
  task automatic live_signature_check();
    reg_write(REG_DEAD_THRESHOLD, 3);
    for (int k = 0; k < 8; k++) begin
      send(line_at(21'h7C00 + 21'(k), 1'b1, 8'h0B), 1'b0, 0, 8'h6B);
      wait_quiet(24);
      send(line_at(21'h7C10 + 21'(k), 1'b1, 8'h0F), 1'b0, 0, 8'h6B);
      wait_quiet(24);
    end
    send(line_at(21'h7C05, 1'b1, 8'h0B), 1'b0, 0, 8'h6B);
    wait_quiet(24);
    send(line_at(21'h7C15, 1'b1, 8'h0F), 1'b0, 0, 8'h6B);
    wait_quiet(24);
    for (int trial = 0; trial < 3; trial++) begin
      logic [7:0] set_index;
      set_index = 8'h2B + 8'(trial * 8'h10);
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 15; k++)
          send(line_at(21'h7500 + 21'(k), 1'b1, set_index), 1'b0, 0, 8'h33);
        send(line_at(21'h7580, 1'b1, set_index), 1'b0, 0, 8'h6B);
        wait_quiet(24);
      end
      send(line_at(21'h7600, 1'b1, set_index), 1'b0);
      wait_quiet(24);
      if (mirror_find(line_at(21'h7580, 1'b1, set_index)) < 0)
        fail($sformatf("a line of requester 0x6B, whose sampler entries were never evicted, was the victim in set %h", set_index));
    end
    reg_write(REG_DEAD_THRESHOLD, 8);
  endtask

  // HAZARDS
  // Prepares a set whose only way with the largest re-reference value is the
  // dirty line victim: victim written first, then 15 lines read and hit.
  task automatic prepare_dirty_victim(input logic bank, input logic [7:0] set_index, input int tag_base, output logic [29:0] victim);
    victim = line_at(21'(tag_base), bank, set_index);
    send(victim, 1'b1);
    for (int k = 1; k < 16; k++)
      send(line_at(21'(tag_base + k), bank, set_index), 1'b0);
    wait_quiet(16);
    for (int k = 1; k < 16; k++)
      send(line_at(21'(tag_base + k), bank, set_index), 1'b0);
    wait_quiet(16);
  endtask

  task automatic test_hazards();
    logic [29:0] victim;
    longint writebacks_before;
    power_on();

    // R4: a write hit that changes only the state, then the eviction of the
    // line (way 0, all ways re-referenced, so aging picks the lowest way)
    reg_write(REG_CTRL, 32'h0);
    for (int k = 0; k < 16; k++)
      send(line_at(21'h3400 + 21'(k), 1'b1, 8'h90), 1'b0);
    wait_quiet(16);
    for (int k = 0; k < 16; k++)
      send(line_at(21'h3400 + 21'(k), 1'b1, 8'h90), 1'b0);
    wait_quiet(16);
    send(line_at(21'h3400, 1'b1, 8'h90), 1'b1);
    wait_quiet(16);
    writebacks_before = writebacks_total;
    send(line_at(21'h3410, 1'b1, 8'h90), 1'b0);
    wait_quiet(16);
    if (writebacks_total != writebacks_before + 1 || last_writeback_line != line_at(21'h3400, 1'b1, 8'h90))
      fail("R4: the line written by a hit was evicted without its write-back");
    send(line_at(21'h3400, 1'b1, 8'h90), 1'b0);
    wait_quiet(16);
    reg_write(REG_CTRL, 32'h3);

    // R1: back-to-back demands for one absent line, at gaps of 0 to 6 cycles
    for (int gap = 0; gap < 7; gap++) begin
      logic [29:0] line;
      line = line_at(21'h3000 + 21'(gap), gap[0], 8'(40 + gap));
      send(line, 1'b0);
      send(line, gap[1], gap);
      send(line, 1'b1);
    end
    wait_quiet(32);

    // R1 with a prefetch: demands for the lines that a trigger sends, at
    // spacings that put them before, beside and after the candidates
    reg_write(REG_ISSUE_INTERVAL, 1);
    train_regions(30'h00C0_0000, 6, 32, 30'h00D0_0000);
    reg_write(REG_ISSUE_INTERVAL, 8);
    for (int r = 0; r < 6; r++) begin
      send(30'h00C0_0000 + 30'(r * 32), 1'b0);
      for (int k = 1; k <= 6; k++)
        send(30'h00C0_0000 + 30'(r * 32 + k), k == 3, r * 3);
      wait_quiet(16);
    end

    // a trigger on a trained region never tried: four prefetch reads, the
    // lines after the miss; after their first use, a second miss sends the
    // next sixteen
    reg_write(REG_ISSUE_INTERVAL, 1);
    train_regions(30'h00E0_2000, 2, 32, 30'h00E1_4000);
    begin
      longint prefetch_before;
      prefetch_before = mc_prefetch_total;
      send(30'h00E0_2000, 1'b0, 0, 8'h41);
      wait_quiet(64);
      if (mc_prefetch_total - prefetch_before != 4)
        fail($sformatf("an untried region sent %0d prefetch reads, expected 4", mc_prefetch_total - prefetch_before));
      for (int k = 1; k <= 4; k++)
        send(30'h00E0_2000 + 30'(k), 1'b0, 0, 8'h41);
      wait_quiet(32);
      prefetch_before = mc_prefetch_total;
      prefetch_lines_low = 30'h00E0_2006;
      prefetch_lines_high = 30'h00E0_2015;
      prefetch_outside = 0;
      send(30'h00E0_2005, 1'b0, 0, 8'h41);
      wait_quiet(64);
      prefetch_lines_low = 30'h3FFF_FFFF;
      prefetch_lines_high = 30'h0;
      if (mc_prefetch_total - prefetch_before < 12 || mc_prefetch_total - prefetch_before > 16 || prefetch_outside != 0)
        fail($sformatf("a region with every prefetch used sent %0d prefetch reads, %0d of them outside the next 16 lines; 12 to 16 expected (16, less those dropped at the limit of 12 entries)",
                       mc_prefetch_total - prefetch_before, prefetch_outside));
    end

    // a demand for a prefetched line whose fill is taken 0 to 8 cycles after
    // the demand is accepted, so across its lookup from C1 to C5
    train_regions(30'h00F0_2000, 9, 8, 30'h00F1_4000);
    for (int k = 0; k < 9; k++) begin
      int tag;
      logic [29:0] target;
      hold_fills = 1'b1;
      send(30'h00F0_2000 + 30'(k * 32), 1'b0);
      wait_cycles(150);
      tag = -1;
      for (int t = 0; t < 16; t++)
        if (tag < 0 && read_busy[t] && read_prefetch[t] && !read_stale[t] && read_line[t][29:5] == 25'((30'h00F0_2000 >> 5) + k)) begin
          tag = t;
          target = read_line[t];
        end
      if (tag < 0) begin
        fail($sformatf("no prefetch read outstanding for trained region %0d", k));
      end else begin
        send(target, k % 3 == 1);
        wait_cycles(k);
        fill_pass_tag = tag;
        wait_cycles(20);
      end
      fill_pass_tag = -1;
      hold_fills = 1'b0;
      wait_quiet(16);
    end

    // writes that merge into the four prefetch entries of an untried region,
    // two of them before their reads are issued (BANK_CAP 2) and two after
    train_regions(30'h00E0_2040, 2, 32, 30'h00E1_8000);
    for (int r = 0; r < 2; r++) begin
      hold_fills = 1'b1;
      send(30'h00E0_2040 + 30'(r * 32), 1'b0);
      wait_cycles(100);
      for (int k = 1; k <= 4; k++)
        send(30'h00E0_2040 + 30'(r * 32 + k), r == 0 || k % 2 == 0);
      wait_cycles(60);
      hold_fills = 1'b0;
      wait_quiet(16);
    end

    // a write that merges into a prefetch entry of bank 0 that took the last
    // free entry: fourteen misses of bank 0 and the trigger hold entries 0 to
    // 14, line 1 of the region is present, so the probe of line 2 takes the
    // last one
    send(30'h00E0_3001, 1'b0);
    wait_quiet(16);
    train_regions(30'h00E0_3000, 1, 8, 30'h00E1_C000);
    hold_fills = 1'b1;
    for (int k = 0; k < 14; k++)
      send(line_at(21'h3D00 + 21'(k), 1'b0, 8'(8'hE0 + k)), 1'b0);
    wait_cycles(100);
    send(30'h00E0_3000, 1'b0);
    wait_cycles(150);
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[8:4] != 5'd16 || status_prefetch_entries(status) != 1)
        fail($sformatf("STATUS shows %0d entries, %0d of them prefetches, after a trigger into the last free entry; 16 and 1 expected",
                       status[8:4], status_prefetch_entries(status)));
    end
    send(30'h00E0_3002, 1'b1);
    wait_cycles(60);
    hold_fills = 1'b0;
    wait_quiet(16);

    // demands, writes among them, that merge into prefetch entries whose fills are held
    for (int r = 0; r < 6; r++) begin
      hold_fills = 1'b1;
      send(30'h00C0_0000 + 30'(r * 32 + 16), 1'b0);
      wait_cycles(80);
      for (int k = 17; k <= 21; k++)
        send(30'h00C0_0000 + 30'(r * 32 + k), (k + r) % 2 == 0, r);
      wait_cycles(60);
      hold_fills = 1'b0;
      wait_quiet(16);
    end
    reg_write(REG_ISSUE_INTERVAL, 8);

    // case 4 and R2: two misses in one set a cycle apart, then a burst into one set
    for (int gap = 0; gap < 4; gap++) begin
      send(line_at(21'h3100 + 21'(gap), 1'b0, 8'h60), 1'b0);
      send(line_at(21'h3180 + 21'(gap), 1'b0, 8'h60), 1'b0, gap);
      send(line_at(21'h3100 + 21'(gap), 1'b1, 8'h61), 1'b1);
      send(line_at(21'h3180 + 21'(gap), 1'b0, 8'h61), 1'b0);
    end
    wait_quiet(32);
    for (int k = 0; k < 48; k++) begin
      send(line_at(21'h3200 + 21'(k), 1'b0, 8'h70), k % 3 == 0);
      send(line_at(21'h3300 + 21'(k % 8), 1'b1, 8'(k)), 1'b0);
    end
    wait_quiet(32);

    // R3 and second-review case 1: a read close behind the eviction of its
    // dirty line, with the write-back held back by a long issue interval
    reg_write(REG_ISSUE_INTERVAL, 15);
    for (int gap = 0; gap < 6; gap++) begin
      prepare_dirty_victim(gap[0], 8'(8'hA0 + gap), 'h3500 + gap * 32, victim);
      writebacks_before = writebacks_total;
      send(line_at(21'h3600 + 21'(gap), gap[0], 8'(8'hA0 + gap)), 1'b0);
      send(victim, gap[1], gap);
      for (int k = 0; k < 6; k++)
        send(line_at(21'h3700 + 21'(k), !gap[0], 8'(k * 3)), 1'b0);
      wait_quiet(32);
      if (writebacks_total == writebacks_before || last_writeback_line != victim)
        fail($sformatf("R3: the dirty victim %s was not written back", line_text(victim)));
    end

    // the same with prefetch and prediction on, with streams in the other bank
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ISSUE_INTERVAL, 8);
    for (int gap = 0; gap < 4; gap++) begin
      prepare_dirty_victim(1'b0, 8'(8'hB0 + gap), 'h3800 + gap * 32, victim);
      for (int k = 0; k < 64; k++)
        send(30'h0300_0000 + 30'(gap * 256 + 2 * k + 1), 1'b0);
      send(line_at(21'h3900 + 21'(gap), 1'b0, 8'(8'hB0 + gap)), 1'b0);
      send(victim, 1'b0, gap);
      wait_quiet(32);
    end

    // second-review case 3: a miss with a dirty victim while the queue is nearly full
    reg_write(REG_CTRL, 32'h0);
    fill_set(1'b1, 8'hC8, 'h3A00, 1'b1);
    hold_fills = 1'b1;
    for (int k = 0; k < 15; k++)
      send(line_at(21'h3B00 + 21'(k), k[0], 8'(8'hD0 + k)), 1'b0);
    wait_cycles(300);
    send(line_at(21'h3C00, 1'b1, 8'hC8), 1'b0);
    send(line_at(21'h3C01, 1'b1, 8'hC8), 1'b1);
    wait_cycles(300);
    hold_fills = 1'b0;
    wait_quiet(32);

    final_checks();
  endtask

  // ISSUE SPACING
  // Sixteen misses wait behind mc_req_ready low and are then taken with
  // mc_req_ready high, at intervals 1, 0, 2, 1 and 1. In round 3 half of them
  // have a dirty victim, and in round 4 a demand for one victim line makes its
  // write-back urgent. Every take must follow the one before by exactly the
  // interval, in class order, and within a class be the first entry after the
  // one taken last. The two requests loaded before the release are not checked
  // for order.
  task automatic issue_spacing_check();
    int settings [5] = '{1, 0, 2, 1, 1};
    int latency_min;
    int latency_max;
    latency_min = fill_latency_min;
    latency_max = fill_latency_max;
    fill_latency_min = 3;
    fill_latency_max = 3;
    for (int round = 0; round < 5; round++) begin
      int spacing;
      int takes;
      int total;
      int edges;
      bit spacing_bad;
      bit order_bad;
      string gaps;
      logic [15:0] urgent_left;
      logic [15:0] reads_left;
      logic [15:0] writebacks_left;
      logic [3:0] previous;
      logic [29:0] victim;
      logic [31:0] status;
      spacing = (settings[round] == 0) ? 1 : settings[round];
      reg_write(REG_ISSUE_INTERVAL, settings[round]);
      if (round == 3)
        for (int k = 0; k < 8; k++)
          fill_set(k[0], 8'(round * 50 + k * 3), 'h4800 + k * 16, 1'b1);
      if (round == 4)
        prepare_dirty_victim(1'b0, 8'(round * 50), 'h4900, victim);

      // misses held
      mc_ready_percent = 0;
      for (int k = 0; k < 16; k++)
        send(line_at(21'h4700 + 21'(round), k[0], 8'(round * 50 + k * 3)), 1'b0);
      if (round == 4)
        send(victim, 1'b0);
      wait_cycles(200);
      reg_read(REG_STATUS, status);
      if (status[8:4] != 5'd16)
        fail($sformatf("STATUS shows %0d miss-queue entries with 16 misses held behind mc_req_ready, expected 16", status[8:4]));
      urgent_left = '0;
      reads_left = '1;
      writebacks_left = '0;
      for (int t = 0; t < 16; t++) begin
        if (round == 4 && writeback_waiting[t] && writeback_line[t] == victim)
          urgent_left[t] = 1'b1;
        else
          writebacks_left[t] = writeback_waiting[t];
      end
      if ($countones(urgent_left) != ((round == 4) ? 1 : 0)
          || $countones(writebacks_left) != ((round == 3) ? 8 : 0))
        fail($sformatf("%0d urgent and %0d other write-backs wait with the misses held in round %0d",
                       $countones(urgent_left), $countones(writebacks_left), round));

      // released, with fills held in round 4 so that the demand for the victim waits
      hold_fills = (round == 4);
      mc_ready_percent = 100;
      total = 16 + $countones(urgent_left) + $countones(writebacks_left);
      takes = 0;
      edges = 0;
      spacing_bad = 1'b0;
      order_bad = 1'b0;
      gaps = "";
      while (takes < total && edges < 400) begin
        @(posedge clk);
        edges++;
        if (mc_req_valid && mc_req_ready) begin
          if (takes > 0) begin
            gaps = {gaps, $sformatf(" %0d", edges)};
            if (edges != spacing)
              spacing_bad = 1'b1;
          end
          if (takes >= 2 && !order_bad) begin
            int expected;
            bit expected_write;
            logic [15:0] candidates;
            if (urgent_left != '0)
              candidates = urgent_left;
            else if (reads_left != '0)
              candidates = reads_left;
            else
              candidates = writebacks_left;
            expected_write = urgent_left != '0 || reads_left == '0;
            expected = -1;
            for (int k = 16; k >= 1; k--)
              if (candidates[(int'(previous) + k) % 16])
                expected = (int'(previous) + k) % 16;
            if (mc_req_write != expected_write || int'(mc_req_tag) != expected) begin
              fail($sformatf("%s tag %0d taken at ISSUE_INTERVAL %0d after tag %0d, %s tag %0d waits first",
                             mc_req_write ? "write-back" : "read", mc_req_tag, settings[round], previous,
                             expected_write ? "write-back" : "read", expected));
              order_bad = 1'b1;
            end
          end
          if (mc_req_write) begin
            urgent_left[mc_req_tag] = 1'b0;
            writebacks_left[mc_req_tag] = 1'b0;
          end else begin
            reads_left[mc_req_tag] = 1'b0;
          end
          previous = mc_req_tag;
          takes++;
          edges = 0;
        end
      end
      hold_fills = 1'b0;
      if (takes < total)
        fail($sformatf("%0d of %0d held requests taken at ISSUE_INTERVAL %0d", takes, total, settings[round]));
      if (spacing_bad)
        fail($sformatf("held requests taken at ISSUE_INTERVAL %0d were%s edges apart, expected %0d each",
                       settings[round], gaps, spacing));
      wait_quiet(16);
    end
    fill_latency_min = latency_min;
    fill_latency_max = latency_max;
  endtask

  // FULL QUEUES AND BACKPRESSURE
  task automatic test_full();
    logic [31:0] status;
    longint start_cycle;
    longint start_count;
    int figure;
    power_on();
    reg_write(REG_CTRL, 32'h0);
    issue_spacing_check();
    reg_write(REG_ISSUE_INTERVAL, 1);

    // lines to hit later, in both banks
    for (int k = 0; k < 512; k++)
      send(30'h0040_0000 + 30'(k), 1'b0);
    wait_quiet(32);

    // the last free entry, with no retry slot waiting for one, goes to a new
    // demand of either bank at its first lookup
    for (int bank = 0; bank < 2; bank++) begin
      logic [31:0] retries_before;
      hold_fills = 1'b1;
      for (int k = 0; k < 15; k++)
        send(line_at(21'h4400 + 21'(bank * 32 + k), bank == 0, 8'(k * 7 + 3)), 1'b0);
      wait_cycles(200);
      reg_read(REG_RETRIES, retries_before);
      send(line_at(21'h4480 + 21'(bank), bank == 1, 8'h99), 1'b0);
      wait_cycles(100);
      reg_read(REG_STATUS, status);
      if (status[8:4] != 5'd16)
        fail($sformatf("STATUS shows %0d miss-queue entries after a bank %0d miss into the last free one, expected 16", status[8:4], bank));
      reg_expect(REG_RETRIES, '1, retries_before, $sformatf("RETRIES after a bank %0d miss into the last free entry", bank));
      hold_fills = 1'b0;
      wait_quiet(32);
    end

    // full miss queue: fills held, more misses than entries
    hold_fills = 1'b1;
    for (int k = 0; k < 24; k++)
      send(line_at(21'h4000 + 21'(k), k[0], 8'(k * 5)), k % 3 == 0);
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[8:4] != 5'd16)
      fail($sformatf("STATUS shows %0d miss-queue entries with 24 misses held, expected 16", status[8:4]));
    hold_fills = 1'b0;
    wait_quiet(32);

    // hits at full rate with 12 prefetches and 3 demand misses outstanding:
    // each demand miss into a trained region sends four candidates
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ISSUE_INTERVAL, 1);
    train_regions(30'h0100_0000, 4, 32, 30'h0110_0000);
    reg_write(REG_BANK_CAP, 4);
    hold_fills = 1'b1;
    for (int r = 0; r < 3; r++)
      send(30'h0100_0000 + 30'(r * 32), 1'b0, 80);
    wait_cycles(600);
    reg_read(REG_STATUS, status);
    if (status_prefetch_entries(status) != 12 || status[8:4] != 5'd15)
      fail($sformatf("STATUS shows %0d entries, %0d of them prefetches; 3 demand misses and 12 prefetches expected",
                     status[8:4], status_prefetch_entries(status)));

    // demands merge into the twelve prefetch entries after their reads were
    // issued, so each fill must still give back its DRAM bank's count (DRAM
    // banks 0 to 2, tried again with BANK_CAP 1 below)
    for (int r = 0; r < 3; r++)
      for (int k = 1; k <= 4; k++)
        send(30'h0100_0000 + 30'(r * 32 + k), 1'b0);
    wait_cycles(60);
    for (int k = 0; k < 600; k++)
      send(30'h0040_0000 + 30'(k % 512), k % 5 == 0);
    wait_cycles(60);
    start_cycle = cycle;
    start_count = accepted_total;
    wait_cycles(400);
    figure = int'((accepted_total - start_count) * 1000 / (cycle - start_cycle));
    if (figure < 1000)
      fail($sformatf("hits accepted at %0d per 1000 cycles with 15 misses outstanding", figure));
    // six misses to other sets of bank 0, back to back, while 15 entries are held
    for (int k = 0; k < 6; k++)
      send(line_at(21'h4300 + 21'(k), 1'b0, 8'(8'h80 + k * 3)), k % 2 == 0);
    wait_cycles(200);
    hold_fills = 1'b0;
    wait_quiet(32);

    reg_write(REG_BANK_CAP, 2);

    // data-bank backpressure: a long stall, then random ready
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ISSUE_INTERVAL, 8);
    db_stall_until = cycle + 600;
    random_traffic(400, 40, 'h4200, 24, 30);
    wait_cycles(300);
    if (fab_req_ready)
      fail("fab_req_ready still 1 after 300 cycles of db_cmd_ready low");
    db_ready_percent = 30;
    mc_ready_percent = 50;
    wait_sent();
    db_ready_percent = 100;
    mc_ready_percent = 100;

    // bank buffers: one prefetch read per DRAM bank, so one per region
    reg_write(REG_ISSUE_INTERVAL, 1);
    train_regions(30'h0120_2000, 3, 32, 30'h0130_0000);
    reg_write(REG_BANK_CAP, 1);
    hold_fills = 1'b1;
    send(30'h0120_2000, 1'b0);
    send(30'h0120_2020, 1'b0, 80);
    send(30'h0120_2040, 1'b0, 80);
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status_prefetch_entries(status) != 12)
      fail($sformatf("STATUS shows %0d prefetch entries after three triggers, expected 12", status_prefetch_entries(status)));
    begin
      int prefetch_reads;
      prefetch_reads = 0;
      for (int t = 0; t < 16; t++)
        if (read_busy[t] && read_prefetch[t])
          prefetch_reads++;
      if (prefetch_reads != 3)
        fail($sformatf("%0d prefetch reads outstanding in three DRAM banks with BANK_CAP 1", prefetch_reads));
    end
    hold_fills = 1'b0;
    wait_quiet(32);
    reg_write(REG_BANK_CAP, 2);

    final_checks();
  endtask

  // ERRORS
  task automatic test_errors();
    logic [29:0] line_a;
    logic [29:0] line_b;
    logic [31:0] rdata;
    logic error;
    logic timed_out;
    int way_b;
    power_on();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_COUNTER_CLEAR, 1);

    // parity: the injection lands on the next set write, a first hit on line a
    line_a = line_at(21'h5000, 1'b0, 8'h33);
    line_b = line_at(21'h5001, 1'b0, 8'h33);
    send(line_a, 1'b0);
    send(line_b, 1'b0);
    send(line_at(21'h5002, 1'b0, 8'h33), 1'b0);
    wait_quiet(32);
    way_b = mirror_find(line_b);
    reg_write(REG_ERROR_INJECT, 32'((way_b << 1) | 1));
    reg_expect(REG_ERROR_INJECT, 32'h1F, 32'((way_b << 1) | 1), "ERROR_INJECT armed");
    send(line_a, 1'b0);
    wait_quiet(32);
    reg_expect(REG_ERROR_INJECT, 32'h1, 32'h0, "ERROR_INJECT after the set write");
    mirror_state[set_of(line_b)][way_b] = WAY_INVALID;
    send(line_b, 1'b0);
    wait_quiet(32);
    reg_expect(REG_PARITY_ERRORS, '1, 32'd1, "PARITY_ERRORS");
    reg_expect(REG_ERROR_LOG, '1, {1'b1, 1'b0, line_b}, "ERROR_LOG after the parity error");
    reg_write(REG_COUNTER_CLEAR, 1);
    reg_expect(REG_ERROR_LOG, '1, 32'h0, "ERROR_LOG after COUNTER_CLEAR");
    reg_expect(REG_PARITY_ERRORS, '1, 32'h0, "PARITY_ERRORS after COUNTER_CLEAR");

    // fill errors on demand and prefetch reads
    reg_write(REG_CTRL, 32'h3);
    fill_error_percent = 25;
    fill_errors_left = 12;
    random_traffic(300, 24, 'h5100, 16, 30);
    for (int k = 0; k < 256; k++)
      send(30'h0060_0000 + 30'(k), k % 7 == 0);
    wait_quiet(64);
    if (seen_fill_errors == 0)
      fail("no fill error was answered");
    if (last_error_valid)
      reg_expect(REG_ERROR_LOG, '1, {1'b1, 1'b1, last_error_line}, "ERROR_LOG after fill errors");
    fill_error_percent = 0;

    // register port errors: byte size, unmapped address, read-only register
    u_ahb.transfer(1'b0, REG_CTRL, '0, 3'd0, rdata, error, timed_out);
    if (!error || timed_out)
      fail("a byte read of CTRL did not answer ERROR");
    u_ahb.transfer(1'b1, REG_ISSUE_INTERVAL, 32'h3, 3'd1, rdata, error, timed_out);
    if (!error || timed_out)
      fail("a half-word write of ISSUE_INTERVAL did not answer ERROR");
    reg_expect(REG_ISSUE_INTERVAL, 32'hF, 32'h8, "ISSUE_INTERVAL after a refused write");
    reg_expect(32'h0F0, '1, 32'h0, "unmapped address");
    reg_write(32'h0F0, 32'h1234_5678);
    reg_expect(32'h0F0, '1, 32'h0, "unmapped address after a write");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, 32'h5046_4501, "ID after a write");

    final_checks();
  endtask

  // MEMORY BIST
  // A pass is busy 0, done 1, no fail flag and every first failing address 0.
  task automatic expect_pass(input logic [127:0] status, input string what);
    if (status !== 128'h2)
      fail($sformatf("%s: MBIST status busy=%0d done=%0d fail=%b first addresses %h", what, status[0], status[1], status[15:2],
                     status[127:16]));
  endtask

  // BANK_CAP AND THE DRAIN
  // Each trained region lies in its own DRAM bank (region index = address
  // bits [14:11]). A miss on line 0 of an untried region sends four
  // prefetches, lines 1 to 4.
  localparam logic [29:0] CAP_BASE = 30'h0210_0000;

  function automatic logic [29:0] cap_region(input int index);
    return CAP_BASE + 30'(index * 32);
  endfunction

  task automatic status_entries(output int prefetch_entries, output int occupancy);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    prefetch_entries = status_prefetch_entries(value);
    occupancy = int'(value[8:4]);
  endtask

  // Misses in two regions at BANK_CAP 1 with their fills held leave one
  // prefetch read per DRAM bank outstanding and the other entries waiting.
  task automatic prefetch_behind_cap(input int first_region);
    reg_write(REG_BANK_CAP, 1);
    hold_fills = 1'b1;
    send(cap_region(first_region), 1'b0);
    send(cap_region(first_region + 1), 1'b0, 40);
    wait_sent();
    wait_cycles(200);
  endtask

  // Entries already waiting when BANK_CAP is lowered to 0 stay, misses then
  // admit no probe, and a test still drains, runs and ends. The init walk
  // after it frees the entries, and their lines are then plain misses.
  task automatic bank_cap_zero_check();
    logic [127:0] status;
    int entries;
    int entries_after;
    int occupancy;
    train_regions(cap_region(0), 4, 8, cap_region(256));
    prefetch_behind_cap(0);

    // Only the first bank's prefetch fill comes back, so that bank issues once more and the rotation
    // then points at the second bank, which is at its cap with entries waiting.
    begin
      logic [29:0] first_line;
      longint prefetch_before;
      int tag;
      first_line = cap_region(0);
      tag = -1;
      for (int u = 0; u < 16; u++)
        if (read_busy[u] && read_prefetch[u] && read_line[u][8:5] == first_line[8:5])
          tag = u;
      if (tag < 0) begin
        fail("no prefetch read outstanding in the first region's DRAM bank at BANK_CAP 1");
      end else begin
        prefetch_before = mc_prefetch_total;
        fill_pass_tag = tag;
        wait_cycles(100);
        fill_pass_tag = -1;
        if (mc_prefetch_total != prefetch_before + 1)
          fail($sformatf("%0d prefetch reads followed the one fill let through at BANK_CAP 1, expected 1",
                         mc_prefetch_total - prefetch_before));
      end
    end
    reg_write(REG_BANK_CAP, 0);
    hold_fills = 1'b0;
    wait_quiet(64);
    status_entries(entries, occupancy);
    $display("note: %0d prefetch entries wait with BANK_CAP 0", entries);
    if (entries == 0 || occupancy != entries)
      fail($sformatf("STATUS shows %0d entries, %0d of them prefetches, after BANK_CAP was lowered to 0, expected only waiting prefetches",
                     occupancy, entries));

    send(cap_region(2), 1'b0);
    send(cap_region(3), 1'b0, 40);
    wait_quiet(64);
    status_entries(entries_after, occupancy);
    if (entries_after != entries)
      fail($sformatf("demand misses in trained regions took the prefetch entries from %0d to %0d with BANK_CAP 0",
                     entries, entries_after));

    mbist_run_level(1'b1);
    mbist_wait(4, status);
    expect_pass(status, "test with BANK_CAP 0 and prefetch entries waiting");
    mbist_run_level(1'b0);
    wait_ready(3000);
    forget_tags();
    reg_expect(REG_STATUS, 32'h1FF1, 32'h1, "STATUS after the test with BANK_CAP 0");

    reg_write(REG_BANK_CAP, 2);
    for (int k = 1; k <= 4; k++)
      send(cap_region(0) + 30'(k), 1'b0);
    wait_quiet(32);
  endtask

  // While MBIST holds traffic no prefetch read is issued, also when a waiting
  // entry's DRAM bank falls below BANK_CAP during the drain.
  task automatic drain_prefetch_check();
    logic [127:0] status;
    longint prefetch_before;
    train_regions(cap_region(4), 2, 8, cap_region(256));
    prefetch_behind_cap(4);
    prefetch_before = mc_prefetch_total;
    mbist_run_level(1'b1);
    hold_fills = 1'b0;
    mbist_wait(4, status);
    expect_pass(status, "test with prefetch entries waiting behind BANK_CAP 1");
    mbist_run_level(1'b0);
    wait_ready(3000);
    forget_tags();
    if (mc_prefetch_total != prefetch_before)
      fail($sformatf("%0d prefetch reads were issued after the run level rose", mc_prefetch_total - prefetch_before));
    reg_write(REG_BANK_CAP, 2);
  endtask

  task automatic test_mbist();
    logic [127:0] status;
    logic [127:0] captured;
    logic [31:0] reg_status;
    longint busy_seen;
    watchdog_cycles = 130000;
    power_on();

    // TAP: IDCODE after reset without an IR scan, BYPASS, unknown IR
    check_idcode(1'b0);
    check_idcode(1'b1);
    tap_ir(IR_BYPASS);
    tap_dr(16, 128'h0000_0000_0000_0000_0000_0000_0000_B5C3, captured);
    if (captured[15:0] !== 16'h6B86)
      fail($sformatf("BYPASS shifted out %h, expected 6b86", captured[15:0]));
    tap_ir(4'b0101);
    tap_dr(8, 128'h5A, captured);
    if (captured[7:0] !== 8'hB4)
      fail($sformatf("unknown instruction shifted out %h, expected the bypass bit b4", captured[7:0]));

    // IDCODE shifted in two halves through Pause-DR
    begin
      logic sampled;
      logic [31:0] code;
      tap_ir(IR_IDCODE);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      for (int i = 0; i < 16; i++)
        u_tap.step(i == 15, 1'b0, code[i]);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      for (int i = 16; i < 32; i++)
        u_tap.step(i == 31, 1'b0, code[i]);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      if (code !== 32'h1A7E_0001)
        fail($sformatf("IDCODE read through Pause-DR is %h", code));
    end

    // zero-length scans: Capture-IR straight to Update-IR loads the captured
    // 0001 (IDCODE), and Capture-DR straight to Update-DR changes nothing
    begin
      logic sampled;
      tap_ir(IR_BYPASS);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b1, 1'b0, sampled);
      u_tap.step(1'b0, 1'b0, sampled);
      check_idcode(1'b0);
    end

    // MBIST on an idle block
    ready_fall_cycle = -1;
    ready_low_cycles = -1;
    mbist_run_level(1'b1);
    mbist_wait(40, status);
    expect_pass(status, "idle test");
    mbist_run_level(1'b0);
    wait_ready(2000);
    wait_cycles(1);
    if (ready_low_cycles != 2825)
      fail($sformatf("fab_req_ready low for %0d cycles around a test on an idle block, expected 2825", ready_low_cycles));
    forget_tags();

    // a second rise needs a fall in between: run held at 1 starts nothing.
    // The drain of this test is timed again, because its wait counter must
    // restart from zero after the first test.
    ready_fall_cycle = -1;
    ready_low_cycles = -1;
    mbist_run_level(1'b1);
    mbist_wait(40, status);
    expect_pass(status, "second test");
    mbist_run_level(1'b1);
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h9, 32'h1, "STATUS after the run level was written 1 again");
    mbist_run_level(1'b0);
    wait_ready(2000);
    if (ready_low_cycles != 2825)
      fail($sformatf("fab_req_ready low for %0d cycles around a second test on an idle block, expected 2825", ready_low_cycles));

    // MBIST started during traffic
    fill_latency_max = 80;
    random_traffic(3000, 64, 'h6000, 64, 30);
    wait_cycles(1500);
    mbist_run_level(1'b1);
    mbist_window_start = cycle;
    mbist_window = 1'b1;
    busy_seen = -1;
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_STATUS, reg_status);
      if (reg_status[3])
        busy_seen = cycle;
      else if (busy_seen >= 0)
        break;
      wait_cycles(32);
    end
    if (busy_seen < 0)
      fail("STATUS never showed MBIST busy");
    mbist_wait(40, status);
    expect_pass(status, "test during traffic");
    mbist_run_level(1'b0);
    wait_sent();
    if (mbist_resume_cycle <= busy_seen)
      fail("a request was accepted while STATUS showed MBIST busy");

    // MBIST started under a hit stream that takes a request every cycle
    wait_quiet(32);
    for (int k = 0; k < 512; k++)
      send(30'h0060_0000 + 30'(k), k % 3 == 0);
    wait_quiet(32);
    for (int k = 0; k < 3000; k++)
      send(30'h0060_0000 + 30'(k % 512), k % 5 == 0);
    wait_cycles(100);
    mbist_run_level(1'b1);
    mbist_window_start = cycle;
    mbist_window = 1'b1;
    mbist_wait(40, status);
    expect_pass(status, "test under a hit stream");
    mbist_run_level(1'b0);
    wait_sent();
    if (mbist_window)
      fail("no request was accepted after the test under a hit stream");

    // prefetch entries that cannot or may not issue
    wait_quiet(32);
    reg_write(REG_CTRL, 32'h1);
    bank_cap_zero_check();
    drain_prefetch_check();
    reg_write(REG_CTRL, 32'h3);
    final_checks();
  endtask

`ifdef MBIST_FAULTS
  // MEMORY BIST FAIL PATH
  // These runs plant a fault in one macro while MBIST runs, so they are built only with
  // MBIST_FAULTS defined, as a second bench of the same top. The faults are planted by modules
  // bound into the macro models, which stand under the same names in the RTL and in the
  // flattened netlist of the mutant runs, where the wrappers' own nets have no names.
  int fault_macro = -1;                   // macro that the bound fault modules act on
  bit read_fault = 1'b0;                  // one read-data bit held, as listed in the fault modules
  bit address_fault = 1'b0;               // two addresses reach one word
  logic [7:0] address_fault_mask = 8'd0;
  int address_fault_writes = 0;

  bind fakeram_256x128 macro_fault_256x128 u_fault ();
  bind fakeram7_256x32 macro_fault_256x32 u_fault ();
  bind fakeram7_64x256 macro_fault_64x256 u_fault ();

  task automatic stick_read_bit(input int macro);
    if (macro < 0 || macro > 13)
      fail($sformatf("no macro %0d", macro));
    fault_macro = macro;
    read_fault = 1'b1;
    @(negedge clk);
  endtask

  task automatic free_read_bit(input int macro);
    read_fault = 1'b0;
    @(negedge clk);
  endtask

  function automatic int held_address_bit(input int macro);
    case (macro)
      5: return 6;
      10: return 3;
      13: return 0;
      default: return -1;
    endcase
  endfunction

  task automatic mbist_once(output logic [127:0] status);
    mbist_run_level(1'b1);
    mbist_wait(40, status);
    mbist_run_level(1'b0);
    wait_ready(2000);
  endtask

  function automatic logic [127:0] fail_status(input int macro, input logic [7:0] first);
    logic [127:0] status;
    status = 128'h2;
    status[2 + macro] = 1'b1;
    status[16 + 8 * macro +: 8] = first;
    return status;
  endfunction

  task automatic expect_status(input logic [127:0] status, input logic [127:0] expected, input string what);
    if (status !== expected)
      fail($sformatf("%s: MBIST status %h, expected %h", what, status, expected));
  endtask

  // A stuck data bit fails the first read that expects its other level, which is the read of
  // address 0 in element 1 or 2.
  task automatic test_mbist_fail();
    int macro;
    logic [127:0] status;
    macro = -1;
    void'($value$plusargs("macro=%d", macro));
    power_on();

    stick_read_bit(macro);
    mbist_once(status);
    free_read_bit(macro);
    $display("note: macro %0d with a stuck read bit, MBIST_STATUS %h", macro, status);
    expect_status(status, fail_status(macro, 8'h00), $sformatf("read bit of macro %0d stuck", macro));

    mbist_once(status);
    $display("note: macro %0d after the release, MBIST_STATUS %h", macro, status);
    expect_status(status, 128'h2, $sformatf("macro %0d after the release", macro));
    final_checks();
  endtask

  // With address bit b held at either level, addresses a and a ^ 2^b reach one word. The first
  // failing read is that of address 2^b in element 1, which finds the 1 written at address 0.
  task automatic test_mbist_address();
    int macro;
    logic [127:0] status;
    macro = -1;
    void'($value$plusargs("macro=%d", macro));
    power_on();
    if (held_address_bit(macro) < 0)
      fail($sformatf("no address fault is planned for macro %0d", macro));

    // The fault covers March C- and the init walk after it, so traffic never meets it.
    fault_macro = macro;
    address_fault_mask = 8'(1 << held_address_bit(macro));
    address_fault_writes = 0;
    address_fault = 1'b1;
    mbist_once(status);
    address_fault = 1'b0;
    $display("note: macro %0d with address bit %0d held, %0d writes aliased, MBIST_STATUS %h", macro,
             held_address_bit(macro), address_fault_writes, status);
    if (address_fault_writes == 0)
      fail($sformatf("the address fault of macro %0d met no write", macro));
    expect_status(status, fail_status(macro, address_fault_mask),
                  $sformatf("address bit %0d of macro %0d held", held_address_bit(macro), macro));

    mbist_once(status);
    $display("note: macro %0d after the release, MBIST_STATUS %h", macro, status);
    expect_status(status, 128'h2, $sformatf("macro %0d after the release", macro));
    final_checks();
  endtask
`endif

  // RESET OF CLK ALONE
  task automatic wait_address_phase();
    do
      @(posedge hclk);
    while (!(ahb_hsel && ahb_hready && ahb_htrans[1]));
  endtask

  task automatic reset_outputs_check(input string when);
    if ({fab_req_ready, db_cmd_valid, mc_req_valid, mc_fill_ready} !== 4'b0000)
      fail($sformatf("fab_req_ready %b, db_cmd_valid %b, mc_req_valid %b and mc_fill_ready %b %s, expected all 0",
                     fab_req_ready, db_cmd_valid, mc_req_valid, mc_fill_ready, when));
  endtask

  // Drops rst_n delay_ns after a rising edge of clk. Requests and fills that
  // the caller held back are let go with it, so the driver presents them in
  // reset. The outputs set in high ({fab_req_ready, db_cmd_valid,
  // mc_req_valid, mc_fill_ready}) must be 1 just before the fall, and all
  // four must be 0 from the fall to the next edge.
  task automatic reset_after_edge(input real delay_ns, input logic [3:0] high);
    logic [3:0] outputs;
    @(posedge clk);
    #(delay_ns);
    outputs = {fab_req_ready, db_cmd_valid, mc_req_valid, mc_fill_ready};
    if ((outputs & high) !== high)
      fail($sformatf("ready and valid outputs %b before rst_n falls, the case needs %b", outputs, high));
    rst_n = 1'b0;
    forget_for_reset();
    clear_seen();
    interval_target = 8;
    interval_floor = 8;
    bank_cap_limit = 2;
    traffic_enable = 1'b1;
    hold_fills = 1'b0;
    #0.01;
    reset_outputs_check($sformatf("10 ps after rst_n fell %0.2f ns after an edge", delay_ns));
    #(clk_period_ns - delay_ns - 0.03);
    reset_outputs_check($sformatf("at the first edge after rst_n fell %0.2f ns after the one before", delay_ns));
  endtask

  task automatic test_reset_clk();
    logic [31:0] rdata;
    logic error;
    logic timed_out;
    int stale_before;
    power_on();

    // idle and ready, a request presented in the cycle in which rst_n falls
    traffic_enable = 1'b0;
    send(line_at(21'h7900, 1'b0, 8'h21), 1'b0);
    reset_after_edge(0.1, 4'b1001);
    wait_cycles(3);
    rst_n = 1'b1;
    wait_ready(2000);
    wait_cycles(2);
    if (first_accept_after_reset != first_ready_after_reset)
      fail($sformatf("the request presented as rst_n fell was accepted at cycle %0d, ready rose at %0d",
                     first_accept_after_reset, first_ready_after_reset));
    wait_quiet(32);

    // a READ_HIT held by db_cmd_ready 0, a read held by mc_req_ready 0, and
    // the fill of an earlier read presented in reset
    send(line_at(21'h7901, 1'b1, 8'h22), 1'b0);
    wait_quiet(16);
    hold_fills = 1'b1;
    send(line_at(21'h7902, 1'b0, 8'h23), 1'b0);
    wait_sent();
    wait_cycles(40);
    if (!outstanding_reads())
      fail("no read outstanding for the reset with commands and reads held");
    mc_ready_percent = 0;
    db_stall_until = cycle + 100000;
    send(line_at(21'h7901, 1'b1, 8'h22), 1'b0);
    send(line_at(21'h7903, 1'b0, 8'h24), 1'b0);
    wait_sent();
    wait_cycles(40);
    reset_after_edge(0.45, 4'b0111);
    mc_ready_percent = 100;
    db_stall_until = 0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_ready(2000);
    wait_quiet(64);
    reg_expect(REG_STALE_FILLS, '1, seen_stale, "STALE_FILLS after the reset with commands and reads held");

    reg_write(REG_ISSUE_INTERVAL, 3);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_DEAD_THRESHOLD, 5);

    for (int round = 0; round < 2; round++) begin
      fill_latency_min = 40;
      fill_latency_max = 200;
      random_traffic(2000, 48, 'h7000 + round * 64, 48, 35);
      wait_cycles(700);
      if (round == 0 && !outstanding_reads())
        fail("no read outstanding when the reset was applied");

      // reset in mid-traffic, with a request held on the port
      hold_stale = (round == 0);
      reset_after_edge((round == 0) ? 0.7 : 1.0, 4'b0000);
      if (round == 0) begin
        wait_cycles(10);
        u_ahb.transfer(1'b0, REG_CTRL, '0, 3'd2, rdata, error, timed_out);
        if (!error || timed_out)
          fail("a read of CTRL while clk is in reset did not answer ERROR");
        reg_expect(REG_CLK_UP, 32'h1, 32'h0, "CLK_UP while clk is in reset");
        reg_expect(REG_ID, '1, 32'h5046_4501, "ID while clk is in reset");
        @(negedge clk);
        rst_n = 1'b1;
        db_stall_until = cycle + 900;
        wait_cycles(600);
        if (fab_req_ready)
          fail("fab_req_ready rose while stale fills were still held by the controller");
        hold_stale = 1'b0;
      end else begin
        wait_cycles(2);
        rst_n = 1'b1;
      end
      wait_ready(4000);
      wait_cycles(2);
      if (first_accept_after_reset != first_ready_after_reset)
        fail($sformatf("the request held on the port was accepted at cycle %0d, ready rose at %0d",
                       first_accept_after_reset, first_ready_after_reset));
      check_reset_values();
      reg_write(REG_ISSUE_INTERVAL, 2);
      wait_quiet(64);
      reg_expect(REG_STALE_FILLS, '1, seen_stale, "STALE_FILLS after the reset");
    end

    // two reads outstanding at the reset, their fills taken at once after
    // it while db_cmd_ready stays low: ready must wait for both DISCARDs
    hold_fills = 1'b1;
    send(line_at(21'h7800, 1'b0, 8'h44), 1'b0);
    send(line_at(21'h7801, 1'b1, 8'h45), 1'b1);
    wait_cycles(100);
    if (!outstanding_reads())
      fail("no read outstanding for the reset with the command port stalled");
    reset_after_edge(0.25, 4'b0000);
    wait_cycles(4);
    rst_n = 1'b1;
    db_stall_until = cycle + 600;
    wait_ready(2000);
    if (cycle < db_stall_until)
      fail("fab_req_ready rose while the DISCARDs of the stale fills waited at the stalled command port");
    wait_quiet(64);
    reg_expect(REG_STALE_FILLS, '1, seen_stale, "STALE_FILLS after the reset with the command port stalled");

    // a read of DEAD_THRESHOLD whose request rises just before rst_n falls, so that clk never
    // performs it: its ERROR comes once CLK_UP has read 0 for 16 hclk cycles, hresetn falls in
    // that ERROR's first cycle, and the two-cycle ERROR then comes after the release
    begin
      realtime hresetn_rose;
      realtime finished;
      hresetn_rose = 0;
      wait_cycles(8);
      u_ahb.follow_reset = 1'b0;
      fork
        begin
          u_ahb.transfer(1'b0, REG_DEAD_THRESHOLD, '0, 3'd2, rdata, error, timed_out);
          finished = $realtime;
        end
        begin
          wait_address_phase();
          @(posedge hclk);
          reset_after_edge(0.1, 4'b0000);
          do begin
            @(posedge hclk);
            #0.1;
          end while (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0));
          #0.2;
          hresetn = 1'b0;
          repeat (3) @(negedge hclk);
          hresetn = 1'b1;
          hresetn_rose = $realtime;
        end
      join
      u_ahb.follow_reset = 1'b1;
      if (timed_out || !error)
        fail("a read raised as rst_n fell, its ERROR cut by hresetn, did not end in ERROR");
      else if (finished < hresetn_rose)
        fail("a read raised as rst_n fell, its ERROR cut by hresetn, ended before the release of hresetn");
      @(negedge clk);
      rst_n = 1'b1;
      wait_ready(4000);
      check_reset_values();
    end
    final_checks();
  endtask

  // RESET OF HCLK ALONE
  function automatic string edge_name(input int offset);
    if (offset < 0)
      return $sformatf("H1-%0d", -offset);
    return $sformatf("H1+%0d", offset);
  endfunction

  // hresetn falls between two hclk edges while the slave is idle, held by another slave's ready
  // bus. The bench's master is not reset and presents one transfer whose address phase is taken
  // at edge H1 + offset, H1 being the first edge that samples hresetn high. The slave must hold
  // hreadyout and hresp at 0 from the fall and end the transfer no earlier than H1 + 3.
  task automatic reset_transfer(input int offset, input int low_cycles, input logic write, input logic [31:0] addr,
                                input logic [31:0] wdata, input logic [2:0] size, output logic [31:0] rdata,
                                output logic error);
    realtime first_high;
    realtime finished;
    logic timed_out;
    @(posedge hclk);
    #(0.3 + 0.1 * (low_cycles % 9));
    hresetn = 1'b0;
    #0.05;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("hreadyout=%b hresp=%b just after hresetn fell, expected 0 and OKAY", ahb_hreadyout, ahb_hresp));
    u_ahb.follow_reset = 1'b0;
    fork
      begin
        repeat (low_cycles) @(negedge hclk);
        hresetn = 1'b1;
        @(posedge hclk);
        first_high = $realtime;
      end
      begin
        repeat (low_cycles + offset) @(negedge hclk);
        u_ahb.start_now = 1'b1;
        u_ahb.transfer(write, addr, wdata, size, rdata, error, timed_out);
        finished = $realtime;
      end
    join
    u_ahb.follow_reset = 1'b1;
    if (timed_out)
      fail($sformatf("AHB transfer of %h taken at %s never ended", addr, edge_name(offset)));
    if (finished < first_high + 3 * 2.5 - 0.1)
      fail($sformatf("AHB transfer of %h taken at %s ended %0.1f ns after H1, before the third edge",
                     addr, edge_name(offset), finished - first_high));
  endtask

  task automatic reset_transfer_checks();
    logic [31:0] rdata;
    logic error;
    reg_write(REG_CTRL, 32'h1);
    for (int k = 0; k < 8; k++) begin
      int offset;
      int low_cycles;
      offset = k / 2 - 2;
      low_cycles = 8 + (k * 5) % 11;
      if (k[0]) begin
        reg_write(REG_ISSUE_INTERVAL, 32'h8);
        interval_target = 5;
        interval_floor = 5;
        interval_change_cycle = cycle + 100000;
        reset_transfer(offset, low_cycles, 1'b1, REG_ISSUE_INTERVAL, 32'h5, 3'd2, rdata, error);
        interval_change_cycle = cycle;
        if (error)
          fail($sformatf("a write of ISSUE_INTERVAL taken at %s answered ERROR", edge_name(offset)));
        reg_expect(REG_ISSUE_INTERVAL, 32'hF, 32'h5, $sformatf("ISSUE_INTERVAL written at %s", edge_name(offset)));
      end else begin
        reset_transfer(offset, low_cycles, 1'b0, REG_CTRL, '0, 3'd2, rdata, error);
        if (error || rdata !== 32'h1)
          fail($sformatf("a read of CTRL taken at %s returned %h with hresp %b, expected 00000001 OKAY",
                         edge_name(offset), rdata, error));
      end
    end

    // taken at the first edge after the fall, a local read, and a refused size
    reset_transfer(-9, 10, 1'b0, REG_ID, '0, 3'd2, rdata, error);
    if (error || rdata !== 32'h5046_4501)
      fail($sformatf("ID read %h in a transfer taken at the first edge of a reset", rdata));
    reset_transfer(-1, 12, 1'b0, REG_CTRL, '0, 3'd0, rdata, error);
    if (!error)
      fail("a byte read of CTRL taken in a reset did not answer ERROR");
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ISSUE_INTERVAL, 32'h8);
  endtask

  // hresetn falls alone while the data phase of a register transfer is open. The bench's master is
  // not reset and keeps the data phase open, and the interconnect keeps routing the slave's
  // hreadyout to ahb_hready. The slave has left any earlier reset, and T is the edge that takes
  // the address phase. hresetn falls fall_ns after edge T + fall_edge and rises at the
  // low_cycles-th falling edge of hclk after that.
  task automatic open_transfer(input int fall_edge, input real fall_ns, input int low_cycles, input logic write,
                               input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                               output logic [31:0] rdata, output logic error, output realtime fell,
                               output realtime rose, output realtime finished);
    logic timed_out;
    repeat (4) @(posedge hclk);
    u_ahb.follow_reset = 1'b0;
    fork
      begin
        u_ahb.transfer(write, addr, wdata, size, rdata, error, timed_out);
        finished = $realtime;
      end
      begin
        wait_address_phase();
        repeat (fall_edge) @(posedge hclk);
        #(fall_ns);
        hresetn = 1'b0;
        fell = $realtime;
        repeat (low_cycles) @(negedge hclk);
        hresetn = 1'b1;
        rose = $realtime;
      end
    join
    u_ahb.follow_reset = 1'b1;
    if (timed_out)
      fail($sformatf("AHB transfer of %h with hresetn falling %0.2f ns after T+%0d never ended", addr, fall_ns, fall_edge));
  endtask

  task automatic open_transfer_checks();
    logic [31:0] rdata;
    logic [31:0] value;
    logic error;
    realtime fell;
    realtime rose;
    realtime finished;
    int read_okay = 0;
    int write_okay = 0;
    reg_write(REG_DEAD_THRESHOLD, 32'hB);
    reg_write(REG_CTRL, 32'h3);

    // a read in its crossing, hresetn falling from T to T + 8, some for one cycle only, so that the
    // request is still up at the release
    for (int k = 0; k < 16; k++) begin
      open_transfer(k / 2, k[0] ? 2.2 : 0.3, (k % 4 == 2) ? 1 : 2 + (k * 3) % 10, 1'b0, REG_DEAD_THRESHOLD, '0, 3'd2,
                    rdata, error, fell, rose, finished);
      if (!error && rdata !== 32'hB)
        fail($sformatf("a read of DEAD_THRESHOLD open at an hresetn %0.1f ns after T+%0d ended OKAY with %h, expected 0000000b or ERROR",
                       k[0] ? 2.2 : 0.3, k / 2, rdata));
      if (!error)
        read_okay++;
    end
    reg_expect(REG_DEAD_THRESHOLD, 32'hF, 32'hB, "DEAD_THRESHOLD after reads open at hresetn");

    // a write in its crossing: OKAY only if performed, ERROR only if not
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_ISSUE_INTERVAL, 32'h7);
      interval_target = 3;
      interval_floor = 3;
      interval_change_cycle = cycle + 100000;
      open_transfer(k / 2, k[0] ? 2.2 : 0.3, (k % 4 == 2) ? 1 : 2 + (k * 7) % 10, 1'b1, REG_ISSUE_INTERVAL, 32'h3, 3'd2,
                    rdata, error, fell, rose, finished);
      reg_read(REG_ISSUE_INTERVAL, value);
      interval_target = int'(value[3:0]);
      interval_change_cycle = cycle;
      if (value[3:0] !== (error ? 4'h7 : 4'h3))
        fail($sformatf("a write of 3 to ISSUE_INTERVAL (holding 7) open at an hresetn %0.1f ns after T+%0d ended %s and it reads %h",
                       k[0] ? 2.2 : 0.3, k / 2, error ? "ERROR" : "OKAY", value));
      if (!error)
        write_okay++;
    end
    $display("note: transfers open at hresetn: %0d of 16 reads and %0d of 16 writes ended OKAY", read_okay, write_okay);
    reg_write(REG_ISSUE_INTERVAL, 32'h8);

    // a refused size with hresetn falling before the ERROR's first cycle is seen: the ERROR comes
    // after the release; falling after its first cycle: the second cycle follows at T + 2
    for (int k = 0; k < 8; k++) begin
      int fall_edge;
      fall_edge = k / 4;
      open_transfer(fall_edge, 0.3 + 0.6 * (k % 4), 2 + (k * 3) % 10, k[0], REG_CTRL, '0, 3'd1,
                    rdata, error, fell, rose, finished);
      if (!error)
        fail($sformatf("a halfword %s of CTRL open at an hresetn after T+%0d ended OKAY, expected ERROR",
                       k[0] ? "write" : "read", fall_edge));
      else if (fall_edge == 0 && finished < rose)
        fail($sformatf("a halfword %s of CTRL with hresetn falling before the ERROR's first cycle ended before the release",
                       k[0] ? "write" : "read"));
      else if (fall_edge == 1 && finished > fell + 2.5)
        fail($sformatf("a halfword %s of CTRL with hresetn falling after the ERROR's first cycle ended %0.2f ns after the fall, expected its second cycle at T+2",
                       k[0] ? "write" : "read", finished - fell));
    end
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL after halfword accesses open at hresetn");
    reg_write(REG_DEAD_THRESHOLD, 32'h8);
  endtask

  task automatic test_reset_hclk();
    logic [31:0] rdata;
    logic [31:0] expected [4];
    logic [31:0] previous [4];
    logic [31:0] addresses [4];
    logic error;
    logic timed_out;
    bit transfer_done;
    power_on();
    addresses[0] = REG_CTRL;
    addresses[1] = REG_ISSUE_INTERVAL;
    addresses[2] = REG_BANK_CAP;
    addresses[3] = REG_DEAD_THRESHOLD;
    expected[0] = 32'h3;
    expected[1] = 32'h8;
    expected[2] = 32'h2;
    expected[3] = 32'h8;
    reset_transfer_checks();
    open_transfer_checks();
    random_traffic(4000, 64, 'h8000, 64, 30);

    for (int round = 0; round < 16; round++) begin
      int target;
      logic [31:0] value;
      int delay_ps;
      target = round % 4;
      value = 32'((round * 7 + 3) % 8);
      if (target == 1)
        value = 32'(round % 6 + 1);
      if (target == 2)
        value = 32'(round % 3 + 1);
      if (target == 3)
        value = 32'(round % 9 + 1);
      previous = expected;
      if (target == 1) begin
        if (int'(value[3:0]) < interval_floor)
          interval_floor = (value[3:0] == 0) ? 1 : int'(value[3:0]);
        interval_target = interval_floor;
        interval_change_cycle = cycle + 1000000;
      end
      if (target == 2 && int'(value[2:0]) > bank_cap_limit)
        bank_cap_limit = int'(value[2:0]);

      // hresetn falls at a different point of the write each round
      delay_ps = 1000 + round * 1700;
      transfer_done = 1'b0;
      fork
        begin
          u_ahb.transfer(1'b1, addresses[target], value, 3'd2, rdata, error, timed_out);
          transfer_done = 1'b1;
        end
      join_none
      #(delay_ps / 1000.0);
      hresetn = 1'b0;
      u_ahb.release_bus();
      #7.5;
      wait (transfer_done);
      @(negedge hclk);
      hresetn = 1'b1;

      // access in the first cycle after the reset
      u_ahb.start_now = 1'b1;
      u_ahb.transfer(1'b0, round[0] ? REG_ID : addresses[target], '0, 3'd2, rdata, error, timed_out);
      if (error || timed_out)
        fail("the first AHB access after hresetn was not answered OKAY");
      if (round[0] && rdata !== 32'h5046_4501)
        fail($sformatf("ID read %h in the first access after hresetn", rdata));

      for (int r = 0; r < 4; r++) begin
        logic [31:0] mask;
        mask = (r == 0) ? 32'h3 : (r == 2) ? 32'h7 : 32'hF;
        reg_read(addresses[r], rdata);
        if (r == target) begin
          if ((rdata & mask) != (value & mask) && (rdata & mask) != (previous[r] & mask))
            fail($sformatf("register %h reads %h after hresetn during its write of %h (before %h)",
                           addresses[r], rdata, value, previous[r]));
          expected[r] = rdata & mask;
          if (r == 1) begin
            interval_target = (rdata[3:0] == 0) ? 1 : int'(rdata[3:0]);
            if (interval_target < interval_floor)
              interval_floor = interval_target;
            interval_change_cycle = cycle;
          end
          if (r == 2)
            bank_cap_limit = int'(rdata[2:0]);
        end else if ((rdata & mask) != (previous[r] & mask)) begin
          fail($sformatf("register %h changed to %h by an hresetn during a write of %h", addresses[r], rdata, addresses[target]));
        end
      end
    end
    final_checks();
  endtask

  // RESET OF TCK ALONE
  task automatic test_reset_tck();
    logic [127:0] captured;
    logic [31:0] reg_status;
    longint trst_cycle;
    bit busy_seen;
    power_on(1'b0);

    // the TAP came out of reset with tck stopped: no test started by itself
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS MBIST busy after power-up with tck stopped");
    random_traffic(4000, 64, 'h9000, 64, 30);
    wait_cycles(800);

    mbist_run_level(1'b1);
    mbist_window_start = cycle;
    mbist_window = 1'b1;
    busy_seen = 1'b0;
    for (int k = 0; k < 200 && !busy_seen; k++) begin
      reg_read(REG_STATUS, reg_status);
      busy_seen = reg_status[3];
      if (!busy_seen)
        wait_cycles(16);
    end
    if (!busy_seen)
      fail("STATUS never showed MBIST busy");
    wait_cycles(500);

    // trst_n alone, with tck stopped around it
    tck_enable = 1'b0;
    #100.0;
    trst_n = 1'b0;
    trst_cycle = cycle;
    #200.0;
    trst_n = 1'b1;
    #100.0;
    tck_enable = 1'b1;
    wait_cycles(1200);
    reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS MBIST busy after trst_n");
    if (mbist_window || mbist_resume_cycle < trst_cycle)
      fail("traffic did not resume after trst_n stopped MBIST");
    u_tap.to_idle();
    check_idcode(1'b0);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(128, '0, captured);
    if (captured[0])
      fail("MBIST status busy after trst_n");
    final_checks();
  endtask

  // DIRECTED CASES FROM THE REFERENCE MODEL
  logic [63:0] case_words [0:4095];

  task automatic test_model();
    int index;
    int requests;
    power_on();
    for (int k = 0; k < 4096; k++)
      case_words[k] = {4'hF, 60'd0};
    $readmemh("tests/cases/model_directed.hex", case_words);
    index = 0;
    requests = 0;
    while (case_words[index][63:60] != 4'hF && index < 4094) begin
      logic [63:0] first;
      logic [63:0] expect_word;
      first = case_words[index];
      expect_word = case_words[index + 1];
      index += 2;
      case (first[63:60])
        4'h1: reg_write({20'd0, first[43:32]}, first[31:0]);
        4'h3: reg_expect({20'd0, first[43:32]}, '1, first[31:0], $sformatf("counter %h after the directed cases", first[43:32]));
        4'h2: begin
          int id;
          longint writebacks_before;
          id = peek_id();
          writebacks_before = writebacks_total;
          send(first[35:6], first[44]);
          wait_request_done();
          wait_quiet(20);
          requests++;
          if (completion_op[id] != expect_word[2:0] || completion_way[id] != expect_word[6:3] || completion_set[id] != expect_word[15:7])
            fail($sformatf("directed request %0d (%s write=%0d): op %0d set %h way %0d, the model expects op %0d set %h way %0d",
                           requests, line_text(first[35:6]), first[44], completion_op[id], completion_set[id], completion_way[id],
                           expect_word[2:0], expect_word[15:7], expect_word[6:3]));
          if (expect_word[16]) begin
            if (writebacks_total != writebacks_before + 1 || last_writeback_line != expect_word[46:17])
              fail($sformatf("directed request %0d: expected the write-back of %h", requests, expect_word[46:17]));
          end else if (writebacks_total != writebacks_before) begin
            fail($sformatf("directed request %0d: write-back of %h that the model does not expect", requests, last_writeback_line));
          end
        end
        default: fail($sformatf("unknown record %h in the directed cases", first));
      endcase
    end
    if (requests < 100)
      fail($sformatf("only %0d directed requests were read", requests));
    $display("note: %0d directed requests matched the reference model", requests);
    final_checks();
  endtask

  // RANDOM TRAFFIC WITH EVERY PORT STALLING
  // Each round trains a few regions, then mixes demands into them with
  // random traffic over a small pool, so prefetches, merges, retries and
  // evictions meet under random backpressure. The four settings of the
  // ports run twice, on new regions and draws.
  task automatic test_random();
    power_on();
    for (int round = 0; round < 8; round++) begin
      logic [29:0] trained;
      int phase;
      phase = round % 4;
      trained = 30'h0140_0000 + 30'(round * 32'h4000);
      fill_latency_min = 4;
      fill_latency_max = 30;
      mc_ready_percent = 100;
      db_ready_percent = 100;
      fabric_idle_percent = 0;
      reg_write(REG_CTRL, 32'h3);
      reg_write(REG_ISSUE_INTERVAL, 1);
      train_regions(trained, 6, 32, trained + 30'h0000_2000);

      fill_latency_max = 120;
      mc_ready_percent = 60 + 10 * phase;
      db_ready_percent = 100 - 15 * phase;
      fabric_idle_percent = 10 * phase;
      reg_write(REG_ISSUE_INTERVAL, phase * 3);
      reg_write(REG_CTRL, (phase == 2) ? 32'h1 : 32'h3);
      for (int k = 0; k < 1400; k++) begin
        if (random_below(100) < 30)
          send(trained + 30'(random_below(6 * 32)), random_below(100) < 30, random_below(4));
        else
          send(random_line(20 + phase * 10, 'hA000, 8 + phase * 8), random_below(100) < 40);
      end
      wait_sent();
    end
    fabric_idle_percent = 0;
    final_checks();
  endtask

  // PREDICTION STATE
  // Trained regions take table sets 0 to 77 and the fillers of each training 40 sets from 256 on.
  localparam logic [29:0] CONFIDENCE_BASE = 30'h0200_0000;
  localparam logic [29:0] EVICTION_BASE = 30'h0280_0000;

  function automatic logic [29:0] confidence_region(input int index);
    return CONFIDENCE_BASE + 30'(index * 32);
  endfunction

  // Sends one request and returns how many prefetch reads followed it.
  task automatic prefetch_reads_after(input logic [29:0] line, input logic [7:0] requester, output int reads);
    longint reads_before;
    reads_before = mc_prefetch_total;
    send(line, 1'b0, 0, requester);
    wait_quiet(64);
    reads = int'(mc_prefetch_total - reads_before);
  endtask

  // A write-back of a region of low confidence replaces the stored footprint.
  // Requester 0x11 misses on lines 0 and 16 of an untried region and leaves
  // its four prefetches unused, so the returned counters are issued 4 and
  // useful 0. Forty-eight other regions push it out of the active set; each
  // touches one line, so none of them is written into the table. A later miss
  // on line 8 with the requester at level 2 may then only send lines 16 and
  // 0, which are present, where a merged footprint would offer lines 9 to 16.
  task automatic footprint_replace_check();
    logic [29:0] region;
    logic [29:0] trainer;
    int reads;
    region = confidence_region(0);
    trainer = confidence_region(1);
    prefetch_reads_after(region, 8'h11, reads);
    if (reads != 4)
      fail($sformatf("an untried region sent %0d prefetch reads, expected 4", reads));
    prefetch_reads_after(region + 30'd16, 8'h11, reads);
    if (reads != 0)
      fail($sformatf("a region with 4 prefetches issued and none used sent %0d more, expected 0", reads));

    // requester 0x11 to issued 8 and useful 4
    prefetch_reads_after(trainer, 8'h11, reads);
    for (int k = 1; k <= 4; k++)
      send(trainer + 30'(k), 1'b0, 0, 8'h11);
    wait_quiet(32);

    for (int r = 0; r < 48; r++)
      send(EVICTION_BASE + 30'(r * 32 + 7), 1'b0);
    wait_quiet(64);

    prefetch_reads_after(region + 30'd8, 8'h11, reads);
    if (reads > 2)
      fail($sformatf("a region written back with low confidence sent %0d prefetch reads from its old footprint, at most 2 expected",
                     reads));
  endtask

  // A prefetch issued and one used in the same cycle bump a requester's
  // counters by one each. Requester X takes eight prefetches from two untried
  // regions of five lines, then misses in a region of two lines, whose one
  // prefetch is issued in the middle of seven first uses of the earlier
  // prefetches, one a cycle. X is then at issued 9 and useful 7, level 3,
  // and a miss in untried region S sends up to 16 prefetches. A step of the
  // issued count out of line at 8 leaves it at 11 (level 2, 8 prefetches).
  // The uses run under other IDs of X's index, because its miss is open.
  // With this RTL the issue falls among the uses for gaps of 6 to 12 cycles
  // after the miss, so the gap is set in the middle.
  localparam int COINCIDENCE_GAP = 9;

  task automatic requester_step_check(input int index, input logic [29:0] region_a, input logic [29:0] region_b,
                                      input logic [29:0] region_pair, input logic [29:0] region_s);
    logic [7:0] requester;
    int reads;
    requester = 8'(index);
    prefetch_reads_after(region_a, requester, reads);
    prefetch_reads_after(region_b, requester, reads);
    send(region_pair, 1'b0, 0, requester);
    for (int k = 0; k < 7; k++)
      send((k < 4 ? region_a : region_b) + 30'(k % 4 + 1), 1'b0, (k == 0) ? COINCIDENCE_GAP : 0,
           {4'(k + 1), 4'(k + 1) ^ 4'(index)});
    wait_quiet(64);

    prefetch_reads_after(region_s, requester, reads);
    if (reads <= 8)
      fail($sformatf("requester index %0d at issued 9 and useful 7 sent %0d prefetch reads into an untried region, 12 to 16 expected",
                     index, reads));
  endtask

  // Each region's active slot goes to 15 issued and 0 useful: four prefetches
  // used, then sixteen unused. The issued count saturates after eleven, and
  // the last five take the useful count down to 0 and no further, so the next
  // miss sends nothing. Sixteen regions in a row take each of the eight
  // active slots at least once.
  task automatic slot_saturation_check(input logic [29:0] region, input logic [7:0] requester);
    int reads;
    prefetch_reads_after(region, requester, reads);
    if (reads != 4)
      fail($sformatf("an untried region sent %0d prefetch reads, expected 4", reads));
    for (int k = 1; k <= 4; k++)
      send(region + 30'(k), 1'b0, 0, requester);
    wait_quiet(32);
    prefetch_reads_after(region + 30'd5, requester, reads);
    if (reads < 12 || reads > 16)
      fail($sformatf("a region with every prefetch used sent %0d prefetch reads, 12 to 16 expected", reads));
    prefetch_reads_after(region + 30'd22, requester, reads);
    if (reads != 0)
      fail($sformatf("a region at issued 15 and useful 0 sent %0d prefetch reads, expected 0", reads));
  endtask

  // A demand that waits in a retry slot keeps the prediction of its first
  // pass. Line D of requester 0x5A, trained dead, is allocated with its fill
  // held, and requester 0x33 (live) then reads D, which retries until the fill
  // and hits. Its prediction is live unless it was made in the reserved
  // counter cycle, when D keeps the dead bit of its allocation. In eight
  // trials the second read falls in each phase of the counter port once,
  // always 43 cycles (three phases) after the first, so D must be the victim
  // of the next miss in exactly one of them.
  task automatic retry_prediction_check(input logic bank, input logic [3:0] offset_set, input int tag_base);
    int evicted;
    bit phase_seen [8];
    for (int k = 0; k < 12; k++) begin
      send(line_at(21'(tag_base + k), bank, {4'h0, offset_set}), 1'b0, 0, 8'h5A);
      wait_quiet(24);
    end

    evicted = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [7:0] set_index;
      logic [29:0] line_d;
      longint first_accept;
      set_index = {(trial < 7) ? 4'(trial + 1) : 4'h9, offset_set};
      line_d = line_at(21'(tag_base + 'h180), bank, set_index);
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 15; k++)
          send(line_at(21'(tag_base + 'h100 + k), bank, set_index), 1'b0, 0, 8'h33);
        wait_quiet(24);
      end

      hold_fills = 1'b1;
      while (cycle % 8 != trial)
        @(negedge clk);
      #0.1;
      send(line_d, 1'b0, 0, 8'h5A);
      send(line_d, 1'b0, 42, 8'h33);
      wait_sent();
      first_accept = request_cycle[8'h5A];
      if (last_accept_cycle - first_accept != 43)
        fail($sformatf("the two reads of %s were accepted %0d cycles apart, 43 planned",
                       line_text(line_d), last_accept_cycle - first_accept));
      phase_seen[last_accept_cycle % 8] = 1'b1;
      wait_cycles(40);
      hold_fills = 1'b0;
      wait_quiet(24);

      send(line_at(21'(tag_base + 'h200), bank, set_index), 1'b0, 0, 8'h33);
      wait_quiet(24);
      if (mirror_find(line_d) < 0)
        evicted++;
    end
    for (int phase = 0; phase < 8; phase++)
      if (!phase_seen[phase])
        fail($sformatf("no trial read line D a second time in cycle phase %0d", phase));
    if (evicted != 1)
      fail($sformatf("line D was the victim in %0d of 8 trials of bank %0d, expected 1 (the read in the reserved cycle)",
                     evicted, bank));
  endtask

  // A write-back that misses the table is stored only with two or more
  // footprint lines. Four regions touch one line each (7, 15, 23 or 31) and
  // two regions lines 12 and 27, all with failed fills so that no line stays
  // in the tags, and forty fillers of two lines then push them out of the
  // active set. A miss on line 5 must then send nothing in a single-line
  // region, whose lookup misses, and lines 12 and 27 in a two-line region.
  // The regions and fillers take table sets 400 to 447 alone. Lines 0 and 1
  // are avoided because every filler before leaves its tag sets full of live
  // lines, where a prefetch probe is dropped.
  localparam int SINGLE_REGIONS = 4;
  localparam int PAIR_REGIONS = 2;

  task automatic single_line_check();
    logic [29:0] region;
    int reads;
    error_line_low = confidence_region(400);
    error_line_high = confidence_region(400 + SINGLE_REGIONS + PAIR_REGIONS) - 30'd1;
    for (int r = 0; r < SINGLE_REGIONS; r++)
      send(confidence_region(400 + r) + 30'(8 * r + 7), 1'b0);
    for (int r = 0; r < PAIR_REGIONS; r++) begin
      send(confidence_region(400 + SINGLE_REGIONS + r) + 30'd12, 1'b0);
      send(confidence_region(400 + SINGLE_REGIONS + r) + 30'd27, 1'b0);
    end
    wait_quiet(32);
    error_line_low = 30'h3FFF_FFFF;
    error_line_high = 30'h0;
    for (int r = 0; r < 40; r++) begin
      send(confidence_region(408 + r), 1'b0);
      send(confidence_region(408 + r) + 30'd1, 1'b0);
    end
    wait_quiet(32);

    for (int r = 0; r < SINGLE_REGIONS + PAIR_REGIONS; r++) begin
      region = confidence_region(400 + r);
      prefetch_reads_after(region + 30'd5, 8'h27, reads);
      if (r < SINGLE_REGIONS && reads != 0)
        fail($sformatf("a miss in a retired region of one line (region %0d) sent %0d prefetch reads, expected 0",
                       400 + r, reads));
      if (r >= SINGLE_REGIONS && reads != 2)
        fail($sformatf("a miss in a retired region of two lines (region %0d) sent %0d prefetch reads, expected 2",
                       400 + r, reads));
    end
  endtask

  // Each region misses on lines 6 and 9 with a miss in a fresh region between them, so line 9 finds
  // it only if its active slot kept it through that allocation. The fills fail, and forty fillers
  // then push the regions into the table (sets 448 to 511), where a miss on line 20 sends both lines.
  localparam int SLOT_REGIONS = 12;

  task automatic slot_keep_check();
    int reads;
    int total;
    error_line_low = confidence_region(448);
    error_line_high = confidence_region(448 + 2 * SLOT_REGIONS) - 30'd1;
    for (int r = 0; r < SLOT_REGIONS; r++) begin
      send(confidence_region(448 + r) + 30'd6, 1'b0);
      send(confidence_region(448 + SLOT_REGIONS + r) + 30'd12, 1'b0);
      send(confidence_region(448 + r) + 30'd9, 1'b0);
      wait_quiet(8);
    end
    error_line_low = 30'h3FFF_FFFF;
    error_line_high = 30'h0;
    for (int r = 0; r < 40; r++) begin
      send(confidence_region(472 + r), 1'b0);
      send(confidence_region(472 + r) + 30'd1, 1'b0);
    end
    wait_quiet(32);

    total = 0;
    for (int r = 0; r < SLOT_REGIONS; r++) begin
      prefetch_reads_after(confidence_region(448 + r) + 30'd20, 8'h27, reads);
      total += reads;
      if (reads != 2)
        fail($sformatf("a region trained on lines 6 and 9 around a miss in another region (region %0d) sent %0d prefetch reads, expected 2",
                       448 + r, reads));
    end
    $display("note: %0d regions trained around a miss in another region sent %0d prefetch reads, %0d expected",
             SLOT_REGIONS, total, 2 * SLOT_REGIONS);
  endtask

  task automatic test_prediction();
    power_on();

    reg_write(REG_CTRL, 32'h2);
    retry_prediction_check(1'b0, 4'h5, 'h7000);
    retry_prediction_check(1'b1, 4'hB, 'h7400);

    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ISSUE_INTERVAL, 1);
    train_regions(confidence_region(0), 33, 32, confidence_region(256));
    train_regions(confidence_region(33), 30, 5, confidence_region(296));
    train_regions(confidence_region(63), 15, 2, confidence_region(336));
    footprint_replace_check();
    for (int index = 1; index < 16; index++)
      requester_step_check(index, confidence_region(31 + 2 * index), confidence_region(32 + 2 * index),
                           confidence_region(62 + index), confidence_region(1 + index));
    for (int r = 0; r < 16; r++)
      slot_saturation_check(confidence_region(17 + r), 8'h0C);
    single_line_check();
    slot_keep_check();
    reg_write(REG_ISSUE_INTERVAL, 8);
    final_checks();
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_cycles = 120000;
      "model": watchdog_cycles = 120000;
      "random": watchdog_cycles = 120000;
      "prediction": watchdog_cycles = 120000;
      default: watchdog_cycles = 80000;
    endcase
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hazards": test_hazards();
      "full": test_full();
      "errors": test_errors();
      "mbist": test_mbist();
`ifdef MBIST_FAULTS
      "mbist_fail": test_mbist_fail();
      "mbist_address": test_mbist_address();
`endif
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_tck": test_reset_tck();
      "model": test_model();
      "random": test_random();
      "prediction": test_prediction();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`ifdef MBIST_FAULTS
// MACRO FAULTS
package pfe_tb_faults;

  function automatic bit has_text(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // MBIST order of the macros, found from the instance path
  function automatic int macro_of(input string path);
    for (int k = 0; k < 4; k++) begin
      if (has_text(path, "g_bank[0]") && has_text(path, $sformatf("g_macro[%0d]", k)))
        return k;
      if (has_text(path, "g_bank[1]") && has_text(path, $sformatf("g_macro[%0d]", k)))
        return 4 + k;
    end
    if (has_text(path, "u_train_table.u_table0"))
      return 8;
    if (has_text(path, "u_train_table.u_table1"))
      return 9;
    if (has_text(path, "u_dbp_sampler"))
      return 10;
    for (int k = 0; k < 3; k++)
      if (has_text(path, $sformatf("g_table[%0d]", k)))
        return 11 + k;
    return -1;
  endfunction

endpackage

// A write to one address of a pair also lands on the other, as if one address bit were held.
module macro_fault_256x128;
  int macro = -1;

  initial
    macro = pfe_tb_faults::macro_of($sformatf("%m"));

  always @(pfe_tb.read_fault) begin
    if (pfe_tb.read_fault && pfe_tb.fault_macro == macro) begin
      case (macro)
        0: force fakeram_256x128.rd_out[0] = 1'b1;
        1: force fakeram_256x128.rd_out[45] = 1'b0;
        2: force fakeram_256x128.rd_out[90] = 1'b1;
        3: force fakeram_256x128.rd_out[127] = 1'b0;
        4: force fakeram_256x128.rd_out[17] = 1'b1;
        5: force fakeram_256x128.rd_out[64] = 1'b0;
        6: force fakeram_256x128.rd_out[101] = 1'b1;
        7: force fakeram_256x128.rd_out[126] = 1'b0;
        8: force fakeram_256x128.rd_out[31] = 1'b1;
        9: force fakeram_256x128.rd_out[96] = 1'b0;
        default: ;
      endcase
    end else begin
      case (macro)
        0: release fakeram_256x128.rd_out[0];
        1: release fakeram_256x128.rd_out[45];
        2: release fakeram_256x128.rd_out[90];
        3: release fakeram_256x128.rd_out[127];
        4: release fakeram_256x128.rd_out[17];
        5: release fakeram_256x128.rd_out[64];
        6: release fakeram_256x128.rd_out[101];
        7: release fakeram_256x128.rd_out[126];
        8: release fakeram_256x128.rd_out[31];
        9: release fakeram_256x128.rd_out[96];
        default: ;
      endcase
    end
  end

  always @(posedge fakeram_256x128.clk) begin
    if (pfe_tb.address_fault && pfe_tb.fault_macro == macro && fakeram_256x128.ce_in && fakeram_256x128.we_in) begin
      fakeram_256x128.mem[fakeram_256x128.addr_in ^ pfe_tb.address_fault_mask] <= fakeram_256x128.wd_in;
      pfe_tb.address_fault_writes++;
    end
  end
endmodule

module macro_fault_256x32;
  int macro = -1;

  initial
    macro = pfe_tb_faults::macro_of($sformatf("%m"));

  always @(pfe_tb.read_fault) begin
    if (pfe_tb.read_fault && pfe_tb.fault_macro == macro) begin
      case (macro)
        11: force fakeram7_256x32.rd_out[5] = 1'b0;
        12: force fakeram7_256x32.rd_out[18] = 1'b1;
        13: force fakeram7_256x32.rd_out[31] = 1'b0;
        default: ;
      endcase
    end else begin
      case (macro)
        11: release fakeram7_256x32.rd_out[5];
        12: release fakeram7_256x32.rd_out[18];
        13: release fakeram7_256x32.rd_out[31];
        default: ;
      endcase
    end
  end

  always @(posedge fakeram7_256x32.clk) begin
    if (pfe_tb.address_fault && pfe_tb.fault_macro == macro && fakeram7_256x32.ce_in && fakeram7_256x32.we_in) begin
      fakeram7_256x32.mem[fakeram7_256x32.addr_in ^ pfe_tb.address_fault_mask] <= fakeram7_256x32.wd_in;
      pfe_tb.address_fault_writes++;
    end
  end
endmodule

module macro_fault_64x256;
  int macro = -1;

  initial
    macro = pfe_tb_faults::macro_of($sformatf("%m"));

  always @(pfe_tb.read_fault) begin
    if (pfe_tb.read_fault && pfe_tb.fault_macro == macro)
      force fakeram7_64x256.rd_out[200] = 1'b1;
    else
      release fakeram7_64x256.rd_out[200];
  end

  always @(posedge fakeram7_64x256.clk) begin
    if (pfe_tb.address_fault && pfe_tb.fault_macro == macro && fakeram7_64x256.ce_in && fakeram7_64x256.we_in) begin
      fakeram7_64x256.mem[fakeram7_64x256.addr_in ^ pfe_tb.address_fault_mask[5:0]] <= fakeram7_64x256.wd_in;
      pfe_tb.address_fault_writes++;
    end
  end
endmodule
`endif
