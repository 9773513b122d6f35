Trials H4 and H5: spare flops on leaf nets, and leaf nets across a macro
========================================================================

Neither run is a release pass, and the figures are the flow's own unless
sign-off is named.

H4: spare flops hung on leaf nets
---------------------------------

H4 was started as the release pass of commit 6151cb4: a fresh clone with
an empty ``build/``, ``make signoff PFE_ROUTE_THREADS=14
SIGNOFF_THREADS=14 SIGNOFF_ARGS=--record``. At 6151cb4 the tree stage
takes the spare flops' clock pins off before the tree is built and hangs
each one after it on the nearest leaf net behind a clock gate within
20 um, else on the nearest leaf net. The run was stopped 2 h 25 min in,
during the first ECO round's repair, for the clock skew below.

The tree stage's own lines::

    clock pads: 9 gates padded in pass 2, mean 346.7 ps
    spare flops: 152 hung on leaves, 137 behind a clock gate, at most 56.5 um from the leaf buffer

.. list-table::
   :header-rows: 1

   * - figure
     - H1, 2655a4c
     - H4, 6151cb4
   * - cells synthesized
     - 65,619
     - 66,348
   * - clk after the tree at SS: mean, skew
     - 328.9, 48.6 ps
     - 335.0, 50.8 ps
   * - setup WNS after the tree, SS
     - +10.5 ps
     - +6.9 ps
   * - setup WNS at global route, SS
     - +15.3 ps
     - +12.0 ps
   * - hold WNS at global route, SS and FF
     - -2.9 and -26.4 ps
     - -17.0 and -32.8 ps
   * - port registers from their mean at global route
     - 27.2 ps
     - 35.8 ps (limit 53.3)
   * - detailed route
     - 0 violations, 7,877 s at 8 threads
     - 0 violations, 5,408 s at 14 threads
   * - clk on the route's extraction at SS: mean, max, skew
     - 322.7, 362.1, 66.6 ps
     - 331.0, 401.2, 96.8 ps
   * - ECO skew trim, leaf nets buffered
     - 25
     - 1,236, 328 and 3 in three passes

Power. As in H1, sign-off's power check ran on a copy of ``5_route.odb``
with the clock-tree stage's net and instance of one name renamed as the
ECO's first step does (``signoff run --only power``, 4 threads)::

    PASS  power        5 of 5 items passed, 495 s
    figures: power_mw=57.826

The project's power breakdown of that report:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - H1, route
     - H4, route
   * - macros
     - 37.77
     - 37.82
   * - flops
     - 6.31
     - 6.18
   * - clock-tree buffers
     - 7.80
     - 7.65
   * - clock gates
     - 0.29
     - 0.29
   * - hold buffers
     - 0.10
     - 0.09
   * - other logic
     - 5.57
     - 5.58
   * - standard-cell leakage
     - 0.21
     - 0.21
   * - total
     - 58.05
     - 57.83

With the mended RTL in, hanging the spare flops on leaf nets takes
0.22 mW off the route stage, which leaves 0.17 mW to the 58.0 mW goal
before the ECO.

Skew. The latest registers on the route's extraction were two of a leaf
net of tag pipeline 0's read gate (copy 7), at 400.7 ps. The net's buffer
and nine of its registers stand east of SRAM ``g_bank[0]`` macro 0 (x 98
to 102 um), and two registers at x 75 um, on the macro's west side, at the
same height (y 141 um). The tree builder clustered them as 23 um apart; the
router took the wire round the macro:

.. list-table::
   :header-rows: 1

   * - the leaf net at SS
     - tree's estimate
     - route's extraction
   * - load of the leaf buffer
     - 3.8 fF
     - 28.3 fF
   * - slew at the far register
     - 9.3 ps
     - 104.6 ps
   * - wire delay to the far register
     - 0.0 ps
     - 31.1 ps

The two spare flops on that net stand beside its buffer and arrived at
367.3 ps, so they did not make it late. The ECO's skew trim aims 57 ps
below the latest register, so it buffered most leaf nets of the block.

Fix (commit 0b0aa1c): after the tree is built, a leaf net with registers
on two sides of a macro (west and east within its rows, or south and north
within its columns, halo included) is split, and the smaller side gets a
copy of the leaf buffer on the same input net. Both buffers then move to
their registers' centre with the others. A spare flop is not hung on a
leaf whose buffer lies across a macro from it. On H4's tree, 35 leaf nets
were split, most with one to three registers on the far side.

H5: leaf nets split at the macros
---------------------------------

H4's placement, with the tree stage of commit 0b0aa1c, ``make route
PFE_ROUTE_THREADS=14 PFE_BACKEND_THREADS=12``.

::

    clock leaves: 35 leaf nets split at a macro
    clock leaves: 1384 leaf buffers moved to their registers' centre
    clock leaves: 0 leaf buffers more than 10 um from their registers' centre after legalization
    spare flops: 152 hung on leaves, 137 behind a clock gate, at most 56.5 um from the leaf buffer

.. list-table::
   :header-rows: 1

   * - figure
     - H4
     - H5
   * - clk after the tree at SS: mean, skew
     - 335.0, 50.8 ps
     - 335.0, 50.1 ps
   * - clock buffers after the tree
     - 1,802
     - 1,837
   * - setup WNS after the tree, SS
     - +6.9 ps
     - +6.9 ps
   * - setup WNS at global route, SS
     - +12.0 ps
     - +12.4 ps
   * - hold WNS at global route, SS and FF
     - -17.0 and -32.8 ps
     - +1.2 and -22.3 ps
   * - port registers from their mean at global route
     - 35.8 ps
     - 19.8 ps
   * - detailed route
     - 0 violations, 5,408 s at 14 threads
     - 0 violations, 5,174 s at 14 threads
   * - clk on the route's extraction at SS: earliest, latest, spread
     - 304.4, 401.2, 96.8 ps
     - 303.9, 364.5, 60.6 ps

H5's routed figures were read in a scratch session on its ``5_route.odb``
with the ECO's own extraction step, registers only, the same arrivals that
the flow's clock report reads; H4's are the ECO's report. The latest end
of H5 is on free leaf nets of the GPU feedthrough and on gated leaves of
tag pipeline 0, none more than 4 ps after the rest, and the spare flops
arrive from 307.9 to 362.4 ps. The spread is 0.6 ps over the 60 ps target
before the ECO's skew trim, against 66.6 ps in H1, where the first ECO
round trimmed 25 leaf nets.

H5 was stopped there: a ``make eco`` started on it found the route
stamp changed (the thread count is one of its inputs) and routed again,
so its ECO rounds, power and sign-off were not run. The next release pass
starts from a fresh clone of the head.
