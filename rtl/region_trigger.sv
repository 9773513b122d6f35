// Region trigger that walks a stored footprint and offers the missing lines as prefetches
module region_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_pf_enable,
  input  logic        traffic_hold,
  input  logic        init_busy,
  input  logic        trig_valid,
  input  logic [29:0] trig_line,
  input  logic [3:0]  trig_requester,
  input  logic [31:0] trig_footprint,
  input  logic [3:0]  trig_issued,
  input  logic [3:0]  trig_useful,
  input  logic [3:0]  trig_requester_issued,
  input  logic [3:0]  trig_requester_useful,
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [24:0] lookup_region,
  input  logic        result_valid,
  input  logic        result_hit,
  input  logic [31:0] result_footprint,
  input  logic [3:0]  result_issued,
  input  logic [3:0]  result_useful,
  output logic        pf_valid,
  output logic [29:0] pf_line,
  input  logic        pf_ready,
  output logic        issue_valid,
  output logic [24:0] issue_region,
  output logic [3:0]  issue_requester
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    WAIT,
    LEVEL,
    BUDGET,
    WALK
  } state_t;

  // Confidence level 0 is low, 1 untried, 2 medium and 3 high.
  function automatic logic [1:0] confidence(
    input logic [4:0] issued,
    input logic [4:0] useful,
    input logic       untried_level
  );
    logic [6:0] issued_x3;
    logic [6:0] useful_x4;
    logic [5:0] useful_x2;
    issued_x3 = {2'b00, issued} + {1'b0, issued, 1'b0};
    useful_x4 = {useful, 2'b00};
    useful_x2 = {useful, 1'b0};
    if (issued < 5'd4) begin
      return {1'b0, untried_level};
    end else if (useful_x4 >= issued_x3) begin
      return 2'd3;
    end else if (useful_x2 >= {1'b0, issued}) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // Prefix OR, so that only the lowest set bit survives the mask.
  function automatic logic [31:0] lowest_bit(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int s = 1; s < 32; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int j = 0; j < 32; j++) begin
      if (onehot[j]) begin
        index = index | 5'(j);
      end
    end
    return index;
  endfunction

  state_t      state_q;
  logic        stop;
  logic        accept;
  logic        lookup_pending_q;
  logic        capture_clk;
  logic        result_clk;
  logic        result_take;

  logic [29:0] line_q;
  logic [3:0]  requester_q;
  logic [31:0] active_footprint_q;
  logic [3:0]  active_issued_q;
  logic [3:0]  active_useful_q;
  logic [3:0]  requester_issued_q;
  logic [3:0]  requester_useful_q;

  logic [31:0] candidates_q;
  logic [4:0]  total_issued_q;
  logic [4:0]  total_useful_q;
  logic [3:0]  outstanding_q;
  logic [1:0]  region_level;
  logic [1:0]  requester_level;
  logic [1:0]  level;
  logic [4:0]  limit_q;
  logic [4:0]  base;
  logic [31:0] rotated;
  logic [4:0]  budget;

  logic [31:0] mask_q;
  logic [4:0]  budget_q;
  logic [4:0]  base_q;
  logic [31:0] lowest;
  logic        step;
  logic        last;

  logic        pf_valid_q;
  logic [29:0] pf_line_q;
  logic [3:0]  pf_requester_q;

  assign stop = ~cfg_pf_enable | traffic_hold | init_busy;
  assign accept = (state_q == IDLE) & trig_valid & ~stop & ~lookup_pending_q;

  // TRIGGER CAPTURE
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    line_q <= trig_line;
    requester_q <= trig_requester;
    active_footprint_q <= trig_footprint;
    active_issued_q <= trig_issued;
    active_useful_q <= trig_useful;
    requester_issued_q <= trig_requester_issued;
    requester_useful_q <= trig_requester_useful;
  end

  // TABLE LOOKUP
  assign lookup_valid = state_q == LOOKUP;
  assign lookup_region = line_q[29:5];

  // A stopped walk still owes the table one result, which must not meet a later lookup.
  always_ff @(posedge clk) begin
    if (~rst_n | init_busy) begin
      lookup_pending_q <= 1'b0;
    end else if (lookup_valid & lookup_ready) begin
      lookup_pending_q <= 1'b1;
    end else if (result_valid) begin
      lookup_pending_q <= 1'b0;
    end
  end

  assign result_take = (state_q == WAIT) & result_valid & result_hit;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    candidates_q <= result_footprint & ~active_footprint_q;
    total_issued_q <= {1'b0, result_issued} + {1'b0, active_issued_q};
    total_useful_q <= {1'b0, result_useful} + {1'b0, active_useful_q};
    if (active_issued_q > active_useful_q) begin
      outstanding_q <= active_issued_q - active_useful_q;
    end else begin
      outstanding_q <= 4'd0;
    end
  end

  // CONFIDENCE AND LIMIT
  assign region_level = confidence(total_issued_q, total_useful_q, 1'b1);
  assign requester_level = confidence({1'b0, requester_issued_q}, {1'b0, requester_useful_q}, 1'b0);
  assign level = (region_level > requester_level) ? region_level : requester_level;
  assign base = line_q[4:0] + 5'd1;
  assign rotated = (candidates_q >> base) | (candidates_q << (6'd32 - {1'b0, base}));

  always_ff @(posedge clk) begin
    if (state_q == LEVEL) begin
      limit_q <= 5'd2 << level;
      base_q <= base;
    end
  end

  // BUDGET
  assign budget = (limit_q > {1'b0, outstanding_q}) ? (limit_q - {1'b0, outstanding_q}) : 5'd0;

  // FOOTPRINT WALK
  // Bit j of the mask is line (missed line + 1 + j) mod 32, so the walk runs upward and wraps.
  assign lowest = lowest_bit(mask_q);
  assign step = (state_q == WALK) & (~pf_valid_q | pf_ready);
  assign last = ((mask_q & ~lowest) == 32'd0) | (budget_q == 5'd1);

  // The walk's registers change only in the LEVEL, BUDGET and WALK states, and the prefetch line only
  // on a step of the walk, behind gates that open in those states.
  logic walk_clk;
  logic line_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      ((state_q == LEVEL) | (state_q == BUDGET) | (state_q == WALK)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state_q == WALK),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (state_q == LEVEL) begin
      mask_q <= rotated;
    end else if (state_q == BUDGET) begin
      budget_q <= budget;
    end else if (step) begin
      mask_q <= mask_q & ~lowest;
      budget_q <= budget_q - 5'd1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (~rst_n | stop) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_ready) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (result_valid & result_hit) begin
            state_q <= LEVEL;
          end else if (result_valid) begin
            state_q <= IDLE;
          end
        end
        LEVEL: begin
          state_q <= BUDGET;
        end
        BUDGET: begin
          if ((budget == 5'd0) | (mask_q == 32'd0)) begin
            state_q <= IDLE;
          end else begin
            state_q <= WALK;
          end
        end
        WALK: begin
          if (step & last) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // PREFETCH OUTPUT
  always_ff @(posedge clk) begin
    if (~rst_n | stop) begin
      pf_valid_q <= 1'b0;
    end else if (step) begin
      pf_valid_q <= 1'b1;
    end else if (pf_ready) begin
      pf_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge line_clk) begin
    if (step) begin
      pf_line_q <= {line_q[29:5], base_q + encode(lowest)};
      pf_requester_q <= requester_q;
    end
  end

  assign pf_valid = pf_valid_q & ~stop;
  assign pf_line = pf_line_q;

  // ISSUE REPORT
  always_ff @(posedge clk) begin
    if (~rst_n | init_busy) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pf_valid & pf_ready;
    end
  end

  always_ff @(posedge clk) begin
    issue_region <= pf_line_q[29:5];
    issue_requester <= pf_requester_q;
  end

endmodule
