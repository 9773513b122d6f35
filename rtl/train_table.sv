// Training table of region entries with a read-modify-write pipeline
module train_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [24:0] lookup_region,
  output logic        result_valid,
  output logic        result_hit,
  output logic [31:0] result_footprint,
  output logic [3:0]  result_issued,
  output logic [3:0]  result_useful,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [24:0] wb_region,
  input  logic [31:0] wb_footprint,
  input  logic [3:0]  wb_issued,
  input  logic [3:0]  wb_useful,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  // Entry fields: [15:0] tag, [47:16] footprint, [51:48] issued, [55:52] useful,
  // [56] valid, [57] most recently written way of the set, [63] even parity.
  typedef struct packed {
    logic        lookup;
    logic [8:0]  set;
    logic [15:0] tag;
    logic [31:0] footprint;
    logic [3:0]  issued;
    logic [3:0]  useful;
  } op_t;

  // At least two bits set: some bit has another set bit below it.
  function automatic logic two_or_more(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int s = 1; s < 32; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    return |(bits & (prefix << 1));
  endfunction

  logic         clear;

  logic         op_valid;
  op_t          op;
  logic         conflict;
  logic         write_now;
  logic         admit;

  logic [1:0]   ram_ce_q;
  logic         ram_we_q;
  logic [7:0]   ram_addr_q;
  logic [127:0] ram_wdata_q;
  logic [127:0] ram_rdata0;
  logic [127:0] ram_rdata1;
  logic [127:0] write_word;
  logic         wdata_clk;

  logic         s1_valid_q;
  op_t          s1_op_q;
  logic         s1_clk;
  logic         s2_valid_q;
  op_t          s2_op_q;
  logic         s2_multi_q;
  logic         s2_clk;
  logic         s3_valid_q;
  op_t          s3_op_q;
  logic         s3_multi_q;
  logic [127:0] s3_word_q;
  logic         s3_clk;

  logic [63:0]  way0;
  logic [63:0]  way1;
  logic         ok0;
  logic         ok1;
  logic         match0;
  logic         match1;
  logic         hit;
  logic         victim_way;
  logic         target_way;

  logic         s4_valid_q;
  op_t          s4_op_q;
  logic         s4_hit_q;
  logic         s4_way_q;
  logic         s4_multi_q;
  logic [55:16] s4_entry_q;
  logic [56:0]  s4_other_q;
  logic         s4_other_ok_q;
  logic         s4_clk;

  logic [4:0]   issued_sum;
  logic [4:0]   useful_sum;
  logic [4:0]   issued_merged;
  logic [4:0]   useful_merged;
  logic         low_confidence;
  logic [31:0]  footprint_merged;
  logic [62:0]  entry_new;
  logic [62:0]  other_new;

  logic         s5_valid_q;
  logic         s5_write_q;
  logic [8:0]   s5_set_q;
  logic         s5_way_q;
  logic [62:0]  s5_entry_q;
  logic [62:0]  s5_other_q;
  logic         s5_clk;
  logic [63:0]  s5_entry_word;
  logic [63:0]  s5_other_word;

  assign clear = ~rst_n | init_busy;

  // ADMISSION
  // Lookups go first because the trigger waits on them, and only one operation per set is in flight.
  assign op_valid = lookup_valid | wb_valid;
  assign op.lookup = lookup_valid;
  assign op.set = lookup_valid ? lookup_region[8:0] : wb_region[8:0];
  assign op.tag = lookup_valid ? lookup_region[24:9] : wb_region[24:9];
  assign op.footprint = wb_footprint;
  assign op.issued = wb_issued;
  assign op.useful = wb_useful;

  assign conflict = (s1_valid_q & (s1_op_q.set == op.set)) |
                    (s2_valid_q & (s2_op_q.set == op.set)) |
                    (s3_valid_q & (s3_op_q.set == op.set)) |
                    (s4_valid_q & (s4_op_q.set == op.set)) |
                    (s5_valid_q & (s5_set_q == op.set));
  assign write_now = s5_valid_q & s5_write_q;
  assign admit = op_valid & ~conflict & ~write_now & ~init_busy;
  assign lookup_ready = admit & lookup_valid;
  assign wb_ready = admit & ~lookup_valid;

  // MACRO PORT
  always_ff @(posedge clk) begin
    if (clear) begin
      ram_ce_q <= 2'b00;
      ram_we_q <= 1'b0;
    end else if (write_now) begin
      ram_ce_q <= {s5_set_q[8], ~s5_set_q[8]};
      ram_we_q <= 1'b1;
    end else if (admit) begin
      ram_ce_q <= {op.set[8], ~op.set[8]};
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= 2'b00;
      ram_we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_addr_q <= s5_set_q[7:0];
    end else if (admit) begin
      ram_addr_q <= op.set[7:0];
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata_q <= write_word;
  end

  sram_256x128 u_table0 (
    .clk         (clk),
    .ce          (ram_ce_q[0]),
    .we          (ram_we_q),
    .addr        (ram_addr_q),
    .wdata       (ram_wdata_q),
    .rdata       (ram_rdata0),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sram_256x128 u_table1 (
    .clk         (clk),
    .ce          (ram_ce_q[1]),
    .we          (ram_we_q),
    .addr        (ram_addr_q),
    .wdata       (ram_wdata_q),
    .rdata       (ram_rdata1),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= admit;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
    end
  end

  // S1 AND S2: MACRO READ
  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op_q <= op;
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // The line count of a write-back is worked out here, where the stage has no other logic.
  always_ff @(posedge s2_clk) begin
    s2_op_q <= s1_op_q;
    s2_multi_q <= two_or_more(s1_op_q.footprint);
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op_q <= s2_op_q;
    s3_multi_q <= s2_multi_q;
    s3_word_q <= s2_op_q.set[8] ? ram_rdata1 : ram_rdata0;
  end

  // S3: TAG COMPARE
  assign way0 = s3_word_q[63:0];
  assign way1 = s3_word_q[127:64];
  assign ok0 = way0[56] & ~^way0;
  assign ok1 = way1[56] & ~^way1;
  assign match0 = ok0 & (way0[15:0] == s3_op_q.tag);
  assign match1 = ok1 & (way1[15:0] == s3_op_q.tag);
  assign hit = match0 | match1;

  // An invalid or corrupt way goes first, then the way not written last.
  always_comb begin
    if (!ok0) begin
      victim_way = 1'b0;
    end else if (!ok1) begin
      victim_way = 1'b1;
    end else begin
      victim_way = way0[57] & ~way1[57];
    end
  end

  assign target_way = hit ? ~match0 : victim_way;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_op_q <= s3_op_q;
    s4_hit_q <= hit;
    s4_way_q <= target_way;
    s4_multi_q <= s3_multi_q;
    s4_entry_q <= target_way ? way1[55:16] : way0[55:16];
    s4_other_q <= target_way ? way0[56:0] : way1[56:0];
    s4_other_ok_q <= target_way ? ok0 : ok1;
  end

  // S4: RESULT AND MERGE
  assign result_valid = s4_valid_q & s4_op_q.lookup;
  assign result_hit = s4_hit_q;
  assign result_footprint = s4_entry_q[47:16];
  assign result_issued = s4_entry_q[51:48];
  assign result_useful = s4_entry_q[55:52];

  assign issued_sum = {1'b0, s4_entry_q[51:48]} + {1'b0, s4_op_q.issued};
  assign useful_sum = {1'b0, s4_entry_q[55:52]} + {1'b0, s4_op_q.useful};

  always_comb begin
    if (!s4_hit_q) begin
      issued_merged = {1'b0, s4_op_q.issued};
      useful_merged = {1'b0, s4_op_q.useful};
    end else if (issued_sum[4] | useful_sum[4]) begin
      issued_merged = issued_sum >> 1;
      useful_merged = useful_sum >> 1;
    end else begin
      issued_merged = issued_sum;
      useful_merged = useful_sum;
    end
  end

  // A stored footprint that keeps missing is replaced rather than widened.
  assign low_confidence = (issued_merged >= 5'd4) & ({useful_merged, 1'b0} < {1'b0, issued_merged});
  assign footprint_merged = (s4_hit_q & ~low_confidence) ? (s4_entry_q[47:16] | s4_op_q.footprint) : s4_op_q.footprint;
  assign entry_new = {5'b00000, 1'b1, 1'b1, useful_merged[3:0], issued_merged[3:0], footprint_merged, s4_op_q.tag};
  assign other_new = s4_other_ok_q ? {6'b000000, s4_other_q[56:0]} : 63'd0;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_set_q <= s4_op_q.set;
    s5_way_q <= s4_way_q;
    s5_entry_q <= entry_new;
    s5_other_q <= other_new;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s5_write_q <= 1'b0;
    end else begin
      s5_write_q <= s4_valid_q & ~s4_op_q.lookup & (s4_hit_q | s4_multi_q);
    end
  end

  // S5: PARITY AND WORD
  assign s5_entry_word = {^s5_entry_q, s5_entry_q};
  assign s5_other_word = {^s5_other_q, s5_other_q};
  assign write_word = s5_way_q ? {s5_entry_word, s5_other_word} : {s5_other_word, s5_entry_word};

endmodule
