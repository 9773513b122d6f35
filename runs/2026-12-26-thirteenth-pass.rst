Thirteenth full pass F13: the head's RTL with the tree stage of b9430f7
=======================================================================

Run F13 is the release 1.2 pass of the head's RTL with the tree stage of
b9430f7. It began as ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of 9296076 with an empty
``build/`` and the locked limits beside it, at 21:25 on 2026-12-25, on a
machine that held none of F12's databases. The clone was moved twice while
the pass ran, each time to a commit that changes only the slew ECO stage
and the make file, which no stage's stamp reads:

- b97745e, in the power-grid stage; the make was stopped and started again,
  so that it read the new make file, and the power-grid stage ran again
  from the start.
- a09cd77, in the route stage; the running make reads the slew ECO's script
  only when it gets there.

Every stage therefore ran on the inputs that its stamp names at a09cd77.

The stages up to detailed placement gave F12's figures (66,176 cells
after synthesis), and the tree stage gave trial C3's to the digit (`tree
trials <2026-12-25-tree-trials.rst>`_), since both ran the same scripts on
the same placement.

Stages to the route
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - figures (the flow's own reports)
   * - tree
     - 1,826 clock buffers, 58 delay buffers trimmed, 129 gate copies, 75
       gate pads; ``clk`` mean 324.7 ps and skew 48.9 ps at SS (183.7 and
       38.0 ps at FF); setup +13.2 ps at SS, hold +8.7 ps at SS and +3.5 ps
       at FF; 73,080 cells, 3,628 hold buffers; 20 minutes
   * - global route and repair
     - before repair: setup -30.4 ps at SS, hold -25.8 ps at SS and -39.2
       ps at FF; after: setup +8.8 ps, hold -2.4 ps at SS and -13.2 ps at
       FF (left to the ECO), port registers within 21.2 ps of their mean;
       73,161 cells, 10,772.1 um2; 4.5 minutes
   * - route
     - 0 router violations, 0 antenna violations, 76 minutes at 14 threads

On the route's extraction, ``clk`` reads 290.4 ps earliest, 313.6 ps mean
and 339.2 ps latest at SS, a spread of 48.8 ps (FF: 177.9 ps mean, 33.1 ps
spread), against 93.1 ps of spread on F12's route with the old tree stage.

ECO rounds
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - first round
     - second round
   * - before: setup WNS at SS; hold WNS at SS and FF
     - -9.4 ps (TNS -16.8 ps); -8.5 and -12.6 ps (TNS -250.2 ps at FF)
     - +12.5 ps; +9.3 and -5.9 ps (TNS -81.9 ps at FF)
   * - before: slew misses; port registers from their mean; ``clk`` spread at SS
     - 3; 19.7 ps; 48.8 ps
     - 7; 19.5 ps; 53.9 ps
   * - repair
     - no late delay buffer, power recovery 798 cells (1,920 clock cells
       kept), no skew trim, 2 nets split with 4 buffers, no port register
       moved; 1,116 cells changed, 22,242 nets on pins with M2 shapes
       stripped, 30,038 nets rerouted
     - no late delay buffer, no skew trim, 1 net split with 1 buffer, no port register moved; 510 cells changed, 23,448 nets on pins with M2 shapes stripped, 27,819 nets rerouted
   * - route
     - 0 router violations, no stop; 92 minutes for the round
     - 0 router violations, no stop; 78 minutes for the round
   * - after, on the extraction of the round's route: setup at SS; hold at SS and FF
     - +12.5 ps; +9.3 and -5.9 ps (TNS -81.9 ps at FF)
     - +24.4 ps; +14.9 and +4.1 ps
   * - after: ``clk`` at SS (earliest, mean, latest, spread); at FF (mean, spread)
     - 296.2, 322.7, 350.0, 53.9 ps; 185.4, 35.8 ps
     - 296.7, 322.8, 351.5, 54.8 ps; 185.4, 36.0 ps
   * - after: cells, area, hold buffers; port registers from their mean
     - 73,471, 10,793.1 um2, 3,778; 19.5 ps
     - 73,969, 10,845.0 um2, 4,165; 19.8 ps

The second round ended at 02:33 with the routed ``clk`` at 322.8 ps mean
and 54.8 ps spread at SS, both within their targets on the route's
extraction, and with setup and hold met at SS and FF on the flow's
extraction.

The slew ECO
------------

Run F12's slew ECO found 1,950 violations over the whole die for 40
rerouted nets, and its record suspected the refill of filler and decap
cells. On F13's global route, with the route stage's fill and placement
estimates written as the SPEF, the repair of 9296076 (every filler out,
the block filled again after the legalization) and the stage at b97745e
(fill out only in a window around each buffer) were run with
``PFE_SLEW_SHARE=0.95``: one net of 12 loads, ``net10791``, was over, and
its buffer went to the nearest gap that holds it, 8.7 um from its plan.
Both left all 159,947 fill cells of the block as they were, but those in
the gap that the new buffer took. The refill is not the cause, and b97745e
was taken back at a09cd77.

What F12's slew ECO kept, and the ECO rounds never keep, are the wires of
the nets on pins with M2 shapes, whose kept wires stop the router in a
later session (DRT-1231; ``eco.tcl``); F12's slew route stopped on such a
pin that no change touched. Trial M2 of the metal-only study (design
review, section Metal-only changes on the routed block) routed 40 nets on
a copy of F10's database with those wires kept and ended its first
iteration with 1,017 violations over the die. At a09cd77 the slew ECO
strips them (25,055 nets on the replay above), so that its route is an ECO
round's route.

On the second round's extraction F13's slew ECO found one net over 98% of
the limit, ``net10957``, a scan-enable net of 31 group buffers as in F12,
with seven pins at 320.7 to 341.6 ps (``scan_en_group_298/A`` the worst).
Its 17 farther loads went to three BUFx4f in groups of six, six and five;
the repair changed 3 cells and stripped the wires of 25,077 nets, and its
route began at 02:37 at 14 threads.

What was not run
----------------

The slew ECO's route was still running when this record was written, and
the landing stops every run. The Vt recovery, the GDS, the hand-off views, the
sign-off run and the own checks have not run on F13, and it has no
verdict. Every stage up to the second ECO round holds its stamp at
a09cd77, so the pass goes on from the slew ECO with the same ``make
signoff`` command in the same clone, wherever its databases survive.
