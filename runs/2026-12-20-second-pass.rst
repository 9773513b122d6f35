Second full pass F2: the outline at freeze, a finished route and the ECO
=======================================================================

Run F2 took the frozen RTL of commit 6e4f25c through every stage of the flow
with the scripts of commit bb048c6, on the outline derived at RTL freeze, and
ran the whole sign-off on the result. Synthesis to global route used 8
threads, detailed route and the ECO's router 14, with SS and FF loaded
together from the clock tree on. The command was ``make signoff
PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record``, with the
router left to converge and the ECO repair switched on.

Changes since F1:

- floorplan: core 270.216 x 193.050 um from the settings (die 274.536 x
  197.370 um)
- power grid: bumps centred on the die (6 x 4), M9 straps 2.0 um wide and
  phased to the bump columns
- detailed placement: one tie cell per tied pin after the stitch
- clock tree: one SRAM group per corner, a measured stage delay, and a step
  that moves outlying port registers to a nearer leaf net
- shift constraints: no hold check from ``hclk`` into the AHB request's D pins
- ECO: slew repair ahead of timing

Placement and scan
------------------

Synthesis gave 64,667 cells. The timing-driven placement ended at +101.9 ps
of func setup at SS with ideal clocks, and 50.4% utilization::

    check: pass 16 chains of 756 757 flops, 0.09% from the mean at most, 2 lockup latches
    [INFO RSZ-0042] Inserted 151 tie TIEHIx1_ASAP7_75t_L instances.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - latency at SS, mean (ps)
     - skew at SS / FF (ps)
   * - clk
     - 12,049
     - 441.5
     - 135.1 / 73.8
   * - hclk
     - 68
     - 136.1
     - 1.8 / 2.8
   * - tck
     - 146
     - 158.1
     - 3.2 / 7.4

The SRAM groups, ahead of the flops within 40 um at FF::

    sram clock north: 0 chain stages, mean offset 37.9 ps at FF (36.7 without a chain)
    sram clock south_west: 2 chain stages, mean offset 36.1 ps at FF (107.3 without a chain)
    sram clock south_east: 2 chain stages, mean offset 4.7 ps at FF (99.7 without a chain)

The south-east group still lands short of its 40 ps: one stage measured no
nearer than two, because the first stage also carries the long wire from the
root. Its four macros are clocked 3 to 5 ps after their flops at FF, and
their inputs take hold buffers instead. No port register was more than
28.1 ps from the mean, so none was moved.

After the tree's repair, setup at SS was +11.1 ps and hold +9.2 / +6.2 ps at
SS / FF, with 6,288 hold buffers (4.38% of the cell area).

Global route
------------

No overflow. Usage after the layer adjustments::

    M2 32.30%   M3 34.58%   M4 20.89%   M5 15.85%   M6 15.98%   M7 5.22%   total 20.62%

Repair took 18.5 minutes. Setup went from -77.0 ps to +28.3 ps at SS. Hold
repair found 1,243 endpoints and reported them met with 6 buffers, but once
the incremental route ended and the parasitics were estimated again from the
global route, hold stood at -7.2 ps at SS and -21.9 ps (TNS -1,271 ps) at FF.
The misses are all in tag pipeline 0, between stage registers behind
different clock gates (``c4_data[210]`` to ``c5_data[196]``: launch at
253 ps, capture at 316 ps at FF). With the clock wires estimated from the
global route, the clk skew at FF is 99.9 ps against 72.3 ps from placement,
and the latest leaves are the gated ``rd_clk`` and ``c4_clk`` subtrees of
``g_bank[0].u_pipe``. The tree builder balanced them against wire estimates
that the routed clock nets do not keep.

Detailed route
--------------

The router converged to no violation in 90 minutes, with 38.5 GB at its peak:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
   * - 0
     - 30.1
     - 21,407
   * - 1
     - 32.5
     - 2,859
   * - 2
     - 15.4
     - 2,034
   * - 3
     - 7.1
     - 51
   * - 4 to 6
     - 2.0
     - 6, 3, 3
   * - 7
     - 1.7
     - 0

The routed layout holds 73,445 cells of 10,578.1 um2, 7,669 hold buffers
(5.29%) and 26 SLVT cells.

Timing ECO
----------

The ECO stage extracted the routed database and repaired it in a session of
its own. Setup was met at SS with no margin to add. Hold, with the case
analysis lifted, had 348 endpoints down to -15.4 ps, and repair inserted 430
hold buffers and 10 slew buffers. Legalization moved only new cells. The
router then reworked the touched nets:

.. list-table::
   :header-rows: 1

   * - ECO router iteration
     - minutes
     - violations after it
   * - 0
     - 21.7
     - 1,195
   * - 1
     - 22.1
     - 264
   * - 2
     - stopped after 1.2
     -

