Fifth full pass F5: from a fresh clone to SIGNOFF PASS
======================================================

Run F5 is one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of commit 24ce6b9 with an empty
``build/``. It ran from 13:15 to 16:19 without a stop, through every stage
to the GDS, the whole sign-off run, the hand-off views and the own checks.
Its scripts differ from run F4's (583d86d) in the ECO's reroute retry
(0e6832a) and in the sign-off target, which runs sign-off beside the
hand-off views and the own simulations (24ce6b9).

Sign-off gave SIGNOFF FAIL with 24 checks passed, and slack, clocks and
electrical failed on one item each: their rows in ``signoff/pending``, which
nothing under them failed any more::

    FAIL  slack        84 of 85 items passed, 568 s
            fail pending/*: nothing fails under the pending row pfe:slack: remove the row
    FAIL  clocks       44 of 45 items passed, 1485 s
            fail pending/*: nothing fails under the pending row pfe:clocks: remove the row
    FAIL  electrical   25 of 26 items passed, 565 s
            fail pending/*: nothing fails under the pending row pfe:electrical: remove the row
    SIGNOFF FAIL pfe (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Commit 207a3ca removed the three rows and took F5's figures into
``runs/signoff.csv``. The same ``make signoff`` then ran again in the same
clone at 207a3ca: every stage's stamp was unchanged, since neither the
pending list nor the figures are an input of any stage, so the layout, the
GDS and the hand-off views are F5's as built, and only the sign-off run, the
own simulations and the metrics ran again::

    PASS  electrical   25 of 25 items passed, 785 s
    PASS  slack        84 of 84 items passed, 790 s
    PASS  clocks       44 of 44 items passed, 1495 s
    SIGNOFF PASS pfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check compared nothing, since the clone had no locked limits beside
it; ``signoff lock`` in the working checkout passes. The record check wrote
the run's figures to ``runs/signoff.csv`` and compared none (``--record``);
the second run wrote the same 18 figures as the first.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan and grid
     - 2.8
   * - placement
     - 11.4
   * - scan stitch and detailed placement
     - 1.0
   * - clock tree
     - 7.3
   * - global route and repair
     - 4.9
   * - fill and detailed route
     - 45.1
   * - ECO, first round
     - 44.1
   * - ECO, second round
     - 37.3
   * - GDS and layout views
     - 0.8
   * - sign-off beside the hand-off views and the own simulations, then the metrics
     - 29.9
   * - whole pass
     - 184

The detailed route took 43.6 minutes of router time (14.0, 17.3 and 7.4
minutes over its first three iterations, 21,299, 2,873 and 1,741 violations,
none after the eighth), against 89 minutes in run F4 on another machine.
The ECO's routes took 35.3 and 29.9 minutes.

Placement, tree and global route
--------------------------------

Synthesis gave 65,411 cells, as in F3 and F4. The floorplan, the stitch
(16 chains of 757 or 758 flops, 4 lockup latches) and the clock tree gave
F4's figures to the tenth of a picosecond: ``clk`` at 439.2 / 480.5 / 549.7 ps
(minimum, mean, maximum) at SS with 110.6 ps of skew, 247.5 ps mean and 58.1 ps
of skew at FF; the SRAM groups 37.1, 42.1 and 46.6 ps ahead of their flops
at FF; two registers moved off trunk nets, among them ``c4_data[233]``, the
clock-slew miss of run F3; 5,556 hold buffers (3.87% of the cell area).

Global route had no overflow (838,930 um, 20.90% of the resources). Its
repair ended at -90.3 ps of setup at SS on the router's estimates, with
the same cells and area as F4's global route (71,744 cells, 10,476.1 um2),
whose record gives -53.6 ps: the two global routes differ, for reasons not
looked into. A replay of the stage on F5's tree database gave its figures
exactly, and showed why the repair stopped short (design review, row K14)::

    before repair                                  -75.3 ps
    after slew repair, on the incremental route    -19.8 ps   (the path's long nets buffered)
    after setup repair and the incremental route   +13.2 ps
    after estimating again from the global route   -90.3 ps

The path runs from ``g_bank[0].u_pipe.c3_data[508]`` to ``c4_conflict``
through the tag compare. Its launch clock comes through the gated ``rd_clk``
subtree of tag pipeline 0 at 531.8 ps, behind two BUFx24 that the tree's
long-wire repair put on the branch to that gate, and its capture clock
through the ungated ``clk_regs`` tree at 420.6 ps (row K15).

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - routed
     - after round 1
     - after round 2 (estimates for its new nets)
   * - setup at SS (ps)
     - -78.0
     - +10.8
     - +21.3
   * - hold at SS / FF (ps)
     - -70.3 / -57.3
     - +5.8 / -7.3
     - +11.2 / +6.0
   * - pins over the slew limit, case analysis lifted
     - 225
     - 9
     -
   * - worst port register from the mean (ps)
     - 34.7
     - 34.7
     - 34.7

The first round repaired 45 slew violations (18 buffers), split 69
scan-enable nets with 242 buffers, closed three setup endpoints with three
VT swaps and two buffers, and inserted 175 hold buffers for 791 endpoints.
Its 1,345 changed cells and their neighbours' 7,783 nets were rerouted in
one attempt (12,856, 1,040, 547, 11, 2, 2 and 0 violations). The second
round repaired 32 slew violations (31 buffers), split 5 nets (18 buffers),
swapped the pins of one gate for setup and inserted 210 hold buffers; its
3,582 nets routed in one attempt (7,446, 474, 305, 10 and 0). Neither round
stopped on a pin without access point, so the retry of 0e6832a did not
run.

Sign-off
--------

Sign-off ran in all four modes at SS, TT and FF on its own extraction. The
slack and slew figures below are read from its timing reports
(``runs/reports/F5_slack.txt``); the clock slew, port-register and drop
figures from a run of ``signoff run signoff/pfe.toml --only clocks,ir -v`` on
the same layout at 207a3ca, which prints passing items too
(``runs/reports/F5_clocks_ir.txt``). The whole summary is
``runs/reports/F5_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - F3 (last whole sign-off before)
     - F5
   * - setup at SS, func, capture and bist (ps)
     - +30.5
     - +13.8
   * - setup at SS, shift (ps)
     - +860.1
     - +860.6
   * - hold at SS / TT / FF, every mode (ps)
     - +4.8 / +4.8 / -2.6
     - +10.6 / +8.3 / +1.3
   * - pins over the slew limit at SS / FF
     - 6 / 70
     - 0 / 0 (worst 287.5 ps at SS, 255.9 ps at FF, against 320 ps)
   * - worst clock slew at TT (ps, limit 60)
     - 66.6
     - 55.0
   * - worst port register from the mean clk arrival at SS (ps, limit 53.3)
     - 46.6
     - 46.2
   * - IR drop VDD / VSS at full load
     - 2.274% / 2.355%
     - VDD 2.28% (16.0 mV) and VSS 2.27% (15.9 mV)
   * - power at TT (mW)
     - 62.87
     - 62.99
   * - cells, cell area (um2)
     - 72,503, 10,531.0
     - 73,531, 10,624.3
   * - hold buffers, share of the cell area
     - 6,304, 4.36%
     - 7,032, 4.83%
   * - wire length (um)
     - 700,720
     - 708,774
   * - utilization as the plan defines it
     - 52.55%
     - 52.73%

Setup holds at +13.8 ps on the tag-compare path of row K15, below the +20 ps
that the ECO keeps on its own extraction (+21.3 ps there after the second
round). Sign-off's notes name what its checks leave out, and they stand for
this run: paths and power that touch the fakeram macros rest on their
typical-only views; the drc deck ran on 112 of the die's 560 windows and
74,641 markers in 17 rules that stock blocks break too were not judged; LVS
traced metal and vias to the cells' pins and extracted no device; the rtl
proof rests 16 of 39,750 compare points on 20,000 random cycles instead of a
proof; the equivalence compares with scan_en and test_mode at 0; and the one
surviving mutant is the one argued in the specification.

The own checks ran on the same layout and all pass::

    SCAN PASS 16 chains, 0 mismatches
    pass: 16 chains of 757 to 758 flops loaded and unloaded
    MBIST PASS, 0 failures
    pass: MBIST passed on all 14 macros, status read over the TAP
    XCHECK PASS 700 reads, 0 unknown
    pass: utilization 0.5273 (10851 um2 of cells and 16654 um2 of macros in 52165 um2), target 0.53 within 0.01
    pass: SLVT 24 of 73531 cells (0.03%), at most 25%
    pass: hold buffers 7032, 512.6 um2 of 10624.3 um2 (4.83%), under 10%
    pass: 16 chains of 757 to 758 flops, 0.12% from the mean at most, limit 2%
    pass: every target of this script is met
    check: pass die 275.422 x 196.730 um, aspect 1.40000 against 1.40

Open after F5
-------------

- setup at SS is +13.8 ps at sign-off, below the +20 ps that the ECO keeps
  on its own extraction; the worst path is the tag compare launched from the
  late gated subtree (rows K14 and K15)
- the ECO's retry on DRT-1231 has not run on a real stop (row K13)
- the stitch still builds scan-enable nets of 60 to 90 loads, which the ECO
  splits (row K9)
- the global route of F5 differs from F4's on the same inputs
