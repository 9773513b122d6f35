Fourth full pass F4: started from a fresh clone, stopped in the ECO
===================================================================

Run F4 was to be the release run: one ``make signoff PFE_ROUTE_THREADS=14
SIGNOFF_THREADS=14 SIGNOFF_ARGS=--record`` on a fresh clone of commit
55b02b3 with an empty ``build/``. Commit 583d86d changed the ECO script
alone and was taken into the clone before the ECO stage began, so every
stage ran on the content of 583d86d. The pass reached the first ECO round's
detailed route and was stopped there, 5 h 12 min after it started, once the
rest (the ECO's reroute, the second round, GDS, sign-off and the own checks,
about two and a half hours) could no longer finish within the working
session. It has no GDS and no sign-off run. The latest whole sign-off therefore remains
run F3's (``2026-12-21-third-pass.rst``).

Changes since F3 (design review, rows K8 to K12):

- grid: the upper M8 straps count down from the core's top edge, so the top
  10 um of the core, where F3's worst drop lay, now has an M8 pair
- clock tree: registers hung on a net that also drives clock buffers move to
  the nearest leaf of the same gate within 15 um
- ECO: placement estimates under the extraction for the nets the repair
  makes, scan-enable nets split by location above 240 ps, and a second round
  on an extraction of the first round's route
- clock report: half the period comes off only behind an odd number of
  inverters

What the fixes were judged on
-----------------------------

Before the pass, the ECO's second round ran on a copy of F3's final layout,
as far as the end of its repair (no detailed route). Its extraction gave the
figures that sign-off gave on that layout: hold -2.6 ps at FF and 70 pins
over the slew limit. The resizer's slew repair then left 45 of the 70 as they
were (the same slews to 0.01 ps), since it judges the scan-enable nets by its
own wire estimate, which is why the split was added::

    TEST slews after repair_design: 45
    TEST split 32 nets 111 buffers, slews after: 0

After the hold repair (242 buffers, 6 ps of margin) hold stood at +9.4 /
+6.0 ps at SS / FF, and setup at +30.5 ps, on estimates for the new nets.
Without placement estimates the repair session had none for the nets it made
(EST-0027); making them before the fillers were removed stopped it
(EST-0104), so they are made after.

The trunk-net move, run on F3's tree, moved two registers, among them
``c4_data[233]`` (the clock-slew miss), and left ``mc_fill_ready`` on its
trunk net, 30.3 um from the nearest leaf. The grid stage, run on F3's
floorplan, drew the upper M8 pairs from 107.4 to 193.4 um (F3: 110.9 to
188.9 um, core top at 194.9 um), and both supply checks passed.

Placement, tree and global route
--------------------------------

Synthesis, floorplan, placement and the stitch gave the same figures as F3:
65,425 cells, the die of 275.422 x 196.730 um, 16 chains of 757 or 758 flops
with 4 lockup latches, and the same SRAM chain lengths and offsets (37.1,
42.1 and 46.6 ps ahead of the flops at FF). The tree moved two registers off
trunk nets::

    clock: g_bank\[0\].u_pipe.c4_data\[233\]_reg moves from trunk net clknet_3_3__leaf_g_bank\[0\].u_pipe.c4_clk to leaf net clknet_leaf_10_g_bank\[0\].u_pipe.c4_clk, driver 2.6 um away
    clock: u_mc_issue.mc_fill_ready_reg stays on trunk net clknet_6_32_0_clk_regs, the nearest leaf driver is 30.3 um away

.. list-table::
   :header-rows: 1

   * - clock (tree stage, after repair)
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - clk
     - 439.2 / 480.5 / 549.7
     - 110.6
     - 247.5
     - 58.1
   * - hclk
     - 132.0 / 135.9 / 145.2
     - 13.2
     - 66.6
     - 4.9
   * - tck
     - 160.8 / 161.7 / 163.4
     - 2.6
     - 78.6
     - 8.7

With the fold gone the SS figures are the flops' own: F3's report gave 0.0 /
533.2 ps for the ``clk`` minimum and skew. The tree's hold repair inserted
5,556 buffers (3.87% of the cell area), and after legalization hold stood at
-16.8 / -13.8 ps at SS / FF, as in F3.

Global route had no overflow (838,928 um, 20.90% of the resources). Its
repair fixed 25 slew violations, but setup ended at -53.6 ps at SS on the
router's estimates (F3: +10.1 ps): the repair found two violating endpoints
and did not close them. Hold on the estimates was -49.0 / -40.4 ps.

Detailed route
--------------

The router converged in 89 minutes with no violation (15,054, 2,332,
1,505, 58, 5, 5 and 0 violations over seven iterations, 38.4 GB at its
peak). On the flow's extraction of the route, setup stood at -47.0 ps at SS
(``g_bank[0].u_pipe.c4_conflict`` D) and hold at -50.5 ps (the scan input of
``g_bank[0].u_pipe.c4_data[188]``); F3's route gave +12.4 and -35.0 ps.

ECO, first round
----------------

The repair ran on the extraction with placement estimates for its new
nets::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 29 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 453 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 333 hold buffers.

The hold repair needed 333 buffers where F3's, without estimates for its new
nets, took 646. The router then stopped twice on one pin::

    [ERROR DRT-1231] Pin u_region_train.g_region\[5\].issued_q\[1\]_reg/SI does not have access point
    eco: no pin named in the log, every changed cell's neighbours within 3 um are unrouted
    eco: detailed route stopped on 757 pins without access, 9818 nets around them unrouted, attempt 2
    [ERROR DRT-1231] Pin u_region_train.g_region\[5\].issued_q\[1\]_reg/SI does not have access point
    eco: detailed route stopped on 1 pins without access, 13 nets around them unrouted, attempt 3

The first stop came 3.7 minutes into the third iteration, after 27.5 and
28.1 minutes over the first two. The ECO reads the router's message from the log, but OpenROAD
had not yet written that line to the file when the script read it, so the
first retry found no pin and unrouted the nets of every changed cell and its
neighbours within 3 um instead, 9,818 nets. That route took 27.9 and 31.0
minutes over its first two iterations and stopped on the same pin at the
same point of its third. The third
attempt, with the 13 nets within 2 um of the flop unrouted, was in its first
iterations when the run was stopped, so whether it would have passed the pin
is not known.

The stages up to the tree gave F3's figures, so the flop most likely stands
where it stood in F3, whose ECO routed without this error; a cell that this
ECO placed beside it is the likely cause, which was not checked. The nets
around the pin were unrouted only on the third attempt.

State at the stop
-----------------

Kept on the machine, not committed: the routed database of F4 with no
violation (``5_route.odb``) and the stages before it, each under its stamp.
Open for the next pass:

- the ECO's retry must read the pin from the router itself, not from a log
  that is written late, and a cell that leaves a pin without access must be
  moved, not only its neighbours' nets unrouted
- the ECO's detailed route spends about 28 minutes on each of its first two
  iterations whatever it has to reroute
- the stitch builds scan-enable nets of 60 to 90 loads; capping their fanout
  there would leave the ECO's split with stragglers only
- setup and hold on F4's route (-47.0 / -50.5 ps) are further from met than
  F3's, from a tree and a placement that gave the same figures up to global
  route: the route of the clock nets, not the tree, moved them