Eleven minutes into its third iteration the router stopped::

    [ERROR DRT-1231] Pin u_region_train.issue_region_q\[4\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_bank\[0\].u_pipe.g_macro\[0\].u_sram.bist_expect_q_reg/SE does not have access point

Both pins belong to flops beside new hold buffers, on nets that the ECO had
not touched and that kept their wires. A new neighbour can take a pin's only
access point, and the router does not look for another on a net it was not
asked to route. Commit 67f0602 reroutes the nets of every cell within 1 um
of a changed cell in its row. With the landing close, F2 went on without the
ECO repair (``PFE_ECO_REPAIR=0``): the ECO stage extracted the routed
database and renamed its nets, and the GDS and the sign-off run took that
database as it was. The ECO repair has therefore still not completed on a
routed database.

The flow's own timing of the routed database, before any repair::

    setup WNS +47.6 ps at SS, TNS 0             setup at FF +260.7 ps
    hold WNS  -9.4 ps at SS, TNS -50.3 ps       hold at FF -15.4 ps, TNS -914.9 ps
    168 pins over their slew limit (Liberty limits)

Setup gained 19.3 ps from global route to the extracted route. Hold at FF
improved from -21.9 ps, but the gated subtrees of tag pipeline 0 still leave
the most misses.

Sign-off
--------

``signoff run signoff/pfe.toml --record -j 12`` took 38 minutes and ended::

    SIGNOFF FAIL pfe (not signed off): 19 passed; failed: routing, ir, drc, lvs,
    parasitics; open: rtl, slack, clocks, electrical

Routing, ir, drc, lvs and parasitics passed every item of their own and
failed only on their pending rows from F1, which are now removed:

- routing: no open, no short, no rule violation, nothing above M7
- drc: no marker in the judged rules, in the 112 of 560 windows that the deck
  drew (71,710 markers in 16 rules that stock blocks break too are not judged)
- lvs: no short or open, every port labelled, no device layer over a cell
- parasitics: every one of the 75,464 loaded nets extracted in full
- ir: VDD 2.263% (15.8 mV), VSS 2.302% (16.1 mV) at 62.77 mW, against 2.4%,
  with 148 and 156 feed points

Lock, size, design, bench, coverage, mutants, gatesim (all 12 runs, MBIST
over the TAP among them, on both netlists), equiv, structure, crossings,
placement, macros, grid, corners, power, sdc, constrained, exceptions and
goals pass as well.

.. list-table::
   :header-rows: 1

   * - check
     - F1
     - F2
     - cause in F2
   * - slack, setup
     - -31.6 ps func, -118.6 ps capture
     - +47.6 ps at SS in func, capture and bist, +812.6 ps in shift
     -
   * - slack, hold
     - -45.3 ps SS, -26.3 ps FF, -240.0 ps in shift
     - -9.4 ps SS (19 endpoints), -15.4 ps FF (151 endpoints), the same in
       every mode
     - no ECO repair; SRAM read data into the C3 flops at SS, scan links in
       the training table at FF
   * - clocks
     - 2 port registers, 84.9 ps from the mean; clock slew 86.5 ps
     - 2 port registers, 67.4 ps from the mean (limit 53.3 ps); clock slew
       47.3 ps passes
     - ``g_bank[0].u_pipe.c4_data[311]``, 28 ps from the mean after the
       tree, lands late once the clock nets are routed
   * - electrical
     - 143 pins over 320 ps at SS
     - 78 at SS, 157 at FF
     - scan-enable nets of tag pipeline 0 (441 ps at SS), no repair after
       the route
   * - rtl
     - 2,636 registers, 9 macro inputs
     - 2,634 registers, 9 macro inputs
     - a synthesis fault, fixed after F2 (below)
   * - ir
     - VSS 2.94%
     - VDD 2.26%, VSS 2.30%
     -

The rtl check was read on the synthesized netlist of the frozen RTL, where it
fails the same way, so the layout is not the cause. Three synthesis steps
left flops that no longer carry the name, width or power-up states of their
RTL register, and every register that reads one then differs too:

- the FSM pass recoded the reset-less ``c5_outcome`` of each tag pipeline
  (and ``largest_q`` and four state machines) to one-hot, dropping codes that
  the RTL register can power up in
- the memory passes merged the two ingress skid words into one and copied
  address flops into read ports
- ``opt_dff`` and ``wreduce`` tied reset-less flops that only ever load a
  constant

Commit 30680dc runs the coarse synthesis steps without the FSM pass, maps
arrays to flops before any memory pass, and keeps don't-care start states in
``opt_dff`` and ``wreduce``. On its synthesized netlist the rtl check passes
(7 of 7 items, with 17 of 39,748 points on random cycles), for 758 more cells
(65,425) and 66 um2. F2 predates that commit, and the next pass carries it.

The project's own scripts on the final netlist all pass: the scan shift
simulation (``SCAN PASS 16 chains, 0 mismatches``), the four-state check
(``XCHECK PASS 700 reads, 0 unknown``), utilization as the plan defines it
(52.64%), SLVT (26 cells, 0.04%), hold buffers (7,669, 5.29%), chain lengths
(0.09%), every macro's power in the workload (2.65 to 2.74 mW) and the
floorplan check of the final DEF.

Not run or not measured
-----------------------

- The ECO repair did not complete on a routed database (DRT-1231 above). Its
  fix, commit 67f0602, has not run yet.
- Global-route repair judged hold against clock wires that the routed tree
  does not keep, and the tag pipeline's gated subtrees came out late. The tree
  builder needs wire estimates nearer the routed clock nets, or the hold
  repair must run again once the incremental route ends.
- The south-east SRAM group is clocked 3 to 5 ps after its flops at FF, not
  40 ps ahead.
- The port-register step after the tree moved nothing, since the outliers
  appear only after routing.
- After F2, ``grt.tcl`` was run again on F2's clock tree database in a build
  folder of its own, with a second hold round on the finished global route's
  estimates and a new global route. It added 517 buffers and left -4.0 /
  -14.4 ps of hold at SS / FF (TNS -208 ps at FF, against -1,271 ps), with
  setup at +5.8 ps. The stage has not run inside a whole pass yet.
