Eleventh full pass F11: commit 9706646 through the first ECO round
====================================================================

Run F11 is one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of commit 9706646 with an empty
``build/`` and the locked limits beside it, started at 15:42. It was started
as the release 1.2 pass. The RTL of 9706646 was then found to end an open
AHB data phase at a reset of ``hresetn`` with OKAY and no result, which is
mended in commit 73a2cb9. F11 therefore lays out RTL that is not the head's
and can be no release. It went on as a trial of the release 1.2 flow, and
its second ECO round was still routing when this record was written, so it
has no sign-off verdict here.

Stages
------

Up to the route, F11 equals trial H5 (H4's placement with the tree stage of
0b0aa1c) to the digit: the flow repeats on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - figures (the flow's own reports)
   * - synthesis to the tree
     - 66,348 cells synthesized, 16 chains of 767 or 768 flops. Tree: 25
       gates split into 129 copies, 35 leaf nets split at a macro, 152
       spare flops hung on leaves (137 behind a clock gate, at most 56.5 um
       from the leaf buffer), 1,837 clock buffers; ``clk`` mean 335.0 ps and
       skew 50.1 ps at SS (189.4 and 42.8 ps at FF); setup +6.9 ps at SS,
       hold -0.1 ps at FF; 18 minutes
   * - global route and repair
     - before repair: setup -40.3 ps at SS, hold -22.1 ps at FF; after:
       setup +12.4 ps at SS, hold +1.2 ps at SS and -22.3 ps at FF (left to
       the ECO), port registers within 19.8 ps of the mean, 73,561 cells
       (10,830.0 um2), 4,135 hold buffers
   * - route
     - 0 router violations, 0 antenna violations; 100 minutes at 14
       threads, with the bench builds and two CI dry runs beside it
   * - ECO, first round
     - before: setup +27.4 ps at SS, hold -9.9 ps at SS and -29.3 ps at
       FF, 68 slew misses, ``clk`` skew 61.3 ps at SS on the route's
       extraction, port registers within 34.6 ps. Skew trim 34 buffers on
       leaf nets (22, 8 and 4 in three passes, window 308.2 to 365.2 ps),
       scan-enable split 5 nets with 8 buffers, 618 changed cells, 27,530
       nets rerouted (23,620 for their M2 pin shapes); route 0 violations,
       no stop. After: setup +23.0 ps at SS, hold +10.3 ps at SS and -5.8 ps
       at FF, port registers within 35.3 ps, 74,179 cells (10,878.4 um2),
       4,689 hold buffers (3.14% of the cell area); 120 minutes, of which
       the router took about 110 with a peak of 40 GB
   * - ECO, second round
     - skew trim 1 leaf net (window 307.5 to 364.5 ps); routing

``clk`` on the routed clock
---------------------------

The flow's clock report on the extraction of the first ECO round's route
(``eco_clocks_after``), registers only, the SRAM groups apart:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean insertion delay of the flops
     - 325.2 ps (target at most 350)
     - 183.8 ps
   * - flop-to-flop skew
     - 57.2 ps (target at most 60)
     - 53.5 ps

Before the trim the route read 61.3 ps at SS, against 96.8 ps in trial H4,
whose leaf nets were not split at the macros. The trim now buffers 34 leaf
nets where H4's would have buffered 1,567.

Power after the first ECO round
-------------------------------

Sign-off's power check (``--only power``) read a copy of the first round's
database whose nets that share an instance's name were renamed, beside the
synthesized netlist of the same commit: 58.063 mW against the goal of at
most 58.0 mW, so the goal is missed by 0.06 mW. The route stage of trial H4
(the same placement and tree but for the split) read 57.826 mW. The power
breakdown of the two, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - H4, route
     - F11, first ECO round
   * - macros
     - 37.82
     - 37.82
   * - flops
     - 6.18
     - 6.17
   * - clock-tree buffers
     - 7.65
     - 7.76 (1,969 cells)
   * - clock gates
     - 0.29
     - 0.29
   * - hold buffers
     - 0.09
     - 0.27 (4,689 cells)
   * - other logic
     - 5.58
     - 5.53
   * - leakage
     - 0.21
     - 0.21
   * - total
     - 57.826
     - 58.063

The first round's 554 hold buffers and the leaf-net split and trim buffers
take the 0.17 mW of margin that the route stage left, and more. The second
round adds little (one trim buffer), so a pass with this flow is expected to
fail the power goal.

To size one remedy, the same check read a further copy with the clock pins
of the 152 spare flops disconnected: 58.023 mW. Leaving the spare flops
unclocked would save only 0.04 mW, so it is not the remedy. The increase
lies in the ECO's hold buffers (0.18 mW) and in the clock buffers of the
split and the trim (0.11 mW). A power recovery on the logic with setup
slack (5.53 mW in other logic) and a hold repair that needs fewer buffers at
FF are the candidates; neither was tried here.

What was not run
----------------

The second ECO round's route, the GDS, the hand-off views, the sign-off run
and the own checks had not ended when this record was written. The routing
time of the ECO rounds, about twice F10's, is not explained; F10 rerouted
22,573 nets in its first round and F11 27,530, and F11's rounds ran beside
other work on the same cores.
