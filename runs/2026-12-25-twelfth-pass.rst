Twelfth full pass F12: the mended RTL through the ECO and a first sign-off run
=============================================================================

Run F12 is the release 1.2 pass of the head's RTL, the first layout of
the RTL with all six reset and issue mends. It began as ``make route
PFE_ROUTE_THREADS=14`` on a fresh clone of commit 5f5a9d7 with an empty
``build/`` and the locked limits beside it, at 22:03 on 2026-12-24. Before
the ECO the clone was moved to later commits that change only the ECO
script and documents, so every stage up to the route kept its stamp:

- 411bb23, the ECO's power recovery (see the `power trials
  <2026-12-24-power-trials.rst>`_). The first ECO round's repair step ran
  on it and was stopped by hand in its route step, for the clock below.
- 6efe845, the removal of late delay buffers before the skew trim. The
  pass went on from the first ECO round with ``make signoff
  PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14 SIGNOFF_ARGS=--record`` at 01:14.

Stages to the route
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - stage
     - F12, 5f5a9d7
     - F11, 9706646 (for comparison)
   * - synthesis
     - 66,176 cells
     - 66,348 cells
   * - tree
     - 1,829 clock buffers, 35 delay buffers trimmed, 76 gate pads, 156
       spare flops on leaves (138 behind a clock gate); ``clk`` mean
       350.8 ps and skew 53.8 ps at SS (199.0 and 46.6 ps at FF); setup
       +7.2 ps at SS, hold +2.7 ps at FF; 20 minutes
     - 1,837 clock buffers, 33 trimmed, 52 pads; mean 335.0 ps, skew
       50.1 ps at SS; setup +6.9 ps, hold -0.1 ps at FF
   * - global route and repair
     - setup +10.1 ps at SS; hold -39.8 ps at SS and -51.0 ps at FF
       (TNS -10,683 ps at FF), left to the ECO; port registers within
       26.4 ps of their mean; 73,650 cells, 4,116 hold buffers
     - setup +12.4 ps; hold +1.2 and -22.3 ps (TNS -614 ps at FF)
   * - route
     - 0 router violations, 0 antenna violations, 102 minutes at 14
       threads
     - 0 router violations, 100 minutes

The placement of the mended RTL gave the tree builder a later tree: its
mean at SS is 15.8 ps above F11's before any ECO, with the same scripts.

The routed clock
----------------

On the route's extraction, ``clk`` reads 321.7 ps earliest, 345.7 ps
mean and 414.8 ps latest at SS, a spread of 93.1 ps against 53.8 ps on the
tree's estimates. The late end is tag pipeline 0: 1,271 registers behind
its ``c4``, ``c5``, ``rd`` and ``wr`` clock gates arrive at a mean of
381.6 ps. All hang below one delay buffer of the tree, ``delaybuf_36_clk``
at (98.0, 132.6) um, in the channel between the first two SRAMs of the
pipeline. Its net of 55 fF runs to ten leaf and pad buffers from x = 59.0
to 145.5 um across that SRAM row. From its output to the outputs of three
leaf buffers behind it, wire and leaf buffer together, the route reads
81.2, 92.5 and 99.6 ps at SS; the tree stage had estimated the net on M5.

The skew trim of the first ECO round, at 411bb23, can only delay early
leaves: it buffered 1,535 leaf nets and lifted every register to at least
357.8 ps, past the routed mean target of 350 ps, and the round's hold
repair then inserted 1,026 hold buffers for 893 endpoints. The round was
stopped in its route step.

At 6efe845 the round first takes out a delay buffer whose registers are
later than the mean by more than half its delay (the tree stage's rule,
on the routed extraction). Its repair step on the same route ran first as
trial Q4, in a session of its own at 8 threads, and then as F12's own
round at 14 threads, which read the same figures to the digit:

.. list-table::
   :header-rows: 1

   * - figure
     - 411bb23, F12's own round
     - 6efe845, trial Q4
   * - delay buffers taken out
     - n/a
     - 1 (``delaybuf_36_clk``, 29.4 ps)
   * - power recovery: cells resized; setup after it at SS
     - 785; +4.5 ps
     - 731; -16.5 ps
   * - skew trim: leaf nets buffered; window at SS
     - 1,535; 357.8 to 414.8 ps
     - 434; 319.9 to 376.9 ps
   * - slew repair
     - 110 violations, 179 buffers
     - 106 violations, 168 buffers
   * - setup repair
     - 110 endpoints
     - 42 endpoints, to +20.8 ps on the round's estimates
   * - hold repair
     - 893 endpoints, 1,026 buffers
     - 448 endpoints, 427 buffers
   * - cells changed, nets rerouted
     - 4,087, 39,972
     - 1,824, 32,232

The joined net of the delay buffer's loads has no wires until the round's
route, so the trim judges it on placement estimates, the same estimates on
which the tree stage found this branch on time. The second round, on the
extraction of the first one's route, trims again if it is late, and can
only delay.

F12's first round at 6efe845 went on to its detailed route at 01:27, with
a CI dry run of 6efe845 beside it (passed, 2,891 s). The round ended at
03:52 after 8,697 s, with 0 router violations. On the flow's extraction of
its route:

.. list-table::
   :header-rows: 1

   * - figure
     - F12, first round
     - F11, first round (for comparison)
   * - ``clk`` at SS: earliest, mean, latest, spread
     - 321.6, 345.5, 390.4, 68.8 ps
     - 325.2 mean, 57.2 ps spread
   * - ``clk`` at FF: mean, spread
     - 196.2, 45.1 ps
     - 183.8, 53.5 ps
   * - setup WNS and TNS at SS
     - -16.5 and -16.5 ps (one endpoint, ``g_bank[0].u_pipe.sram_wdata[271]_reg/D``; the next +5.8 ps)
     - +23.0 ps
   * - hold WNS at SS and FF
     - -30.7 ps (``spare_g073_flop1/SI``) and -22.6 ps
     - +10.3 and -5.8 ps
   * - port registers from their mean
     - 33.6 ps
     - 35.3 ps
   * - cells, area, hold buffers
     - 74,739, 10,890.9 um2, 4,600
     - 74,179, 10,878.4 um2, 4,689

Sign-off's power check (``--only power``, 4 threads, 476 s) read a copy
of this round's database, with the nets that share an instance's name
renamed, beside F12's synthesized netlist: 58.083 mW, over the goal of at
most 58.0 mW. Against F11's first round (58.063 mW), by cell group from
sign-off's report: clock buffers +0.200 mW (2,348 cells against 1,939, the
434 trim buffers among them), hold buffers -0.083 mW, other logic
-0.099 mW, flops +0.015 mW, macros -0.017 mW. The recovery did act on
F12: between its route and its first round, BUFx3 cells went from 806 to
363 and BUFx5 from 375 to 231, while BUFx12 went from 313 to 320. The
saving that trial Q1 read on F11 (1.555 mW, with 1,274 pins over the slew
limit in place) does not appear at that size on a layout whose slews are
repaired and routed; how much the recovery saves on F12 alone is not
measured, since no power check ran on F12's route stage.

The joined net under the removed delay buffer is late on its route: the
spread is 68.8 ps against the 57.0 ps that the trim aimed at on the
estimates, and the misses lie in tag pipeline 0 around that branch. The
second round, which repairs on the extraction of this route, trims the
clock again (it can only delay, so the mean rises from 345.5 ps), repairs
setup to 30 ps and hold wherever it is under +2 ps. Whether that closes
the 60 ps spread and the 350 ps mean together is not known. The pass was
stopped by hand at the start of the second round, for the landing.

Second ECO round
----------------

The pass went on from its second round at 04:36 with the same command.
Before the skew trim the round took out two more late delay buffers,
``delaybuf_30_clk`` (76 registers at 381.0 ps, mean 345.5 ps) and
``delaybuf_28_clk`` (36 registers at 364.8 ps). The trim, in a window of
333.4 to 390.4 ps, buffered 159, 12 and 3 leaf nets in three passes. Slew
repair inserted 81 buffers for 65 violations, setup repair took 18
endpoints from -6.7 to +32.2 ps on the round's estimates (12 of its 13
resizes were Vt swaps), and hold repair inserted 782 buffers for 741
endpoints. The round changed 1,052 cells, stripped the wires of 21,949 nets
on pins with M2 shapes and rerouted 29,990 nets in all, and its route ended
with 0 violations after 2 h 5 min (7,611 s for the round).

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction of the route
     - first round
     - second round
   * - ``clk`` at SS: earliest, mean, latest, spread
     - 321.6, 345.5, 390.4, 68.8 ps
     - 331.2, 348.0, 390.0, 58.7 ps
   * - ``clk`` at FF: mean, spread
     - 196.2, 45.1 ps
     - 197.3, 43.8 ps
   * - setup WNS at SS
     - -16.5 ps
     - +25.2 ps
   * - hold WNS at SS and FF
     - -30.7, -22.6 ps
     - +7.1, +0.7 ps
   * - port registers from their mean
     - 33.6 ps
     - 29.2 ps
   * - cells, area, hold buffers
     - 74,739, 10,890.9 um2, 4,600
     - 75,775, 10,976.9 um2, 5,382

Vt recovery and the first sign-off run
--------------------------------------

The clone was then moved to e96ab60, which adds the Vt recovery stage after
the second round (see the `power trials <2026-12-24-power-trials.rst>`_,
trial Q5) and changes no earlier stage. On the second round's database the
stage swapped 65,771 candidates, sent 19,491 back for setup and 98 for
slew, and kept 46,182 cells in RVT (188 s). Hold with every case analysis
lifted went from +7.1 to +14.4 ps at SS and from +0.7 to +4.7 ps at FF,
since the slower cells are on the data paths.

The GDS, the hand-off views, the own simulations and the whole sign-off run
followed. Sign-off's verdict was ``SIGNOFF FAIL pfe (not signed off): 23
passed; failed: gatesim, equiv, grid, ir, electrical``. Setup and hold
passed in every mode and corner (setup +26.0 ps, hold +4.7 ps), the power
check read 57.784 mW and the goals check passed, and drc, lvs and routing
passed. The five failures and their mends:

- electrical: three pins over the 320 ps slew limit,
  ``g_bank[0].u_pipe.c5_data[211]_reg/SI`` at 324.8 ps at SS and
  ``scan_en_group_298/A`` and ``scan_en_group_384/A`` at 322.1 and
  320.4 ps at FF. The last two are the far end of a scan-enable net of 31
  group buffers whose BUFx24 driver (``wire11875``, added by the second
  round's slew repair on its estimates) switches in 19 ps, so no stronger
  driver helps; the resizer's ``repair_design`` on the extraction found
  them and changed nothing (RSZ-0034), judging the net on its own estimate.
  The slew ECO stage (``flow/slew_eco.tcl``) now splits such nets.
- grid and ir: the 3,224 supply pins of the 1,612 spare cells were on no
  net, because ``global_connect`` skips cells marked dont_touch (ODB-0383).
  The Vt recovery stage now connects them.
- equiv: 120 spare flops undecided. Their data inputs are tied low and they
  have no reset, so they are constant only once clocked, and the scan chains
  read them. With every scan flop's scan input held at 0 beside
  ``scan_en = 0`` they drop out (42 s, pass); holding their clock pins
  instead left 130 undecided.
- gatesim: every run failed from the all-ones start, "ERROR's second cycle
  without its first" at the first hclk edge. The outputs are unknown at
  power-up until the first edge with hresetn low, which the interface
  document states, and the bench's ERROR monitor sampled them there; it now
  starts at the edge after the first one in reset. gatesim on F12's two
  netlists then passed all 24 runs (752 s).

The own metrics also stopped: the Vt recovery had given the spare flops
RVT, which the spare-cell check rejects. Spare cells now keep LVT.

Slew ECO
--------

At 6a66aa3 the pass went on from the slew ECO. On the second round's
extraction the stage found six pins over 98% of the limit on two nets. The
SI net got one BUFx4f halfway to its far load, and the scan-enable net's 17
farther loads three BUFx4f in groups of six, six and five. Its route
stopped once, 11 minutes in, on ``g_bank[0].u_pipe.c4_hit_live[1]_reg/SE``
(DRT-1231), a pin that no change touched, and the retry step routed again
with that cell's nets stripped. The retry did not stop, but its router's
0th iteration ended with 1,950 violations over the whole die, and its
first optimization iteration took 30 minutes and left 1,843 at 80%; the
first attempt had reached 767 violations 30% into its 0th iteration. Forty
nets with changed wires do not explain that many. The repair step removes
every filler cell and fills the block again after the legalization, so
the decap and filler cells may have changed places under wires that were
kept; this is not verified. The retry was stopped after 81 minutes, for the
landing.

While the clone stood between commits, a pull brought the tree stage's
change of b9430f7 into it, and the tree stage's stamp was rewritten before
the make was stopped; its stamp was written again from the same inputs and
given its old date, so the tree stage was not redone. The tree stage's
log of F12 was overwritten by the stopped run; its reports are F12's.

What was not run
----------------

The slew ECO's retry was stopped while its router worked through those
violations, so the Vt recovery at 6a66aa3, the GDS, the hand-off views, the
sign-off run on the mended flow and the own checks have not run, and F12
has no verdict. The slew ECO's fill is to be read first: a stage that
keeps the fill away from its new cells would leave the kept wires as they
were.

F12's tree stage read a mean of 350.8 ps on its estimates, over the target
of 350 ps, so F12 cannot meet every target even with a sign-off pass. The
tree stage at b9430f7 (trials C1 to C3 in the `tree trials
<2026-12-25-tree-trials.rst>`_) is for the next pass.

The late delay buffer's rule is written twice, in the tree stage and in
the ECO, and the slew ECO's extract and route dispatch repeats the ECO's;
the duplicate check lists both. The ECO was left as it is so that F12's
stamps hold.
