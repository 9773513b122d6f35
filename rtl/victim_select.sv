// Replacement choice for one tag set: invalid, then predicted dead, then largest re-reference value
module victim_select
  import pfe_pkg::*;
(
  input  logic                     clk,

  // C3 WAY FIELDS
  input  logic [WAYS-1:0]          parity_ok,
  input  logic [WAYS-1:0][1:0]     state,
  input  logic [WAYS-1:0]          dead,
  input  logic [WAYS-1:0][2:0]     rrpv,
  input  logic [WAYS-1:0]          dirty,

  // C4 CHOICE
  output logic [WAYS-1:0]          victim_onehot,
  output logic [WAY_W-1:0]         victim_way,
  output logic                     victim_found,
  output logic                     victim_reusable,   // invalid or predicted dead
  output logic                     victim_dirty,
  output logic [2:0]               age                // added to every live way when ranked by RRPV
);

  logic [WAYS-1:0] live;
  logic [WAYS-1:0] invalid_mask;
  logic [WAYS-1:0] dead_mask;
  logic [WAYS-1:0] oldest_mask;
  logic [7:0]      present;
  logic [2:0]      largest;

  logic            dead_dirty;
  logic            oldest_dirty;

  logic [WAYS-1:0] invalid_q;
  logic [WAYS-1:0] dead_q;
  logic [WAYS-1:0] oldest_q;
  logic [2:0]      largest_q;
  logic            any_invalid_q;
  logic            any_dead_q;
  logic            dead_dirty_q;      // the lowest predicted-dead way is dirty
  logic            oldest_dirty_q;    // the lowest way of the largest RRPV is dirty
  logic            found_q;
  logic            reusable_q;

  logic [WAYS-1:0] invalid_first;
  logic [WAYS-1:0] dead_first;
  logic [WAYS-1:0] oldest_first;


  // C3 CANDIDATE MASKS
  // A way with a parity error counts as invalid. The RRPV ranking ignores parity because it is only
  // used when no way is invalid.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      live[w] = (state[w] == ST_CLEAN) | (state[w] == ST_DIRTY);
      invalid_mask[w] = ~parity_ok[w] | (state[w] == ST_INVALID);
      dead_mask[w] = live[w] & dead[w];
    end
  end

  always_comb begin
    present = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (live[w]) begin
        present[rrpv[w]] = 1'b1;
      end
    end
  end

  always_comb begin
    largest = '0;
    for (int v = 0; v < 8; v++) begin
      if (present[v]) begin
        largest = 3'(v);
      end
    end
  end

  // A way holds the largest value when no larger value is present, which avoids waiting for the max.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic larger;
      larger = 1'b0;
      for (int v = 0; v < 8; v++) begin
        if (3'(v) > rrpv[w]) begin
          larger = larger | present[v];
        end
      end
      oldest_mask[w] = live[w] & ~larger;
    end
  end

  // Whether the victim is dirty decides the data-bank command at C4, so it is settled here for the
  // two classes that can hold a dirty way. An invalid way is never dirty.
  assign dead_dirty = |(lowest_onehot16(dead_mask) & dirty);
  assign oldest_dirty = |(lowest_onehot16(oldest_mask) & dirty);

  // No load enable: C3 holds still while it is empty, and C4 reads the choice only for a valid
  // operation.
  always_ff @(posedge clk) begin
    invalid_q <= invalid_mask;
    dead_q <= dead_mask;
    oldest_q <= oldest_mask;
    largest_q <= largest;
    any_invalid_q <= |invalid_mask;
    any_dead_q <= |dead_mask;
    dead_dirty_q <= dead_dirty;
    oldest_dirty_q <= oldest_dirty;
    found_q <= |{invalid_mask, live};
    reusable_q <= |{invalid_mask, dead_mask};
  end

  // C4 CHOICE
  assign invalid_first = lowest_onehot16(invalid_q);
  assign dead_first = lowest_onehot16(dead_q);
  assign oldest_first = lowest_onehot16(oldest_q);

  always_comb begin
    if (any_invalid_q) begin
      victim_onehot = invalid_first;
    end else if (any_dead_q) begin
      victim_onehot = dead_first;
    end else begin
      victim_onehot = oldest_first;
    end
  end

  assign victim_way = index16(victim_onehot);
  assign victim_dirty = ~any_invalid_q & (any_dead_q ? dead_dirty_q : oldest_dirty_q);

  // Some live way always holds the largest value, so a victim exists when any way is invalid or live.
  assign victim_found = found_q;
  assign victim_reusable = reusable_q;
  assign age = (~any_invalid_q & ~any_dead_q) ? (3'd7 - largest_q) : 3'd0;

endmodule
