// Data-bank command port with a command FIFO per tag bank
module db_command
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // COMMANDS FROM THE TAG PIPES (C4) AND STALE FILLS
  input  logic [1:0]               push_valid,
  input  logic [1:0][2:0]          push_op,
  input  logic [1:0][8:0]          push_set,
  input  logic [1:0][WAY_W-1:0]    push_way,
  input  logic [1:0][ID_W-1:0]     push_id,
  input  logic [1:0][MQ_W-1:0]     push_mq,
  input  logic                     discard_valid,
  input  logic [MQ_W-1:0]          discard_tag,

  // PORT
  output logic                     db_cmd_valid,
  input  logic                     db_cmd_ready,
  output logic [2:0]               db_cmd_op,
  output logic [8:0]               db_cmd_set,
  output logic [WAY_W-1:0]         db_cmd_way,
  output logic [ID_W-1:0]          db_cmd_id,
  output logic [MQ_W-1:0]          db_cmd_mq,

  output logic                     victim_read_valid,
  output logic [MQ_W-1:0]          victim_read_entry,
  output logic                     fill_sent_valid,
  output logic [MQ_W-1:0]          fill_sent_entry,
  output logic [1:0]               space,            // tag-port credit per bank
  output logic                     discard_space,    // credit for the fill input
  output logic                     discard_pending,  // a DISCARD is queued or on the port
  output logic                     idle
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;
  localparam int DISCARD_DEPTH = 4;
  localparam int CMD_W = 3 + 9 + WAY_W + ID_W + MQ_W;

  // A bank is granted the tag port only while its FIFO holds three or fewer commands after the edge,
  // which leaves room for its four operations in C1..C4 and one new grant.
  localparam int BANK_LIMIT = DEPTH - 5;

  // Commands of different banks concern different sets and entries, so only the order within a bank
  // is kept.
  logic [1:0][CMD_W-1:0]        incoming;
  logic [CMD_W-1:0]             store [2][DEPTH];
  logic [1:0][PTR_W-1:0]        read_ptr;
  logic [1:0][PTR_W-1:0]        write_ptr;
  logic [1:0][PTR_W:0]          count;
  logic [1:0]                   has_stored;
  logic [1:0]                   offered;
  logic [1:0]                   bypass;
  logic [1:0]                   stored_push;
  logic [1:0]                   stored_pop;

  logic [MQ_W-1:0]              discard_store [DISCARD_DEPTH];
  logic [1:0]                   discard_read;
  logic [1:0]                   discard_write;
  logic [2:0]                   discard_count;
  logic                         discard_offered;
  logic                         discard_bypass;
  logic                         discard_push;
  logic                         discard_pop;

  logic                         pop;
  logic                         head_open;
  logic                         last_bank;      // bank served last when both offered
  logic [1:0]                   choose;
  logic                         choose_discard;
  logic [CMD_W-1:0]             head_next;

  assign incoming[0] = {push_op[0], push_set[0], push_way[0], push_id[0], push_mq[0]};
  assign incoming[1] = {push_op[1], push_set[1], push_way[1], push_id[1], push_mq[1]};

  // HEAD CHOICE
  assign pop = db_cmd_valid & db_cmd_ready;
  assign head_open = ~db_cmd_valid | db_cmd_ready;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      has_stored[b] = count[b] != '0;
      offered[b] = has_stored[b] | push_valid[b];
    end
  end

  assign discard_offered = (discard_count != '0) | discard_valid;

  // The banks take turns when both have a command, and a discard waits for both.
  always_comb begin
    choose = 2'b00;
    choose_discard = 1'b0;
    if (head_open) begin
      if (offered[0] && offered[1]) begin
        choose = last_bank ? 2'b01 : 2'b10;
      end else if (offered[0]) begin
        choose = 2'b01;
      end else if (offered[1]) begin
        choose = 2'b10;
      end else begin
        choose_discard = discard_offered;
      end
    end
  end

  always_comb begin
    head_next = {DB_DISCARD, 9'd0, 4'd0, 8'd0, discard_tag};
    if (choose[0]) begin
      head_next = has_stored[0] ? store[0][read_ptr[0]] : incoming[0];
    end else if (choose[1]) begin
      head_next = has_stored[1] ? store[1][read_ptr[1]] : incoming[1];
    end else if (discard_count != '0) begin
      head_next = {DB_DISCARD, 9'd0, 4'd0, 8'd0, discard_store[discard_read]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_cmd_valid <= 1'b0;
      {db_cmd_op, db_cmd_set, db_cmd_way, db_cmd_id, db_cmd_mq} <= '0;
      last_bank <= 1'b0;
    end else if (head_open) begin
      db_cmd_valid <= |choose | choose_discard;
      if (|choose || choose_discard) begin
        {db_cmd_op, db_cmd_set, db_cmd_way, db_cmd_id, db_cmd_mq} <= head_next;
      end
      if (offered[0] && offered[1]) begin
        last_bank <= choose[1];
      end
    end
  end

  // BANK FIFOS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bypass[b] = choose[b] & ~has_stored[b];
      stored_push[b] = push_valid[b] & ~bypass[b];
      stored_pop[b] = choose[b] & has_stored[b];
    end
  end

  // Each place of a FIFO loads only when a command is pushed to it, behind one gate per place. The
  // gate opens on a push offered to the place, bypassed or not, so that its enable does not wait for
  // the port's ready; the place keeps its own load condition.
  for (genvar b = 0; b < 2; b++) begin : g_fifo
    for (genvar e = 0; e < DEPTH; e++) begin : g_place
      logic [CMD_W-1:0] place_q;
      logic             place_clk;

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      (push_valid[b] & (write_ptr[b] == PTR_W'(e))),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        if (stored_push[b] && write_ptr[b] == PTR_W'(e)) begin
          place_q <= incoming[b];
        end
      end

      assign store[b][e] = place_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      space <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic [PTR_W:0] count_next;
        count_next = count[b] + (PTR_W+1)'(stored_push[b]) - (PTR_W+1)'(stored_pop[b]);
        read_ptr[b] <= read_ptr[b] + PTR_W'(stored_pop[b]);
        write_ptr[b] <= write_ptr[b] + PTR_W'(stored_push[b]);
        count[b] <= count_next;
        space[b] <= count_next <= (PTR_W+1)'(BANK_LIMIT);
      end
    end
  end

  // DISCARD FIFO
  assign discard_bypass = choose_discard & (discard_count == '0);
  assign discard_push = discard_valid & ~discard_bypass;
  assign discard_pop = choose_discard & (discard_count != '0);

  always_ff @(posedge clk) begin
    if (discard_push) begin
      discard_store[discard_write] <= discard_tag;
    end
  end

  // Credit for the fill input. Ready is a flop behind this one, and a fill is checked one cycle
  // after it is taken, so three fills can be on their way in when ready falls: one place of four
  // may be in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_read <= '0;
      discard_write <= '0;
      discard_count <= '0;
      discard_space <= 1'b0;
    end else begin
      discard_read <= discard_read + 2'(discard_pop);
      discard_write <= discard_write + 2'(discard_push);
      discard_count <= discard_count + 3'(discard_push) - 3'(discard_pop);
      discard_space <= (discard_count + 3'(discard_push) - 3'(discard_pop)) <= 3'(DISCARD_DEPTH - 3);
    end
  end

  // RELEASES
  // A victim read that has left the port frees its entry's write-back for issue.
  assign victim_read_valid = pop & (db_cmd_op == DB_VICTIM_READ);
  assign victim_read_entry = db_cmd_mq;

  // The data banks hold a fill beat by tag until its command arrives, so the entry, whose index is
  // the tag, stays allocated until that command has left the port.
  assign fill_sent_valid = pop & (db_cmd_op != DB_READ_HIT) & (db_cmd_op != DB_WRITE_HIT)
                         & (db_cmd_op != DB_VICTIM_READ) & (db_cmd_op != DB_DISCARD);
  assign fill_sent_entry = db_cmd_mq;

  assign discard_pending = (discard_count != '0) | (db_cmd_valid & (db_cmd_op == DB_DISCARD));
  assign idle = ~db_cmd_valid & (count == '0) & (discard_count == '0);

endmodule
