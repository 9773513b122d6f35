// Tag and memory-side prefetch engine of one system-cache slice
module pfe_top
  import pfe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,

  // FABRIC REQUESTS
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [35:0]  fab_req_addr,
  input  logic [7:0]   fab_req_id,
  input  logic         fab_req_write,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode,

  // DATA-BANK COMMANDS
  output logic         db_cmd_valid,
  input  logic         db_cmd_ready,
  output logic [2:0]   db_cmd_op,
  output logic [8:0]   db_cmd_set,
  output logic [3:0]   db_cmd_way,
  output logic [7:0]   db_cmd_id,
  output logic [3:0]   db_cmd_mq,

  // MEMORY CONTROLLER
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [29:0]  mc_req_addr,
  output logic         mc_req_write,
  output logic         mc_req_prefetch,
  output logic [3:0]   mc_req_tag,
  input  logic         mc_fill_valid,
  output logic         mc_fill_ready,
  input  logic [3:0]   mc_fill_tag,
  input  logic         mc_fill_error,
  input  logic         mc_fill_idle,

  // GPU FEEDTHROUGH
  input  logic [255:0] gpu_rd_in,
  input  logic [31:0]  gpu_sb_in,
  output logic [255:0] gpu_rd_out,
  output logic [31:0]  gpu_sb_out
);

  // RESET AND PORT FLOPS
  logic                     clk_rst_n;
  logic                     port_rst_n;
  logic                     fab_req_ready_q;
  logic                     db_cmd_valid_q;
  logic                     mc_req_valid_q;
  logic                     mc_fill_ready_q;

  // CONFIGURATION
  logic                     cfg_pf_enable;
  logic                     cfg_dbp_enable;
  logic [3:0]               cfg_dead_threshold;
  logic [3:0]               cfg_issue_interval;
  logic [2:0]               cfg_bank_cap;
  logic                     trigger_enable;
  logic                     cfg_inject_arm;
  logic [3:0]               cfg_inject_way;
  logic [1:0]               inject_arm;
  logic [1:0]               inject_done;

  // INIT AND MBIST
  logic                     traffic_hold;
  logic                     init_busy;
  logic                     init_ready;
  logic                     pipes_idle;
  logic                     mbist_run;
  logic                     mbist_busy;
  logic [127:0]             mbist_status;
  logic                     bist_en;
  logic                     bist_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_wdata;
  logic                     bist_check;
  logic                     bist_expect;
  logic [13:0]              bist_fail;

  // INGRESS
  logic                     c0_valid;
  logic [LINE_W-1:0]        c0_line;
  logic [ID_W-1:0]          c0_id;
  logic                     c0_write;
  logic [1:0]               c0_take;
  logic                     pred_req_valid;
  logic [SIG_W-1:0]         pred_req_sig;
  logic                     pred_req_bank;
  logic                     pred_valid;
  logic                     pred_bank;
  logic                     pred_dead;
  logic                     pred_known;
  logic                     ingress_idle;

  // PREFETCH CANDIDATES
  logic                     pf_valid;
  logic [LINE_W-1:0]        pf_line;
  logic [1:0]               pf_take;

  // ARBITER TO PIPE
  logic [1:0]               issue_valid;
  logic [1:0]               issue_write;
  logic [1:0][1:0]          issue_kind;
  logic [1:0][LINE_W-1:0]   issue_line;
  logic [1:0][ID_W-1:0]     issue_id;
  logic [1:0]               issue_op_write;
  logic [1:0]               issue_pred_dead;
  logic [1:0]               issue_pred_known;
  logic [1:0]               issue_from_slot;
  logic [1:0][RETRY_W-1:0]  issue_slot;
  logic [1:0][MQ_W-1:0]     issue_entry;
  logic [1:0]               issue_error;
  logic [1:0][WAY_W-1:0]    issue_way;
  logic [1:0]               issue_entry_prefetch;

  logic [1:0][4:0]            stage_valid;
  logic [1:0][4:0][SET_W-1:0] stage_set;
  logic [1:0][4:0]            stage_new_demand;
  logic [1:0]                 write_request;

  logic [1:0]               retry_fail;
  logic [1:0]               retry_done;
  logic [1:0]               retry_from_slot;
  logic [1:0][RETRY_W-1:0]  retry_slot;
  logic [1:0][LINE_W-1:0]   retry_line;
  logic [1:0][ID_W-1:0]     retry_id;
  logic [1:0]               retry_write;
  logic [1:0]               retry_pred_dead;
  logic [1:0]               retry_pred_known;
  logic [1:0][1:0]          retry_wait;
  logic [1:0][MQ_W-1:0]     retry_entry;

  logic [1:0]               arbiter_idle;
  logic [1:0]               waiting_free;
  logic [1:0]               pipe_idle;

  // MISS QUEUE
  logic [1:0][LINE_W-1:0]   match_line;
  logic [1:0]               match_line_hit;
  logic [1:0][MQ_W-1:0]     match_line_entry;
  logic [1:0]               match_mergeable;
  logic [1:0]               match_victim_hit;
  logic [1:0][MQ_W-1:0]     match_victim_entry;
  logic [1:0]               may_alloc;
  logic [1:0]               may_alloc_prefetch;
  logic [1:0]               alloc_avail;
  logic                     alloc_spare;
  logic [1:0]               alloc_prefetch_ok;
  logic [1:0][MQ_W-1:0]     alloc_entry;
  logic [1:0]               alloc_valid;
  logic [1:0][LINE_W-1:0]   alloc_line;
  logic [1:0][WAY_W-1:0]    alloc_way;
  logic [1:0][ID_W-1:0]     alloc_id;
  logic [1:0]               alloc_write;
  logic [1:0]               alloc_prefetch;
  logic [1:0]               victim_valid;
  logic [1:0][MQ_W-1:0]     victim_entry;
  logic [1:0][TAG_W-1:0]    victim_tag;
  logic [1:0]               merge_valid;
  logic [1:0][MQ_W-1:0]     merge_entry;
  logic [1:0][ID_W-1:0]     merge_id;
  logic [1:0]               merge_write;
  logic [1:0]               promote_valid;
  logic [1:0][MQ_W-1:0]     promote_entry;
  logic [1:0]               fill_done_valid;
  logic [1:0][MQ_W-1:0]     fill_done_entry;

  logic [1:0][MQ_W-1:0]     fill_read_entry;
  logic [1:0][LINE_W-1:0]   fill_read_line;
  logic [1:0][WAY_W-1:0]    fill_read_way;
  logic [1:0][ID_W-1:0]     fill_read_id;
  logic [1:0]               fill_read_write;
  logic [1:0]               fill_read_prefetch;
  logic [MQ_W-1:0]          issue_read_entry;
  logic [LINE_W-1:0]        issue_read_line;
  logic [TAG_W-1:0]         issue_read_victim_tag;
  logic [MQ_W-1:0]          check_entry;
  logic                     check_waiting;
  logic [LINE_W-1:0]        check_line;
  logic                     check_counted;

  logic [MQ_ENTRIES-1:0]    mq_valid;
  logic [MQ_ENTRIES-1:0]    mq_fill_done;
  logic [MQ_ENTRIES-1:0]    mq_wb_done;
  logic [MQ_ENTRIES-1:0]    demand_waiting;
  logic [MQ_ENTRIES-1:0]    prefetch_waiting;
  logic [MQ_ENTRIES-1:0]    wb_waiting;
  logic [MQ_ENTRIES-1:0]    wb_urgent;
  logic [MQ_ENTRIES-1:0][3:0] entry_dram_bank;
  logic                     mq_full;
  logic                     mq_prefetch_full;
  logic [4:0]               mq_occupancy;
  logic [3:0]               mq_prefetch_entries;
  logic                     mq_idle;

  // ISSUE
  logic                     read_issue_valid;
  logic [MQ_W-1:0]          read_issue_entry;
  logic                     wb_load_valid;
  logic [MQ_W-1:0]          wb_load_entry;
  logic                     wb_done_valid;
  logic [MQ_W-1:0]          wb_done_entry;
  logic                     fill_arrive_valid;
  logic [MQ_W-1:0]          fill_arrive_entry;
  logic                     pick_valid;
  logic [MQ_W-1:0]          pick_entry;
  logic                     prefetch_issue_valid;
  logic [3:0]               prefetch_issue_bank;
  logic                     prefetch_fill_valid;
  logic [3:0]               prefetch_fill_bank;
  logic [1:0]               fill_push;
  logic [MQ_W-1:0]          fill_push_entry;
  logic                     fill_push_error;
  logic [SET_W-1:0]         fill_push_set;
  logic [1:0]               fill_space;
  logic                     discard_valid;
  logic [MQ_W-1:0]          discard_tag;
  logic                     drain_busy;
  logic                     issue_idle;

  // DATA-BANK COMMANDS
  logic [1:0]               cmd_valid;
  logic [1:0][2:0]          cmd_op;
  logic [1:0][8:0]          cmd_set;
  logic [1:0][WAY_W-1:0]    cmd_way;
  logic [1:0][ID_W-1:0]     cmd_id;
  logic [1:0][MQ_W-1:0]     cmd_mq;
  logic                     victim_read_valid;
  logic [MQ_W-1:0]          victim_read_entry;
  logic                     fill_sent_valid;
  logic [MQ_W-1:0]          fill_sent_entry;
  logic [1:0]               db_space;
  logic                     discard_space;
  logic                     discard_pending;
  logic                     db_idle;

  // ACCESS EVENTS
  logic [1:0]               acc_valid;
  logic [1:0][LINE_W-1:0]   acc_line;
  logic [1:0][ID_W-1:0]     acc_id;
  logic [1:0]               acc_hit;
  logic [1:0]               acc_first_use;

  // TRAINING AND TRIGGER
  logic                     trig_valid;
  logic [29:0]              trig_line;
  logic [3:0]               trig_requester;
  logic [31:0]              trig_footprint;
  logic [3:0]               trig_issued;
  logic [3:0]               trig_useful;
  logic [3:0]               trig_requester_issued;
  logic [3:0]               trig_requester_useful;
  logic                     train_wb_valid;
  logic                     train_wb_ready;
  logic [24:0]              train_wb_region;
  logic [31:0]              train_wb_footprint;
  logic [3:0]               train_wb_issued;
  logic [3:0]               train_wb_useful;
  logic                     lookup_valid;
  logic                     lookup_ready;
  logic [24:0]              lookup_region;
  logic                     result_valid;
  logic                     result_hit;
  logic [31:0]              result_footprint;
  logic [3:0]               result_issued;
  logic [3:0]               result_useful;
  logic                     trigger_issue_valid;
  logic [24:0]              trigger_issue_region;
  logic [3:0]               trigger_issue_requester;
  logic                     upd_valid;
  logic [12:0]              upd_sig;
  logic                     upd_dead;
  logic [1:0]               sample_drops;

  // COUNTERS AND ERRORS
  logic [1:0]               count_hit;
  logic [1:0]               count_miss;
  logic [1:0]               count_useful;
  logic [1:0]               count_prefetch_drop;
  logic [1:0]               count_retry;
  logic [1:0]               count_parity;
  logic [1:0]               count_fill_error;
  logic [1:0]               error_valid;
  logic [1:0][LINE_W-1:0]   error_line;
  logic [1:0]               error_kind;
  logic                     count_prefetch_issued;
  logic                     count_writeback;
  logic                     count_stale;
  logic [1:0]               count_update_drops;
  logic [1:0]               count_train_drops;
  logic [23:0]              count_add;

  // Scan chains are stitched after placement, the AHB slave decodes only the low address and data
  // bits, and lines are whole, so these inputs have no load in RTL.
  logic                     unused_inputs;
  assign unused_inputs = ^{scan_in, ahb_haddr[31:12], ahb_hburst, ahb_hprot, ahb_hwdata[31:5], fab_req_addr[5:0]};

  // Only bank 0 tells the miss queue whether it may allocate.
  logic                     unused_bank1_alloc;
  assign unused_bank1_alloc = may_alloc[1] ^ may_alloc_prefetch[1];
  assign scan_out = '0;

  // CLOCK DOMAIN RESET
  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  // PORT GATES
  // The port flops reset synchronously, so each ready and valid output is also gated by a
  // synchronized reset, which asserts at once. Otherwise a transfer could be taken at the first edge
  // after rst_n falls and then be lost in the reset. The units keep using their flops, because
  // everything those feed is reset at that edge. The gates get a synchronizer of their own, since
  // behind the buffer tree of clk_rst_n the port paths miss their budgets. The two synchronizers
  // release at most one edge apart, and every port flop is still 0 in the cycle after a release, so
  // the gates open with the units.
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  assign fab_req_ready = fab_req_ready_q & port_rst_n;
  assign db_cmd_valid = db_cmd_valid_q & port_rst_n;
  assign mc_req_valid = mc_req_valid_q & port_rst_n;
  assign mc_fill_ready = mc_fill_ready_q & port_rst_n;

  // FEEDTHROUGH
  gpu_feedthrough u_feedthrough (
    .clk        (clk),
    .gpu_rd_in  (gpu_rd_in),
    .gpu_sb_in  (gpu_sb_in),
    .gpu_rd_out (gpu_rd_out),
    .gpu_sb_out (gpu_sb_out)
  );

  // REGISTERS
  ahb_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr[11:0]),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata[4:0]),
    .hready              (ahb_hready),
    .hreadyout           (ahb_hreadyout),
    .hrdata              (ahb_hrdata),
    .hresp               (ahb_hresp),
    .count_add           (count_add),
    .error_valid         (|error_valid),
    .error_line          (error_valid[0] ? error_line[0] : error_line[1]),
    .error_kind          (error_valid[0] ? error_kind[0] : error_kind[1]),
    .status_ready        (init_ready & ~drain_busy),
    .status_init         (init_busy),
    .status_drain        (drain_busy),
    .status_mbist_busy   (mbist_busy),
    .status_mq_occupancy (mq_occupancy),
    .status_pf_entries   (mq_prefetch_entries),
    .cfg_pf_enable       (cfg_pf_enable),
    .cfg_dbp_enable      (cfg_dbp_enable),
    .cfg_dead_threshold  (cfg_dead_threshold),
    .cfg_issue_interval  (cfg_issue_interval),
    .cfg_bank_cap        (cfg_bank_cap),
    .cfg_inject_arm      (cfg_inject_arm),
    .cfg_inject_way      (cfg_inject_way),
    .inject_done         (|inject_done)
  );

  // Bank 0 takes an armed injection first, so one arm is never used twice.
  assign inject_arm[0] = cfg_inject_arm;
  assign inject_arm[1] = cfg_inject_arm & ~inject_done[0];

  // COUNTER EVENTS, IN REGISTER-MAP ORDER
  assign count_add[1:0] = 2'(count_hit[0]) + 2'(count_hit[1]);
  assign count_add[3:2] = 2'(count_miss[0]) + 2'(count_miss[1]);
  assign count_add[5:4] = 2'(count_prefetch_issued);
  assign count_add[7:6] = 2'(count_useful[0]) + 2'(count_useful[1]);
  assign count_add[9:8] = 2'(count_prefetch_drop[0]) + 2'(count_prefetch_drop[1]);
  assign count_add[11:10] = 2'(count_writeback);
  assign count_add[13:12] = 2'(count_stale);
  assign count_add[15:14] = 2'(count_fill_error[0]) + 2'(count_fill_error[1]);
  assign count_add[17:16] = 2'(count_parity[0]) + 2'(count_parity[1]);
  assign count_add[19:18] = count_update_drops;
  assign count_add[21:20] = count_train_drops;
  assign count_add[23:22] = 2'(count_retry[0]) + 2'(count_retry[1]);

  // TAP AND MBIST
  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .mbist_busy   (mbist_busy),
    .mbist_status (mbist_status),
    .mbist_run    (mbist_run)
  );

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .pipes_idle   (pipes_idle),
    .traffic_hold (traffic_hold),
    .init_busy    (init_busy),
    .ready        (init_ready),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .status       (mbist_status),
    .busy         (mbist_busy)
  );

  assign pipes_idle = ingress_idle & (&arbiter_idle) & (&pipe_idle) & mq_idle & db_idle & issue_idle;

  // INGRESS
  req_ingress u_ingress (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready_q),
    .fab_req_line   (fab_req_addr[35:6]),
    .fab_req_id     (fab_req_id),
    .fab_req_write  (fab_req_write),
    .init_ready     (init_ready),
    .drain_busy     (drain_busy),
    .traffic_hold   (traffic_hold),
    .c0_valid       (c0_valid),
    .c0_line        (c0_line),
    .c0_id          (c0_id),
    .c0_write       (c0_write),
    .c0_take        (|c0_take),
    .pred_req_valid (pred_req_valid),
    .pred_req_sig   (pred_req_sig),
    .pred_req_bank  (pred_req_bank),
    .idle           (ingress_idle)
  );

  // TAG BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    tag_arbiter #(
      .BANK (1'(b))
    ) u_arbiter (
      .clk                  (clk),
      .rst_n                (clk_rst_n),
      .scan_en              (scan_en),
      .init_busy            (init_busy),
      .traffic_hold         (traffic_hold),
      .c0_valid             (c0_valid),
      .c0_line              (c0_line),
      .c0_id                (c0_id),
      .c0_write             (c0_write),
      .c0_take              (c0_take[b]),
      .pf_valid             (pf_valid),
      .pf_line              (pf_line),
      .pf_take              (pf_take[b]),
      .fill_push            (fill_push[b]),
      .fill_push_entry      (fill_push_entry),
      .fill_push_error      (fill_push_error),
      .fill_push_set        (fill_push_set),
      .fill_space           (fill_space[b]),
      .fill_read_entry      (fill_read_entry[b]),
      .fill_read_line       (fill_read_line[b]),
      .fill_read_way        (fill_read_way[b]),
      .fill_read_id         (fill_read_id[b]),
      .fill_read_write      (fill_read_write[b]),
      .fill_read_prefetch   (fill_read_prefetch[b]),
      .mq_valid             (mq_valid),
      .mq_fill_done         (mq_fill_done),
      .mq_wb_done           (mq_wb_done),
      .mq_full              (mq_full),
      .mq_prefetch_full     (mq_prefetch_full),
      .db_space             (db_space[b]),
      .stage_valid          (stage_valid[b]),
      .stage_set            (stage_set[b]),
      .stage_new_demand     (stage_new_demand[b]),
      .write_request        (write_request[b]),
      .retry_fail           (retry_fail[b]),
      .retry_done           (retry_done[b]),
      .retry_from_slot      (retry_from_slot[b]),
      .retry_slot           (retry_slot[b]),
      .retry_line           (retry_line[b]),
      .retry_id             (retry_id[b]),
      .retry_write          (retry_write[b]),
      .retry_pred_dead      (retry_pred_dead[b]),
      .retry_pred_known     (retry_pred_known[b]),
      .retry_wait           (retry_wait[b]),
      .retry_entry          (retry_entry[b]),
      .issue_valid          (issue_valid[b]),
      .issue_write          (issue_write[b]),
      .issue_kind           (issue_kind[b]),
      .issue_line           (issue_line[b]),
      .issue_id             (issue_id[b]),
      .issue_op_write       (issue_op_write[b]),
      .issue_pred_dead      (issue_pred_dead[b]),
      .issue_pred_known     (issue_pred_known[b]),
      .issue_from_slot      (issue_from_slot[b]),
      .issue_slot           (issue_slot[b]),
      .issue_entry          (issue_entry[b]),
      .issue_error          (issue_error[b]),
      .issue_way            (issue_way[b]),
      .issue_entry_prefetch (issue_entry_prefetch[b]),
      .waiting_free         (waiting_free[b]),
      .idle                 (arbiter_idle[b])
    );

    tag_pipe #(
      .BANK (1'(b))
    ) u_pipe (
      .clk                  (clk),
      .rst_n                (clk_rst_n),
      .scan_en              (scan_en),
      .init_busy            (init_busy),
      .issue_valid          (issue_valid[b]),
      .issue_write          (issue_write[b]),
      .issue_kind           (issue_kind[b]),
      .issue_line           (issue_line[b]),
      .issue_id             (issue_id[b]),
      .issue_op_write       (issue_op_write[b]),
      .issue_pred_dead      (issue_pred_dead[b]),
      .issue_pred_known     (issue_pred_known[b]),
      .issue_from_slot      (issue_from_slot[b]),
      .issue_slot           (issue_slot[b]),
      .issue_entry          (issue_entry[b]),
      .issue_error          (issue_error[b]),
      .issue_way            (issue_way[b]),
      .issue_entry_prefetch (issue_entry_prefetch[b]),
      .stage_valid          (stage_valid[b]),
      .stage_set            (stage_set[b]),
      .stage_new_demand     (stage_new_demand[b]),
      .write_request        (write_request[b]),
      .retry_fail           (retry_fail[b]),
      .retry_done           (retry_done[b]),
      .retry_from_slot      (retry_from_slot[b]),
      .retry_slot           (retry_slot[b]),
      .retry_line           (retry_line[b]),
      .retry_id             (retry_id[b]),
      .retry_write          (retry_write[b]),
      .retry_pred_dead      (retry_pred_dead[b]),
      .retry_pred_known     (retry_pred_known[b]),
      .retry_wait           (retry_wait[b]),
      .retry_entry          (retry_entry[b]),
      .pred_push            (pred_valid & (pred_bank == 1'(b))),
      .pred_dead            (pred_dead),
      .pred_known           (pred_known),
      .match_line           (match_line[b]),
      .match_line_hit       (match_line_hit[b]),
      .match_line_entry     (match_line_entry[b]),
      .match_mergeable      (match_mergeable[b]),
      .match_victim_hit     (match_victim_hit[b]),
      .match_victim_entry   (match_victim_entry[b]),
      .may_alloc            (may_alloc[b]),
      .may_alloc_prefetch   (may_alloc_prefetch[b]),
      .alloc_avail          (alloc_avail[b]),
      .alloc_spare          (alloc_spare),
      .entry_reserved       (|waiting_free),
      .alloc_prefetch_ok    (alloc_prefetch_ok[b]),
      .alloc_entry          (alloc_entry[b]),
      .alloc_valid          (alloc_valid[b]),
      .alloc_line           (alloc_line[b]),
      .alloc_way            (alloc_way[b]),
      .alloc_id             (alloc_id[b]),
      .alloc_write          (alloc_write[b]),
      .alloc_prefetch       (alloc_prefetch[b]),
      .victim_valid         (victim_valid[b]),
      .victim_entry         (victim_entry[b]),
      .victim_tag           (victim_tag[b]),
      .merge_valid          (merge_valid[b]),
      .merge_entry          (merge_entry[b]),
      .merge_id             (merge_id[b]),
      .merge_write          (merge_write[b]),
      .promote_valid        (promote_valid[b]),
      .promote_entry        (promote_entry[b]),
      .fill_done_valid      (fill_done_valid[b]),
      .fill_done_entry      (fill_done_entry[b]),
      .cmd_valid            (cmd_valid[b]),
      .cmd_op               (cmd_op[b]),
      .cmd_set              (cmd_set[b]),
      .cmd_way              (cmd_way[b]),
      .cmd_id               (cmd_id[b]),
      .cmd_mq               (cmd_mq[b]),
      .acc_valid            (acc_valid[b]),
      .acc_line             (acc_line[b]),
      .acc_id               (acc_id[b]),
      .acc_hit              (acc_hit[b]),
      .acc_first_use        (acc_first_use[b]),
      .count_hit            (count_hit[b]),
      .count_miss           (count_miss[b]),
      .count_useful         (count_useful[b]),
      .count_prefetch_drop  (count_prefetch_drop[b]),
      .count_retry          (count_retry[b]),
      .count_parity         (count_parity[b]),
      .count_fill_error     (count_fill_error[b]),
      .error_valid          (error_valid[b]),
      .error_line           (error_line[b]),
      .error_kind           (error_kind[b]),
      .inject_arm           (inject_arm[b]),
      .inject_way           (cfg_inject_way),
      .inject_done          (inject_done[b]),
      .idle                 (pipe_idle[b]),
      .bist_en              (bist_en),
      .bist_ce              (bist_ce),
      .bist_we              (bist_we),
      .bist_addr            (bist_addr),
      .bist_wdata           (bist_wdata),
      .bist_check           (bist_check),
      .bist_expect          (bist_expect),
      .bist_fail            (bist_fail[4*b +: 4])
    );
  end

  // MISS QUEUE
  miss_queue u_miss_queue (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .scan_en                  (scan_en),
    .init_busy                (init_busy),
    .match_line               (match_line),
    .match_line_hit           (match_line_hit),
    .match_line_entry         (match_line_entry),
    .match_mergeable          (match_mergeable),
    .match_victim_hit         (match_victim_hit),
    .match_victim_entry       (match_victim_entry),
    .bank0_may_alloc          (may_alloc[0]),
    .bank0_may_alloc_prefetch (may_alloc_prefetch[0]),
    .alloc_avail              (alloc_avail),
    .alloc_spare              (alloc_spare),
    .alloc_prefetch_ok        (alloc_prefetch_ok),
    .alloc_entry              (alloc_entry),
    .alloc_valid              (alloc_valid),
    .alloc_line               (alloc_line),
    .alloc_way                (alloc_way),
    .alloc_id                 (alloc_id),
    .alloc_write              (alloc_write),
    .alloc_prefetch           (alloc_prefetch),
    .victim_valid             (victim_valid),
    .victim_entry             (victim_entry),
    .victim_line_tag          (victim_tag),
    .merge_valid              (merge_valid),
    .merge_entry              (merge_entry),
    .merge_id                 (merge_id),
    .merge_write              (merge_write),
    .promote_valid            (promote_valid),
    .promote_entry            (promote_entry),
    .fill_done_valid          (fill_done_valid),
    .fill_done_entry          (fill_done_entry),
    .read_issue_valid         (read_issue_valid),
    .read_issue_entry         (read_issue_entry),
    .wb_load_valid            (wb_load_valid),
    .wb_load_entry            (wb_load_entry),
    .wb_done_valid            (wb_done_valid),
    .wb_done_entry            (wb_done_entry),
    .victim_read_valid        (victim_read_valid),
    .victim_read_entry        (victim_read_entry),
    .fill_arrive_valid        (fill_arrive_valid),
    .fill_arrive_entry        (fill_arrive_entry),
    .fill_sent_valid          (fill_sent_valid),
    .fill_sent_entry          (fill_sent_entry),
    .fill_read_entry          (fill_read_entry),
    .fill_read_line           (fill_read_line),
    .fill_read_way            (fill_read_way),
    .fill_read_id             (fill_read_id),
    .fill_read_write          (fill_read_write),
    .fill_read_prefetch       (fill_read_prefetch),
    .issue_read_entry         (issue_read_entry),
    .issue_read_line          (issue_read_line),
    .issue_read_victim_tag    (issue_read_victim_tag),
    .check_entry              (check_entry),
    .check_waiting            (check_waiting),
    .check_line               (check_line),
    .check_counted            (check_counted),
    .entry_valid              (mq_valid),
    .entry_fill_done          (mq_fill_done),
    .entry_wb_done            (mq_wb_done),
    .demand_waiting           (demand_waiting),
    .prefetch_waiting         (prefetch_waiting),
    .wb_waiting               (wb_waiting),
    .wb_urgent                (wb_urgent),
    .entry_dram_bank          (entry_dram_bank),
    .full                     (mq_full),
    .prefetch_full            (mq_prefetch_full),
    .occupancy                (mq_occupancy),
    .prefetch_entries         (mq_prefetch_entries),
    .idle                     (mq_idle)
  );

  // MEMORY ISSUE
  bank_buffers u_bank_buffers (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .traffic_hold     (traffic_hold),
    .cfg_bank_cap     (cfg_bank_cap),
    .prefetch_waiting (prefetch_waiting),
    .entry_dram_bank  (entry_dram_bank),
    .issue_valid      (prefetch_issue_valid),
    .issue_bank       (prefetch_issue_bank),
    .issue_entry      (read_issue_entry),
    .fill_valid       (prefetch_fill_valid),
    .fill_bank        (prefetch_fill_bank),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry)
  );

  mc_issue u_mc_issue (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .cfg_issue_interval    (cfg_issue_interval),
    .mc_req_valid          (mc_req_valid_q),
    .mc_req_ready          (mc_req_ready),
    .mc_req_addr           (mc_req_addr),
    .mc_req_write          (mc_req_write),
    .mc_req_prefetch       (mc_req_prefetch),
    .mc_req_tag            (mc_req_tag),
    .mc_fill_valid         (mc_fill_valid),
    .mc_fill_ready         (mc_fill_ready_q),
    .mc_fill_tag           (mc_fill_tag),
    .mc_fill_error         (mc_fill_error),
    .mc_fill_idle          (mc_fill_idle),
    .demand_waiting        (demand_waiting),
    .prefetch_waiting      (prefetch_waiting),
    .wb_waiting            (wb_waiting),
    .wb_urgent             (wb_urgent),
    .issue_read_entry      (issue_read_entry),
    .issue_read_line       (issue_read_line),
    .issue_read_victim_tag (issue_read_victim_tag),
    .read_issue_valid      (read_issue_valid),
    .read_issue_entry      (read_issue_entry),
    .wb_load_valid         (wb_load_valid),
    .wb_load_entry         (wb_load_entry),
    .wb_done_valid         (wb_done_valid),
    .wb_done_entry         (wb_done_entry),
    .check_entry           (check_entry),
    .check_waiting         (check_waiting),
    .check_line            (check_line),
    .check_counted         (check_counted),
    .fill_arrive_valid     (fill_arrive_valid),
    .fill_arrive_entry     (fill_arrive_entry),
    .pick_valid            (pick_valid),
    .pick_entry            (pick_entry),
    .prefetch_issue_valid  (prefetch_issue_valid),
    .prefetch_issue_bank   (prefetch_issue_bank),
    .prefetch_fill_valid   (prefetch_fill_valid),
    .prefetch_fill_bank    (prefetch_fill_bank),
    .fill_push             (fill_push),
    .fill_push_entry       (fill_push_entry),
    .fill_push_error       (fill_push_error),
    .fill_push_set         (fill_push_set),
    .fill_space            (fill_space),
    .discard_valid         (discard_valid),
    .discard_tag           (discard_tag),
    .db_space              (discard_space),
    .discard_pending       (discard_pending),
    .drain_busy            (drain_busy),
    .count_prefetch_issued (count_prefetch_issued),
    .count_writeback       (count_writeback),
    .count_stale           (count_stale),
    .idle                  (issue_idle)
  );

  // DATA-BANK COMMANDS
  db_command u_db_command (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .push_valid        (cmd_valid),
    .push_op           (cmd_op),
    .push_set          (cmd_set),
    .push_way          (cmd_way),
    .push_id           (cmd_id),
    .push_mq           (cmd_mq),
    .discard_valid     (discard_valid),
    .discard_tag       (discard_tag),
    .db_cmd_valid      (db_cmd_valid_q),
    .db_cmd_ready      (db_cmd_ready),
    .db_cmd_op         (db_cmd_op),
    .db_cmd_set        (db_cmd_set),
    .db_cmd_way        (db_cmd_way),
    .db_cmd_id         (db_cmd_id),
    .db_cmd_mq         (db_cmd_mq),
    .victim_read_valid (victim_read_valid),
    .victim_read_entry (victim_read_entry),
    .fill_sent_valid   (fill_sent_valid),
    .fill_sent_entry   (fill_sent_entry),
    .space             (db_space),
    .discard_space     (discard_space),
    .discard_pending   (discard_pending),
    .idle              (db_idle)
  );

  // REGION PREFETCHER
  region_train u_region_train (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .init_busy             (init_busy),
    .acc_valid             (acc_valid),
    .acc_line              (acc_line),
    .acc_id                (acc_id),
    .acc_hit               (acc_hit),
    .acc_first_use         (acc_first_use),
    .issue_valid           (trigger_issue_valid),
    .issue_region          (trigger_issue_region),
    .issue_requester       (trigger_issue_requester),
    .trig_valid            (trig_valid),
    .trig_line             (trig_line),
    .trig_requester        (trig_requester),
    .trig_footprint        (trig_footprint),
    .trig_issued           (trig_issued),
    .trig_useful           (trig_useful),
    .trig_requester_issued (trig_requester_issued),
    .trig_requester_useful (trig_requester_useful),
    .wb_valid              (train_wb_valid),
    .wb_ready              (train_wb_ready),
    .wb_region             (train_wb_region),
    .wb_footprint          (train_wb_footprint),
    .wb_issued             (train_wb_issued),
    .wb_useful             (train_wb_useful),
    .count_train_drops     (count_train_drops)
  );

  train_table u_train_table (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_region    (lookup_region),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_footprint (result_footprint),
    .result_issued    (result_issued),
    .result_useful    (result_useful),
    .wb_valid         (train_wb_valid),
    .wb_ready         (train_wb_ready),
    .wb_region        (train_wb_region),
    .wb_footprint     (train_wb_footprint),
    .wb_issued        (train_wb_issued),
    .wb_useful        (train_wb_useful),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail        (bist_fail[9:8])
  );

  // A cap of 0 stops prefetch issue, so the trigger stops as well. Its probes would otherwise take
  // miss-queue entries whose reads can never be issued.
  assign trigger_enable = cfg_pf_enable & (cfg_bank_cap != 3'd0);

  region_trigger u_region_trigger (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .cfg_pf_enable         (trigger_enable),
    .traffic_hold          (traffic_hold),
    .init_busy             (init_busy),
    .trig_valid            (trig_valid),
    .trig_line             (trig_line),
    .trig_requester        (trig_requester),
    .trig_footprint        (trig_footprint),
    .trig_issued           (trig_issued),
    .trig_useful           (trig_useful),
    .trig_requester_issued (trig_requester_issued),
    .trig_requester_useful (trig_requester_useful),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_region         (lookup_region),
    .result_valid          (result_valid),
    .result_hit            (result_hit),
    .result_footprint      (result_footprint),
    .result_issued         (result_issued),
    .result_useful         (result_useful),
    .pf_valid              (pf_valid),
    .pf_line               (pf_line),
    .pf_ready              (|pf_take),
    .issue_valid           (trigger_issue_valid),
    .issue_region          (trigger_issue_region),
    .issue_requester       (trigger_issue_requester)
  );

  // DEAD-BLOCK PREDICTION
  dbp_sampler u_dbp_sampler (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .acc_valid    (acc_valid),
    .acc_line     (acc_line),
    .acc_id       (acc_id),
    .upd_valid    (upd_valid),
    .upd_sig      (upd_sig),
    .upd_dead     (upd_dead),
    .sample_drops (sample_drops),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[10])
  );

  dbp_counters u_dbp_counters (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .cfg_dbp_enable     (cfg_dbp_enable),
    .cfg_dead_threshold (cfg_dead_threshold),
    .pred_req_valid     (pred_req_valid),
    .pred_req_sig       (pred_req_sig),
    .pred_req_bank      (pred_req_bank),
    .pred_valid         (pred_valid),
    .pred_bank          (pred_bank),
    .pred_dead          (pred_dead),
    .pred_known         (pred_known),
    .upd_valid          (upd_valid),
    .upd_sig            (upd_sig),
    .upd_dead           (upd_dead),
    .sample_drops       (sample_drops),
    .count_update_drops (count_update_drops),
    .bist_en            (bist_en),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_fail          (bist_fail[13:11])
  );

endmodule
