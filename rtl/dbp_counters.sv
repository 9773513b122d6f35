// Three skewed tables of dead-block counters with prediction reads and queued updates
module dbp_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic        cfg_dbp_enable,
  input  logic [3:0]  cfg_dead_threshold,
  input  logic        pred_req_valid,
  input  logic [12:0] pred_req_sig,
  input  logic        pred_req_bank,
  output logic        pred_valid,
  output logic        pred_bank,
  output logic        pred_dead,
  output logic        pred_known,
  input  logic        upd_valid,
  input  logic [12:0] upd_sig,
  input  logic        upd_dead,
  input  logic [1:0]  sample_drops,
  output logic [1:0]  count_update_drops,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [2:0]  bist_fail
);

  typedef enum logic [1:0] {
    U_IDLE,
    U_PORT,
    U_DATA,
    U_WRITE
  } update_state_t;

  // Each hash is linear and loses one bit, and the three lost directions differ,
  // so two signatures share a counter in at most one table.
  function automatic logic [11:0] hash(input int table_number, input logic [12:0] sig);
    if (table_number == 0) begin
      return {sig[12] ^ sig[11], sig[10:0]};
    end else if (table_number == 1) begin
      return {sig[12:2], sig[1] ^ sig[0]};
    end
    return {sig[4:0], sig[12:11], sig[10] ^ sig[5], sig[9:6]};
  endfunction

  logic             clear;
  logic [2:0]       phase_q;
  logic             reserved;
  logic             read_pred;
  logic             update_write;    // the engine would write if the port is free
  logic             update_read;     // the engine would read if the port is free

  logic             ram_ce_q;
  logic             ram_we_q;

  logic             p1_valid_q;
  logic             p1_bank_q;
  logic             p1_read_q;
  logic             p1_enable_q;
  logic             p2_valid_q;
  logic             p2_bank_q;
  logic             p2_read_q;
  logic             p2_enable_q;
  logic [1:0]       pred_counter [3];
  logic [3:0]       pred_sum;

  logic [13:0]      queue_entry_q [4];
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;
  logic [13:0]      queue_head_entry;
  logic             push;
  logic             drop;
  logic             pop;

  update_state_t    update_state_q;
  logic             update_dead_q;
  logic             issue_write;
  logic             issue_read;
  logic [2:0]       table_changed;
  logic             changed;
  logic             wdata_clk;

  assign clear = ~rst_n | init_busy;

  // RESERVED CYCLE
  // A request seen at phase 7 would read in the port cycle that updates own, so it is not looked up.
  always_ff @(posedge clk) begin
    if (clear) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  assign reserved = phase_q == 3'd7;
  assign read_pred = pred_req_valid & cfg_dbp_enable & ~reserved & ~init_busy;

  // UPDATE QUEUE
  // The queue is judged full at the start of the cycle, before any pop. pred_req_valid comes from the
  // fabric pins late in the cycle, so what the engine would do is formed from flops and the request
  // only selects at the end.
  assign push = upd_valid & (queue_count_q != 3'd4);
  assign drop = upd_valid & (queue_count_q == 3'd4);
  assign queue_head_entry = queue_entry_q[queue_head_q];
  assign update_write = ~init_busy & (update_state_q == U_WRITE);
  assign update_read = ~init_busy & (update_state_q == U_IDLE) & (queue_count_q != 3'd0);
  assign issue_write = update_write & ~read_pred;
  assign issue_read = update_read & ~read_pred;
  assign pop = issue_read;

  // The queue loads only on an update from the sampler, behind a gate that opens on it.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_entry_q[queue_tail_q] <= {upd_sig, upd_dead};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
        queue_count_q <= queue_count_q + {2'b0, push} - 3'd1;
      end else begin
        queue_count_q <= queue_count_q + {2'b0, push};
      end
      queue_tail_q <= queue_tail_q + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      count_update_drops <= 2'd0;
    end else begin
      count_update_drops <= sample_drops + {1'b0, drop};
    end
  end

  // MACRO PORT
  always_ff @(posedge clk) begin
    if (clear) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= read_pred | update_write | update_read;
      ram_we_q <= issue_write;
    end
  end

  // The write data waits in the port register until a free port cycle comes up.
  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (update_state_q == U_DATA),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  // COUNTER TABLES
  for (genvar k = 0; k < 3; k++) begin : g_table
    logic [11:0] pred_index;
    logic [11:0] head_index;
    logic [7:0]  update_port_addr;
    logic [7:0]  ram_addr_q;
    logic [31:0] ram_wdata_q;
    logic [31:0] ram_rdata;
    logic [3:0]  p1_select_q;
    logic [3:0]  p2_select_q;
    logic [7:0]  update_addr_q;
    logic [3:0]  update_select_q;
    logic [1:0]  old_counter;
    logic [1:0]  new_counter;
    logic [31:0] new_word;

    assign pred_index = hash(k, pred_req_sig);
    assign head_index = hash(k, queue_head_entry[13:1]);

    // The address is loaded every cycle; it only matters in a cycle with ce.
    assign update_port_addr = (update_state_q == U_WRITE) ? update_addr_q : head_index[11:4];

    always_ff @(posedge clk) begin
      ram_addr_q <= read_pred ? pred_index[11:4] : update_port_addr;
    end

    sram_256x32 u_table (
      .clk         (clk),
      .ce          (ram_ce_q),
      .we          (ram_we_q),
      .addr        (ram_addr_q),
      .wdata       (ram_wdata_q),
      .rdata       (ram_rdata),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[k])
    );

    // prediction read
    always_ff @(posedge clk) begin
      p1_select_q <= pred_index[3:0];
      p2_select_q <= p1_select_q;
    end

    assign pred_counter[k] = ram_rdata[{p2_select_q, 1'b0} +: 2];

    // update read-modify-write
    // These are used only from the port cycle of the read on, so they may load whenever the
    // engine would read, whether or not a prediction read takes the port.
    always_ff @(posedge clk) begin
      if (update_read) begin
        update_addr_q <= head_index[11:4];
        update_select_q <= head_index[3:0];
      end
    end

    assign old_counter = ram_rdata[{update_select_q, 1'b0} +: 2];

    always_comb begin
      if (update_dead_q) begin
        new_counter = (old_counter == 2'd3) ? 2'd3 : old_counter + 2'd1;
      end else begin
        new_counter = (old_counter == 2'd0) ? 2'd0 : old_counter - 2'd1;
      end
      // Each counter is written through its own constant slice. Yosys writes a slice at a variable
      // offset out as a part-select from a negative index, which Verilator reads as zeros, so the
      // mutant runs on the Yosys-read RTL lost every counter update.
      new_word = ram_rdata;
      for (int c = 0; c < 16; c++) begin
        if (update_select_q == 4'(c)) begin
          new_word[2*c +: 2] = new_counter;
        end
      end
    end

    assign table_changed[k] = old_counter != new_counter;

    always_ff @(posedge wdata_clk) begin
      ram_wdata_q <= new_word;
    end
  end

  // PREDICTION PIPELINE
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      p1_valid_q <= pred_req_valid;
      p2_valid_q <= p1_valid_q;
      pred_valid <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p1_bank_q <= pred_req_bank;
    p1_read_q <= read_pred;
    p1_enable_q <= cfg_dbp_enable;
    p2_bank_q <= p1_bank_q;
    p2_read_q <= p1_read_q;
    p2_enable_q <= p1_enable_q;
  end

  assign pred_sum = {2'b00, pred_counter[0]} + {2'b00, pred_counter[1]} + {2'b00, pred_counter[2]};

  always_ff @(posedge clk) begin
    pred_bank <= p2_bank_q;
    pred_known <= p2_read_q | ~p2_enable_q;
    pred_dead <= p2_read_q & (pred_sum >= cfg_dead_threshold);
  end

  // UPDATE ENGINE
  assign changed = |table_changed;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_state_q <= U_IDLE;
    end else begin
      case (update_state_q)
        U_IDLE: begin
          if (issue_read) begin
            update_state_q <= U_PORT;
          end
        end
        U_PORT: begin
          update_state_q <= U_DATA;
        end
        U_DATA: begin
          if (changed) begin
            update_state_q <= U_WRITE;
          end else begin
            update_state_q <= U_IDLE;
          end
        end
        default: begin
          if (issue_write) begin
            update_state_q <= U_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (update_read) begin
      update_dead_q <= queue_head_entry[0];
    end
  end

endmodule
