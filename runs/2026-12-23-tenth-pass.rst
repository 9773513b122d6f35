Tenth full pass F10: the release 1.1 pass, SIGNOFF PASS
=======================================================

Run F10 is one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of commit c77a1e5 with an empty
``build/`` and the locked limits beside it, started at 01:50 and ended at
06:33 (4 h 43 min), exit status 0. Its inputs are those of the head of main
at that time; nothing in the RTL, constraints, flow, scripts or sign-off
configuration has changed since. Its verdict::

    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the three locked items and passed; the record check
wrote 18 figures into ``runs/signoff.csv`` and compared none. The own
simulations (scan shift of all 16 chains, MBIST over the TAP on all 14
macros, the four-state check) and the own metrics (utilization, SLVT share,
hold buffers, chain balance, macro power, floorplan and pin check) passed
on the same layout.

Stages
------

Up to the route, F10 equals F7 and F8 to the digit, and its two ECO rounds
equal trial E2's first round and the figures that E2's second round printed
before the machine was shut down: the flow repeats on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - figures (the flow's own reports)
   * - tree
     - setup +8.7 ps at SS, hold +5.7 ps at FF, 70,279 cells, 3,682 hold
       buffers; 129 gate copies, 37 delay buffers trimmed, 53 gate pads;
       13.8 minutes
   * - global route and repair
     - before repair: setup -88.4 ps at SS, hold -19.8 ps at FF; after:
       setup +5.5 ps at SS, hold -14.6 ps at FF (left to the ECO), port
       registers within 24.4 ps of the mean; 3.7 minutes
   * - route
     - 0 router violations, 0 antenna violations, 70,408 cells; ``clk`` on
       the tree's estimate 326.8 ps mean, 46.1 ps skew at SS; 69 minutes
   * - ECO, first round
     - before: setup -6.4 ps at SS, hold -11.0 ps at FF, 679 slew misses,
       ``clk`` skew 67.7 ps at SS on the route's extraction. Skew trim 71
       leaf nets, scan-enable split 77 nets with 310 buffers, 624 changed
       cells, 22,573 nets on pins with an M2 shape stripped; route 0
       violations, no stop. After: setup +23.8 ps at SS, hold +12.0 ps at
       SS and +2.1 ps at FF, 71,015 cells, 3,897 hold buffers; 79 minutes
   * - ECO, second round
     - before: no slew miss, ``clk`` skew 59.0 ps. Skew trim 9 leaf nets,
       split 5 nets with 20 buffers, 228 changed cells, 23,805 nets
       stripped; route 0 violations, no stop. After: setup +28.7 ps at SS,
       hold +9.1 ps at SS and +1.9 ps at FF, port registers within 16.9 ps
       of the mean, 71,242 cells (10,621.4 um2), 4,067 hold buffers; 69
       minutes
   * - GDS, hand-off views, sign-off, own checks
     - about 35 minutes, the sign-off run at 14 threads beside the views

``clk`` on the routed clock
---------------------------

The flow's clock report on the extraction of the last route
(``eco2_clocks_after``), registers only, the SRAM groups apart:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean insertion delay of the flops
     - 323.6 ps (target at most 350)
     - 185.7 ps
   * - flop-to-flop skew
     - 58.5 ps (target at most 60)
     - 35.7 ps
   * - SRAM groups' offset from the flops
     - reported apart
     - 32.3 to 60.8 ps

After the tree (placement estimates) the skew at SS was 46.1 ps; the route
put it at 67.7 ps, and the skew trim of the two ECO rounds (80 BUFx2 in
all) brought it to 58.5 ps. ``hclk`` has 10.9 ps and ``tck`` 11.3 ps of
skew at SS.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run F10
   * - setup at SS
     - +28.7 ps in func, capture and bist, +862.7 ps in shift
   * - hold at SS / TT / FF
     - +12.0 / +7.2 / +2.3 ps in every mode
   * - power at TT, workload window
     - 57.677 mW (goal at most 58.0): macros 37.78, flops 6.12, clock-tree
       buffers 7.56, clock gates 0.29, hold buffers 0.13, other logic 5.58,
       standard-cell leakage 0.21 mW
   * - mean ``clk`` arrival at the port registers
     - 299.2 ps at SS, 235.0 ps at TT, 200.7 ps at FF
   * - port registers from the mean
     - within 18.2 ps (limit 53.3 ps)
   * - worst clock slew
     - 55.5 ps (limit 60 ps)
   * - IR drop at full load
     - VDD 2.07% (14.5 mV), VSS 2.27% (15.9 mV), limit 2.4%
   * - cells, area
     - 71,242 cells, 10,621.4 um2 (65,605 synthesized); utilization 52.7%
   * - wire
     - 725,155 um on M2 to M7, 829,812 vias
   * - coverage, mutants
     - 98.4% of lines, 95.5% of branches; 29 of 30 mutants, 19 of 20 in
       control logic
   * - equivalence
     - 391 of 391 outputs and 12,556 of 12,573 registers' next states
       proved; 0 differences in 64 random runs of 20,000 cycles

Sign-off's notes, as it printed them: paths through the three fakeram
views are estimates (typical-only views); one set of RC rules serves the
slow and the fast corner; the drc deck ran on 112 of 560 windows and did not
judge 75,160 markers in 16 rules that stock blocks break too; nets with a
non-default rule were held to the LEF's spacing; power's activity comes
from a run without cell delays, so glitch power is left out.

Pictures: ``runs/f10_final.png`` (the routed layout, supply nets hidden)
and ``runs/f10_clock_tree.png`` (the ``clk`` tree over the floorplan), both
written by this run's layout stage.
