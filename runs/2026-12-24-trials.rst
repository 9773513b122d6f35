Trials H1 to H3: spare-flop power and the mended RTL
====================================================

None of these runs is a release pass. Each was a fresh clone with an empty
``build/``, and the figures are the flow's own unless sign-off is named.

H1: power of the spare flops on the free clock
----------------------------------------------

Commit 2655a4c, ``make signoff PFE_ROUTE_THREADS=8 SIGNOFF_THREADS=8``.
Every stage to the route repeated trial G3 (global route +15.3 ps, 0
router violations, 7,877 s of detailed route at 8 threads), and the first
ECO round trimmed 25 leaf nets as G3's did. The run was stopped in the
first ECO round's route, 100 minutes in, once the power question below had
its answer, so it has no final layout, hand-off or sign-off verdict.

Sign-off's power check cannot read the route stage's database as it is,
because the clock-tree stage leaves a net and an instance of one name
(``u_c2_gate.u_icg_split1_pad0``), which the ECO's first step renames. We
applied that renaming to a copy of ``5_route.odb`` and ran
``signoff run --only power`` on it. The same check on the ECO's repaired
database, whose touched nets have no wires yet, read 56.02 mW and is not
used.

::

    PASS  power        5 of 5 items passed, 472 s
    figures: power_mw=58.046

The project's power breakdown of that report, against release 1.1's final
layout:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - F10, final
     - H1, route
   * - macros
     - 37.78
     - 37.77
   * - flops
     - 6.12
     - 6.31, of which 0.18 in the 156 spare flops
   * - clock-tree buffers
     - 7.56
     - 7.80
   * - clock gates
     - 0.29
     - 0.29
   * - hold buffers
     - 0.13
     - 0.10
   * - other logic
     - 5.58
     - 5.57
   * - standard-cell leakage
     - 0.21
     - 0.21
   * - total
     - 57.68
     - 58.05

The spare flops on the free clock cost 0.42 mW with their share of the
tree, against the 0.3 mW estimate, and the route stage is already over the
goal of 58.0 mW before the ECO adds its buffers. The spare flops are
therefore clocked through their group's clock gate, enabled with the MBIST
status gate's enable (H3).

H2: the mended RTL to global route
----------------------------------

Commit 5e4899f (the five reset and issue mends), a fresh clone with an
empty ``build/``, ``make grt PFE_THREADS=4 PFE_BACKEND_THREADS=4``. Its
figures are the flow's own, beside H1's from the same flow on 2655a4c:

.. list-table::
   :header-rows: 1

   * - figure
     - H1, 2655a4c
     - H2, 5e4899f
   * - cells synthesized
     - 65,619
     - 66,348
   * - scan chains
     - 16 of 766 or 767
     - 16 of 767
   * - setup WNS after the tree, SS
     - +10.5 ps
     - +9.0 ps
   * - hold WNS after the tree, FF
     - +6.1 ps
     - -0.1 ps
   * - setup WNS at global route, SS
     - +15.3 ps
     - +12.5 ps
   * - hold WNS at global route, SS and FF
     - -2.9 and -26.4 ps
     - -12.8 and -29.0 ps
   * - port registers from their mean at global route
     - 27.2 ps
     - 38.5 ps (limit 53.3)
   * - cells at global route
     - 72,896
     - 73,646

The worst setup paths after the tree are still clock-gate enables (K17).
The mended class choice of ``mc_issue`` is not among them, and the new
port paths from ``u_port_reset`` are not among the worst either. The hold
misses at global route are scan-in and feedthrough paths of the kind the
routed ECO repairs. The port-register spread grew by 11 ps in the setup
repair at global route, and it was not traced to a register.

Sign-off's structure, equiv, crossings, rtl and gatesim checks ran on H2's
stitched placement, given to them as the final database (``--only``, 4
threads, 17 min), and all passed. The equivalence note reads "15 of 39896
compare points rest on 20000 random cycles". The routed layout, timing,
power and the rest of sign-off were not run on the mended RTL.

H3: spare flops behind their group's clock gate
-----------------------------------------------

H2's placement with a spare stage in which each full group's clock gate
took ``clk``, ``scan_en`` as test enable and the MBIST status gate's enable
through one buffer, and clocked the group's two flops, so that they would
be live for the timer and quiet under traffic. ``make grt PFE_THREADS=8
PFE_BACKEND_THREADS=8`` on commit f122335's flow. The stitch made 16 chains
of 766 or 767 flops, and sign-off's early checks (constrained among them)
and its structure, equiv and crossings checks passed on the stitched
placement. The tree did not:

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - H1 (spare flops on ``clk``)
     - H3 (behind their gates)
   * - clk mean insertion at SS
     - 328.9 ps
     - 349.1 ps (limit 350)
   * - clk skew at SS
     - 48.6 ps
     - 52.8 ps
   * - clock buffers
     - 1,822 (H2: 1,824)
     - 2,057
   * - gates padded
     - 66 (H2)
     - 101

The 76 two-flop branches behind the spare gates came out early, and the
padding that brings early gated branches to the mean took 35 more gates and
233 more buffers and moved the mean up by 20 ps, which leaves no room for
the routed target. At global route H3 read setup +14.8 ps at SS and hold
-5.7 and -27.4 ps at SS and FF before the ECO, with the port registers
within 23.0 ps of their mean. Commit a69954e puts the spare flops back on ``clk``. The
spare flops' power is open. The next candidates are fewer spare flops or
moving each one after the tree onto a nearby leaf of a rarely open clock
gate, where no builder balances it again.
