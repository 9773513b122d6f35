// Fabric request port, skid buffer and the C0 register in front of both tag banks
module req_ingress
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FABRIC
  input  logic              fab_req_valid,
  output logic              fab_req_ready,
  input  logic [LINE_W-1:0] fab_req_line,     // byte address [35:6]
  input  logic [ID_W-1:0]   fab_req_id,
  input  logic              fab_req_write,

  // ADMISSION STATE
  input  logic              init_ready,      // init walk done, no MBIST
  input  logic              drain_busy,      // stale fills still expected
  input  logic              traffic_hold,

  // C0 TO THE ARBITERS
  output logic              c0_valid,
  output logic [LINE_W-1:0] c0_line,
  output logic [ID_W-1:0]   c0_id,
  output logic              c0_write,
  input  logic              c0_take,

  // DEAD PREDICTION REQUEST
  output logic              pred_req_valid,
  output logic [SIG_W-1:0]  pred_req_sig,
  output logic              pred_req_bank,

  output logic              idle
);

  localparam int REQ_W = LINE_W + ID_W + 1;

  logic              accept;
  logic [REQ_W-1:0]  incoming;
  logic [REQ_W-1:0]  skid [2];
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              c0_free;
  logic              c0_load;
  logic              skid_pop;
  logic              skid_push;
  logic              open_next;

  assign accept = fab_req_valid & fab_req_ready;
  assign incoming = {fab_req_line, fab_req_id, fab_req_write};

  // The prediction request leaves from flops one cycle after acceptance. The counters sit far from
  // the fabric pins, and the prediction still reaches C3 in time (the tag pipe takes it as it
  // arrives).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_req_valid <= 1'b0;
    end else begin
      pred_req_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    pred_req_sig <= {fab_req_id, fab_req_line[4:0]};
    pred_req_bank <= line_bank(fab_req_line);
  end

  // SKID AND C0 CONTROL
  assign c0_free = ~c0_valid | c0_take;
  assign c0_load = c0_free & ((skid_count != 2'd0) | accept);
  assign skid_pop = c0_free & (skid_count != 2'd0);
  assign skid_push = accept & ~(c0_free & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else if (c0_free) begin
      c0_valid <= c0_load;
    end
  end

  // fab_req_valid arrives late in the cycle, so the data registers do not wait for it. C0 loads
  // whenever it is free and c0_valid tells whether the load was real. A skid entry that is free
  // after this cycle's pop takes the port's data each cycle, which is harmless when nothing is
  // accepted. Entry 0 is the head, and a push lands behind whatever stays after the pop.
  always_ff @(posedge clk) begin
    if (c0_free) begin
      if (skid_count != 2'd0) begin
        {c0_line, c0_id, c0_write} <= skid[0];
      end else begin
        {c0_line, c0_id, c0_write} <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd2) begin
      if (skid_pop) begin
        skid[0] <= skid[1];
      end
    end else if (skid_count == 2'd0 || skid_pop) begin
      skid[0] <= incoming;
    end else begin
      skid[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // READY
  // Ready comes from a flop, so one free skid entry must remain whenever it is high.
  assign open_next = init_ready & ~drain_busy & ~traffic_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= open_next & (skid_count_next != 2'd2);
    end
  end

  assign idle = ~c0_valid & (skid_count == 2'd0);

endmodule
