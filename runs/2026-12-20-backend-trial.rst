Back-end trial: clock tree, global route and a first detailed route
===================================================================

The back-end scripts (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``)
were first run by hand on the placed database of run P1 (67,775 cells,
TRAIN_REGIONS 16, commit 71d99d2 with the flow of 563e12e), six threads, SS
and FF loaded together. They are not yet part of a landed result: no routed
database, GDS or whole sign-off run came out of them.

SRAM clock
----------

The fakeram inputs need 50 ps of hold at every corner, so the macro clock
pins are meant to be clocked ahead of the flops that drive them. Hanging each
macro on a net of the register tree gave offsets from -73 to +131 ps at FF,
because a buffer hung on a far tree net slows that net and every flop below
it. The macros now have a tree of their own: a BUFx4 beside each clock pin, a
BUFx12f at the centre of each group (the tag row, and the south macros), fed
from the clk root buffer through a BUFx4 chain stepped until the group's mean
offset is 40 ps at FF.

.. list-table::
   :header-rows: 1

   * - macro tree
     - offset at FF, min to max (ps)
   * - taps on the register tree
     - -3.2 to 131.0
   * - taps, one macro each, four rounds
     - -73.3 to 71.2
   * - one BUFx12f at the macros' centre
     - -30.5 to 45.3
   * - north and south groups, chain stepped
     - 29.6 to 63.6

Hold buffers fell from 9,290 (6.0% of cell area) with the taps to 4,601
(3.1%) with the macros' own tree.

Clock tree and repair (run 6)
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk latency at SS, mean (ps)
     - 438
   * - clk skew at SS / FF (ps)
     - 108 / 58
   * - hclk and tck skew at SS (ps)
     - 2.6 and 4.1
   * - setup WNS / TNS at SS (ps)
     - -78.8 / -6,610
   * - hold WNS at SS / FF (ps)
     - -36.3 / -25.1
   * - cells, hold buffers
     - 74,375, 4,601
   * - SLVT cells
     - 0

Setup repair stopped with ``RSZ-0062 Unable to repair all setup violations``,
on scan links behind a late capture clock and on the bank buffers' counts.
The tree builder left its buffers unlegalized and repair ran on those places;
the final legalization moved them and raised the skew from 82 to 108 ps.
``cts.tcl`` now legalizes before repair; that version has not had a full run.
Setup repair made no Vt swap in this stage.

Global and detailed route (run 7)
---------------------------------

Global route on M2 to M7 found no overflow (23.7% of the resources). Repair
there ended at +5.2 ps of setup in its own view, with 131 swaps to SLVT and
1,575 more hold buffers. Detailed routing first stopped on pin access::

    [ERROR DRT-0074] No access point for PIN/ahb_haddr[0].

All 232 west and east pins are on M4, whose tracks run east-west, but are
drawn upright. ``route.tcl`` turns them along their track before global
routing, until the floorplan draws them so. The resumed detailed route left
22,782 violations after its first pass (53.5 minutes, 31.7 GB), two thirds of
them on M2, and was stopped during its repair passes.

Not measured
------------

DRC, antenna on routed wires, setup and hold with extracted parasitics per
mode and corner, power, IR drop, the GDS and the hand-off views. bist and
capture modes miss setup by 1.2 to 1.4 ns at SS after the tree: the BIST bus
from ``u_mbist`` reaches all 14 macros and their compare logic unregistered,
which repair cannot close and which needs a register stage near each macro
group. The project's own checks ran on the placed netlist only: the scan
shift simulation loaded and unloaded 16 chains with no mismatch, the
four-state check saw no unknown control output in 700 reads, and both failed
when given a broken netlist.
