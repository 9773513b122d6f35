Spare-cell trials G1 to G3
==========================

Release 1.2 adds a spare stage after global placement and caps the
scan-enable fanout in the stitch. We judged both on the flow of the head,
in the scratch build of the working checkout, before any release pass.
None of these runs is a release pass and none ran sign-off on its final
layout, so power, drop and sign-off's own timing were not measured.

G1: the spare stage alone on F10's placement
--------------------------------------------

The stage was replayed on F10's ``3_place.odb``, then the stitch and the
detailed placement. Its own lines at a 32 um lattice::

    spares: 81 groups, 65 from the lattice (0 points without logic in reach, 9 without a free site), 16 at edges
    spares: 185.1 um2, 1.92% of the 9664 um2 of placed cells

The tie repair of the dplace stage inserted the same 152 TIEHI and 4
TIELO cells as F10, so the spares' dont_touch tie nets were left alone.
The stitch made 16 chains of 765 or 766 flops and 512 scan-enable groups.

G2: the flow to global route, 32 um lattice
-------------------------------------------

Sign-off's structure, equiv and crossings checks passed on the stitched
placement with the spares. The readiness check at global route passed,
but with 0.4 um left for delay cells (19.60 um to the second nearest), so
the lattice went to 30 um with edge groups for cells beyond 17.5 um.

G3: the flow to the GDS, 30 um lattice
--------------------------------------

Commit 2df1e97's flow, ``make final PFE_ROUTE_THREADS=10``. The figures
are the flow's own (its extraction), not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (release 1.1)
     - G3
   * - spare groups, spare flops
     - none
     - 91, 156 (210.8 um2, 1.96% of the cell area)
   * - clk tree at SS, mean and skew
     - 326.8, 46.1 ps
     - 328.9, 48.6 ps
   * - setup at global route (SS)
     - +5.5 ps
     - +15.3 ps
   * - routed skew before trim, after the second round
     - 67.7, 58.5 ps
     - 66.6, 56.8 ps (FF 36.8 ps)
   * - scan-enable nets split by the ECO
     - 82 nets, 330 buffers
     - 1 net in the first round, none in the second
   * - setup after the second round (SS)
     - +23.8 ps
     - +31.9 ps
   * - hold after the second round, SS and FF
     - +12.0, +2.1 ps
     - +12.2, +2.4 ps
   * - hold buffers
     - 4,067
     - 4,810
   * - router violations, each route
     - 0
     - 0
   * - cells
     - 71,242
     - 73,719

The readiness check on G3's final DEF passes for all 71,951 register and
logic cells, with the second nearest spare flop at most 18.18 um away,
the fourth two-input gate at 18.26 um, the second inverter at 19.08 um
and the second delay cell at 18.92 um.

Not run on G3: sign-off, so the power at TT with the 156 spare flops on
the free clock is not known. We estimate about 0.3 mW for them (design
review, release 1.2 plan), against the 0.32 mW that F10 left under the
goal of 58.0 mW. The release pass must show it, and if the goal is missed
the spare flops' clocking is the first lever.
