Placement runs P1 to P5
=======================

The flow of ``flow/flow.mk`` ran from synthesis to detailed placement on the
first full RTL (P1), and then after each round of path fixes (P2 to P5).
Timing is func mode at SS with ideal clocks and placement wire estimates,
from ``flow/report.tcl``. Clock tree and routing were not part of these runs.

P1: the first full pass
-----------------------

P1 placed 67,775 cells (TRAIN_REGIONS 16) at 53% utilization with no
global-route overflow in a trial route. Its worst paths all started at a port
or at a wide select::

    wns -36.1 ps
    tns -1347.5 ps
    u_miss_queue.counted[7]_reg/D        -36.05 (VIOLATED)
    u_mc_issue.mc_req_addr[16]_reg/D     -30.52 (VIOLATED)
    u_bank_buffers.outstanding[11]_reg/D -28.13 (VIOLATED)

The memory controller's ``mc_req_ready`` (535 ps input budget) reached the
issue unit's load decision, and from there the miss queue's issued and
counted flags, the bank buffers' outstanding counts and the address enable.
The data-bank command at C4 also waited for the 16-way victim choice to know
whether the victim was dirty.

Fixes and what each run showed
------------------------------

- P2: ``mc_req_ready`` now steers only the output register, victim_select
  settles at C3 whether the candidate victims are dirty, the AHB counters add
  through a prefix carry, and the fill-queue head is registered. WNS +54.8 ps.
- P3: the C4 capture registers lost their load enable (``c3_valid`` was a
  275 ps net). Placement moved the ingress, and the skid path from
  ``fab_req_valid`` (480 ps budget) became worst: WNS -12.7 ps.
- P4: the ingress data registers load from flops only, and
  ``fab_req_valid`` reaches only the valid bits, the skid count and ready.
  TRAIN_REGIONS went from 16 to 8. The dead-prediction request, still formed
  from the pins, now crossed the die to the counter tables in the south-east
  corner: WNS +22.4 ps.
- P5: the prediction request leaves from flops one cycle after acceptance.
  WNS +95.0 ps, TNS 0.

Each change to tag_arbiter, tag_pipe, dbp_counters and req_ingress was held
against the original module by a lockstep simulation of 200,000 random cycles
with no output differing. The issue unit's loading at an interval of one
changed on purpose and rests on the bench, which passed on the result.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P5
   * - cells placed
     - 67,775
     - 63,285
   * - placed cell area (um2)
     - 10,214
     - 9,568
   * - utilization
     - 0.530
     - 0.530
   * - WNS / TNS (ps)
     - -36.1 / -1,347.5
     - +95.0 / 0
   * - scan chains
     - 16 x 775
     - 16 x 744 or 745
   * - lockup latches
     - 2
     - 1

Report excerpts of P5 are in ``reports/placed_P5.txt``, ``reports/placed_area.txt``
and ``reports/floorplan_size.txt``. The modes other than func were timed only
on an earlier RTL (func +48.9, shift +871.7, capture -27.8, bist +29.4 ps);
the capture miss runs from the MBIST select flop, which is free in that mode,
to the counter tables' address pins, and is left to repair after the clock
tree. The flow stopped at placement, so hold, overflow after routing and DRC
are not measured by these runs.
