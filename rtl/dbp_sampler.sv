// Dead-block sampler over the sampled sets, emitting counter updates
module dbp_sampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_busy,
  input  logic [1:0]       acc_valid,
  input  logic [1:0][29:0] acc_line,
  input  logic [1:0][7:0]  acc_id,
  output logic             upd_valid,
  output logic [12:0]      upd_sig,
  output logic             upd_dead,      // 1 count up (dead), 0 count down (live)
  output logic [1:0]       sample_drops,
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic             bist_fail
);

  // Entry fields: [14:0] partial tag (addr[29:15]), [27:15] signature, [28] valid, [31:29] age (0 newest).
  typedef struct packed {
    logic [5:0]  set;
    logic [14:0] tag;
    logic [12:0] sig;
  } sample_t;

  logic             clear;

  logic [1:0]       sampled;
  sample_t          sample0;
  sample_t          sample1;
  logic [33:0]      queue_entry_q [4];
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;
  logic [2:0]       queue_free;
  logic             take0;
  logic             take1;
  sample_t          head;

  logic             conflict;
  logic             write_now;
  logic             admit;

  logic             ram_ce_q;
  logic             ram_we_q;
  logic [5:0]       ram_addr_q;
  logic [255:0]     ram_wdata_q;
  logic [255:0]     ram_rdata;
  logic             wdata_clk;

  logic             read_valid_q;
  sample_t          read_sample_q;
  logic             data_valid_q;
  sample_t          data_sample_q;
  logic             compare_valid_q;
  sample_t          compare_sample_q;
  logic [255:0]     word_q;
  logic             word_clk;

  logic [7:0]       entry_valid;
  logic [7:0]       entry_match;
  logic [7:0][2:0]  entry_age;
  logic [7:0][12:0] entry_sig;
  logic [7:0]       hit_onehot;
  logic [7:0]       victim_onehot;
  logic [7:0]       target_onehot;
  logic             hit;
  logic             found;
  logic [2:0]       target_age;
  logic             target_valid;
  logic [12:0]      target_sig;

  logic             assemble_valid_q;
  sample_t          assemble_sample_q;
  logic [7:0]       assemble_target_q;
  logic [2:0]       assemble_age_q;
  logic [255:0]     new_word;

  assign clear = ~rst_n | init_busy;

  // SAMPLE QUEUE
  assign sampled[0] = acc_valid[0] & (acc_line[0][7:5] == 3'd0);
  assign sampled[1] = acc_valid[1] & (acc_line[1][7:5] == 3'd0);
  assign sample0.set = {acc_line[0][8], acc_line[0][4:1], acc_line[0][0]};
  assign sample0.tag = acc_line[0][23:9];
  assign sample0.sig = {acc_id[0], acc_line[0][4:0]};
  assign sample1.set = {acc_line[1][8], acc_line[1][4:1], acc_line[1][0]};
  assign sample1.tag = acc_line[1][23:9];
  assign sample1.sig = {acc_id[1], acc_line[1][4:0]};

  assign queue_free = 3'd4 - queue_count_q;
  assign take0 = sampled[0] & (queue_free != 3'd0);
  assign take1 = sampled[1] & (queue_free > {2'b00, take0});
  assign head = sample_t'(queue_entry_q[queue_head_q]);

  // The queue, the pipeline's sample registers and the counter update load only when a sample moves,
  // behind gates that open on their load conditions or a superset of them; each register keeps its
  // own condition.
  logic queue_clk;
  logic read_clk;
  logic data_clk;
  logic compare_clk;
  logic assemble_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (|sampled),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (take0) begin
      queue_entry_q[queue_tail_q] <= sample0;
    end
    if (take1) begin
      queue_entry_q[queue_tail_q + {1'b0, take0}] <= sample1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
      sample_drops <= 2'd0;
    end else begin
      queue_head_q <= queue_head_q + {1'b0, admit};
      queue_tail_q <= queue_tail_q + {1'b0, take0} + {1'b0, take1};
      queue_count_q <= queue_count_q + {2'b0, take0} + {2'b0, take1} - {2'b0, admit};
      sample_drops <= {1'b0, sampled[0] & ~take0} + {1'b0, sampled[1] & ~take1};
    end
  end

  // ADMISSION
  // The next read may follow two cycles behind, when its data lands just as the word register frees up.
  assign conflict = (data_valid_q & (data_sample_q.set == head.set)) |
                    (compare_valid_q & (compare_sample_q.set == head.set)) |
                    (assemble_valid_q & (assemble_sample_q.set == head.set));
  assign write_now = assemble_valid_q;
  assign admit = (queue_count_q != 3'd0) & ~read_valid_q & ~conflict & ~write_now & ~init_busy;

  // MACRO PORT
  always_ff @(posedge clk) begin
    if (clear) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= write_now | admit;
      ram_we_q <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_addr_q <= assemble_sample_q.set;
    end else if (admit) begin
      ram_addr_q <= head.set;
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata_q <= new_word;
  end

  sram_64x256 u_sampler (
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
    .bist_fail   (bist_fail)
  );

  // PIPELINE
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
      assemble_valid_q <= 1'b0;
    end else begin
      read_valid_q <= admit;
      data_valid_q <= read_valid_q;
      compare_valid_q <= data_valid_q;
      assemble_valid_q <= compare_valid_q;
    end
  end

  // The read stage's gate opens while the queue holds a sample, ahead of the admission's compare.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (queue_count_q != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge read_clk) begin
    if (admit) begin
      read_sample_q <= head;
    end
  end

  always_ff @(posedge data_clk) begin
    if (read_valid_q) begin
      data_sample_q <= read_sample_q;
    end
  end

  always_ff @(posedge compare_clk) begin
    if (data_valid_q) begin
      compare_sample_q <= data_sample_q;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= ram_rdata;
  end

  // COMPARE AND CHOOSE
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_valid[e] = word_q[32*e+28];
      entry_age[e] = word_q[32*e+29 +: 3];
      entry_sig[e] = word_q[32*e+15 +: 13];
      entry_match[e] = entry_valid[e] & (word_q[32*e +: 15] == compare_sample_q.tag);
    end
  end

  always_comb begin
    hit_onehot = '0;
    found = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (!found && entry_match[e]) begin
        hit_onehot[e] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    victim_onehot = '0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_age[e] == 3'd7) begin
        victim_onehot = 8'd1 << e;
      end
    end
    for (int e = 7; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        victim_onehot = 8'd1 << e;
      end
    end
    if (victim_onehot == 8'd0) begin
      victim_onehot = 8'd1;
    end
  end

  assign hit = |entry_match;
  assign target_onehot = hit ? hit_onehot : victim_onehot;

  always_comb begin
    target_age = 3'd0;
    target_valid = 1'b0;
    target_sig = '0;
    for (int e = 0; e < 8; e++) begin
      if (target_onehot[e]) begin
        target_age = target_age | entry_age[e];
        target_valid = target_valid | entry_valid[e];
        target_sig = target_sig | entry_sig[e];
      end
    end
  end

  clock_gate u_assemble_gate (
    .clk         (clk),
    .enable      (compare_valid_q),
    .test_enable (scan_en),
    .gated_clk   (assemble_clk)
  );

  always_ff @(posedge assemble_clk) begin
    if (compare_valid_q) begin
      assemble_sample_q <= compare_sample_q;
      assemble_target_q <= target_onehot;
      assemble_age_q <= target_valid ? target_age : 3'd7;
    end
  end

  // COUNTER UPDATE
  // A re-referenced entry proves its old signature live, and an evicted valid entry proves its signature dead.
  always_ff @(posedge clk) begin
    if (clear) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= compare_valid_q & target_valid;
    end
  end

  always_ff @(posedge assemble_clk) begin
    if (compare_valid_q) begin
      upd_sig <= target_sig;
      upd_dead <= ~hit;
    end
  end

  // NEW WORD
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (assemble_target_q[e]) begin
        new_word[32*e +: 32] = {3'd0, 1'b1, assemble_sample_q.sig, assemble_sample_q.tag};
      end else if (word_q[32*e+28] && (word_q[32*e+29 +: 3] < assemble_age_q)) begin
        new_word[32*e +: 32] = {word_q[32*e+29 +: 3] + 3'd1, word_q[32*e +: 29]};
      end else begin
        new_word[32*e +: 32] = word_q[32*e +: 32];
      end
    end
  end

endmodule
