Runs
====

Every run that decided something, with the commit of its RTL and scripts.
Timing is func mode at SS (0.63 V, 100 C) with 5% OCV and 32 ps of setup
uncertainty, and hold is given at SS and FF. Up to placement the clocks are
ideal and wires are estimated from placement; after routing the figures come
from extracted parasitics. Area is standard-cell area without macros, taps or
fill. Runs P1 to P5 stopped at detailed placement, so they have no hold,
overflow or DRC figure of their own. The F1 rows are the stages of one run,
the first full pass, the F2 rows those of the second, the F3 rows those of
the third, the F4 rows those of the fourth, which was stopped in the ECO,
and the F5 rows those of the fifth, the release run of 1.0. The T rows are
trials of the tree stage alone on F5's placement, and the F6 rows the
stages of the sixth pass, the release 1.1 candidate. The E rows are trials
of the ECO and sign-off alone, on F8's databases up to the route stage, and
the F10 rows the stages of the tenth pass, the release run of 1.1. The G rows are trials of the release 1.2 flow with spare cells, and the H rows
trials of the spare flops' power, of the mended RTL and of the tree stage.
The F11 rows are the stages of the eleventh pass, on RTL that a later
commit mends, so it is a trial of the release 1.2 flow and no release. The
Q rows are trials of the ECO's power recovery on F11's databases, of
the ECO's first round on F12's route, and of the Vt recovery on F12's
first round. The C rows are trials of the tree stage alone on F12's
placement. The F12 rows are the stages of the
twelfth pass, the first pass of the head's RTL, and the F13 rows those of
the thirteenth, its pass with the tree stage of b9430f7.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S8, S16, S24
     - 71d99d2
     - synthesis
     -
     -
     -
     -
     -
     - 64,840 / 67,132 / 69,579
     -
     - `TRAIN_REGIONS <2026-12-20-train-regions.rst>`_
   * - P1
     - 71d99d2
     - detailed placement
     - -36.1
     - -1,347.5
     -
     -
     -
     - 67,775
     - 10,214
     - `placement <2026-12-20-placement.rst>`_
   * - P2
     - 71d99d2 and first path fixes
     - detailed placement
     - +54.8
     - 0
     -
     -
     -
     -
     -
     - `placement <2026-12-20-placement.rst>`_
   * - P3
     - as P2 and C4 enables
     - detailed placement
     - -12.7
     - -420
     -
     -
     -
     -
     -
     - `placement <2026-12-20-placement.rst>`_
   * - P4
     - as P3, ingress data path
     - detailed placement
     - +22.4
     - 0
     -
     -
     -
     -
     -
     - `placement <2026-12-20-placement.rst>`_
   * - P5
     - c7e90b1
     - detailed placement
     - +95.0
     - 0
     -
     -
     -
     - 63,285
     - 9,568
     - `placement <2026-12-20-placement.rst>`_
   * - B6
     - 71d99d2, flow 563e12e
     - clock tree
     - -78.8
     - -6,610
     - -36.3 (SS), -25.1 (FF)
     -
     -
     - 74,375
     -
     - `back-end trial <2026-12-20-backend-trial.rst>`_
   * - B7
     - as B6
     - detailed route, stopped
     - +5.2 (repair's estimate at global route)
     -
     -
     - 0
     - 22,782 after the first pass
     -
     -
     - `back-end trial <2026-12-20-backend-trial.rst>`_
   * - F1 placed
     - 0a5eb11, flow ed9f15c
     - detailed placement
     - +45.9
     - 0
     -
     -
     -
     -
     -
     - `first pass <2026-12-20-first-pass.rst>`_
   * - F1 clock tree
     - as F1
     - clock tree and repair
     - +14.8
     - 0
     - -24.9 (SS), -15.4 (FF)
     -
     -
     - 73,042
     - 10,595.8
     - `first pass <2026-12-20-first-pass.rst>`_
   * - F1 global route
     - as F1
     - global route and repair
     - -30.0
     - -30.0
     - -11.2 (SS), -24.6 (FF)
     - 0
     -
     -
     -
     - `first pass <2026-12-20-first-pass.rst>`_
   * - F1 routed
     - as F1
     - detailed route, two iterations; GDS; whole sign-off
     - -31.6 (flow's extraction)
     - -31.6
     - -45.4 (SS), -25.8 (FF)
     - 0
     - 3,296 router violations
     - 75,272
     - 10,768.9
     - `first pass <2026-12-20-first-pass.rst>`_
   * - F2 placed
     - 6e4f25c, flow bb048c6
     - detailed placement
     - +101.9
     - 0
     -
     -
     -
     -
     -
     - `second pass <2026-12-20-second-pass.rst>`_
   * - F2 clock tree
     - as F2
     - clock tree and repair
     - +11.1
     - 0
     - +9.2 (SS), +6.2 (FF)
     -
     -
     - 72,045
     - 10,474.8
     - `second pass <2026-12-20-second-pass.rst>`_
   * - F2 global route
     - as F2
     - global route and repair
     - +28.3
     - 0
     - -7.2 (SS), -21.9 (FF)
     - 0
     -
     -
     -
     - `second pass <2026-12-20-second-pass.rst>`_
   * - F2 routed
     - as F2
     - detailed route to the end; ECO repair stopped (DRT-1231); GDS; whole sign-off
     - +47.6 (flow's extraction)
     - 0
     - -9.4 (SS), -15.4 (FF)
     - 0
     - 0 router violations
     - 73,445
     - 10,578.1
     - `second pass <2026-12-20-second-pass.rst>`_
   * - F3 placed
     - 6e4f25c, synthesis 30680dc, flow f7e2408
     - detailed placement
     - +77.4
     - 0
     -
     -
     -
     -
     -
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F3 clock tree
     - as F3
     - clock tree and repair
     - +25.4
     - 0
     - -16.8 (SS), -13.8 (FF)
     -
     -
     - 71,809
     - 10,476.3
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F3 global route, first attempt
     - as F3, global route bfd5601
     - three rounds of hold repair and global route; detailed route stopped (DRT-0222)
     - -26.4
     - -78.7
     - -7.7 (SS), -12.8 (FF)
     - 0
     -
     -
     - 10,781.6
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F3 global route
     - as F3, global route 03612eb
     - global route and repair, no hold repair
     - +10.1
     - 0
     - -25.5 (SS), -24.5 (FF)
     - 0
     -
     - 71,846
     - 10,482.7
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F3 routed
     - as F3
     - detailed route to the end
     - +12.4 (flow's extraction)
     - 0
     - -35.0 (SS), -24.9 (FF)
     - 0
     - 0 router violations
     - 71,846
     - 10,482.7
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F3 final
     - as F3, ECO b4297d6
     - ECO repair and reroute; GDS; whole sign-off
     - +30.5 (sign-off)
     - 0
     - +4.8 (SS), -2.6 (FF, 1 endpoint)
     - 0
     - 0 router violations; drc and lvs pass
     - 72,503
     - 10,531.0
     - `third pass <2026-12-21-third-pass.rst>`_
   * - F4 global route
     - 583d86d
     - fresh clone: synthesis to global route and repair
     - -53.6
     - -78.2
     - -49.0 (SS), -40.4 (FF)
     - 0
     -
     - 71,744
     - 10,476.1
     - `fourth pass <2026-12-21-fourth-pass.rst>`_
   * - F4 routed
     - 583d86d
     - detailed route to the end
     - -47.0 (flow's extraction)
     -
     - -50.5 (worst corner)
     - 0
     - 0 router violations
     - 71,744
     - 10,476.1
     - `fourth pass <2026-12-21-fourth-pass.rst>`_
   * - F4 ECO
     - 583d86d
     - first ECO round: repair, then the router stopped twice on DRT-1231; stopped in the third attempt
     -
     -
     -
     -
     -
     -
     -
     - `fourth pass <2026-12-21-fourth-pass.rst>`_
   * - F5 global route
     - 24ce6b9
     - fresh clone: synthesis to global route and repair
     - -90.3
     - -226.1
     - -63.3 (SS), -53.0 (FF)
     - 0
     -
     - 71,744
     - 10,476.1
     - `fifth pass <2026-12-21-fifth-pass.rst>`_
   * - F5 routed
     - 24ce6b9
     - detailed route to the end
     - -78.0 (flow's extraction)
     - -155.3
     - -70.3 (SS), -57.3 (FF)
     - 0
     - 0 router violations
     - 71,744
     - 10,476.1
     - `fifth pass <2026-12-21-fifth-pass.rst>`_
   * - F5 ECO, first round
     - 24ce6b9
     - repair and reroute, no router stop
     - +10.8 (flow's extraction of its route)
     - 0
     - +5.8 (SS), -7.3 (FF)
     - 0
     - 0 router violations
     - 73,086
     - 10,587.3
     - `fifth pass <2026-12-21-fifth-pass.rst>`_
   * - F5 final
     - 24ce6b9; sign-off at 207a3ca
     - second ECO round, GDS, whole sign-off, hand-off views, own checks: SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +10.6 (SS), +1.3 (FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 73,531
     - 10,624.3
     - `fifth pass <2026-12-21-fifth-pass.rst>`_
   * - T1 to T11
     - 24ce6b9 placement; scripts of f46f6b1 and c83be3e
     - tree stage alone, one lever at a time; T8 and T10 on to global route
     - +17.1 to +34.5 (tree); +13.4, +13.6 (global route)
     - 0
     - +3.7 to +5.0 (FF, tree)
     -
     -
     -
     -
     - `clock tree trials <2026-12-21-clock-tree.rst>`_
   * - F6 tree
     - 69a7c41
     - fresh clone: synthesis to the tree and its repair
     - +6.6
     - 0
     - +16.8 (SS), -8.6 (FF)
     -
     -
     - 69,752
     - 10,399.8
     - `sixth pass <2026-12-21-sixth-pass.rst>`_
   * - F6 global route
     - 69a7c41
     - global route and repair, one repeated round of setup repair
     - +6.3
     - 0
     - -39.5 (SS), -37.5 (FF)
     - 0
     -
     - 69,918
     - 10,442.3
     - `sixth pass <2026-12-21-sixth-pass.rst>`_
   * - F6 routed
     - 69a7c41
     - detailed route to the end
     - +1.0 (flow's extraction)
     - 0
     - -32.5 (SS), -42.3 (FF)
     - 0
     - 0 router violations
     - 69,918
     - 10,442.3
     - `sixth pass <2026-12-21-sixth-pass.rst>`_
   * - F6 ECO, first round
     - 69a7c41
     - repair and reroute, no router stop
     - +21.1 (flow's extraction of its route)
     - 0
     - +7.8 (SS), -6.4 (FF)
     - 0
     - 0 router violations
     - 70,583
     - 10,518.6
     - `sixth pass <2026-12-21-sixth-pass.rst>`_
   * - F6 final
     - 69a7c41; pending rows at b07f672
     - second ECO round, GDS, whole sign-off, hand-off views, own checks: SIGNOFF FAIL on clock slew and the power goal
     - +34.8 (sign-off)
     - 0
     - +11.2 (SS), +4.5 (FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 70,829
     - 10,547.4
     - `sixth pass <2026-12-21-sixth-pass.rst>`_
   * - F7 ECO, first round
     - d254634
     - fresh clone to the route, then the first ECO round: stopped on DRT-1231 three times, no sign-off
     - +26.7 (ECO estimate)
     - 0
     - +4.0 (FF, ECO estimate)
     -
     - route 0 router violations; ECO route stopped
     - 70,408 (route)
     - 10,542.5 (route)
     - `seventh pass <2026-12-22-seventh-pass.rst>`_
   * - F8 ECO
     - 30c3752, moved to 3eeb39f during the route stage (ECO script only)
     - fresh clone to the route, equal to F7; first ECO round stopped on DRT-1231 and its same-session reroute ended with 1,681 violations; second round stopped again; stopped by hand, no sign-off; sign-off's power check alone on the first round's database: 57.586 mW
     - +30.4 (second round's repair estimate)
     - 0
     - +6.0 (second round's repair estimate)
     -
     - route 0 router violations; first ECO round 1,681
     - 70,789 (first round)
     - 10,593.7 (first round)
     - `eighth pass <2026-12-22-eighth-pass.rst>`_
   * - E1 ECO, first round
     - F8's databases to the route; ECO at f9f571c
     - first ECO round with every net on an M2-shaped pin stripped: route without a stop; stopped by hand as the second round's route began
     - +24.2 (flow's extraction of its route)
     - 0
     - +6.7 (SS), +2.7 (FF)
     - 0
     - 0 router violations; 72 scan-enable pins over the slew limit
     - 70,789
     - 10,593.7
     - `ECO trials <2026-12-22-eco-trials.rst>`_
   * - E2 ECO, first round
     - F8's databases to the route; ECO at f0cab36
     - first ECO round with the skew trim (71 buffers) and the scan-enable split before slew repair: route without a stop; ``clk`` skew 59.0 ps at SS on its route
     - +23.8 (flow's extraction of its route)
     - 0
     - +12.0 (SS), +2.1 (FF)
     - 0
     - 0 router violations; no pin over the slew limit
     - 71,015
     - 10,601.8
     - `ECO trials <2026-12-22-eco-trials.rst>`_
   * - F10 tree
     - c77a1e5
     - fresh clone with an empty build folder and the locked limits, to the tree
     - +8.7
     - 0
     - +20.0 (SS), +5.7 (FF)
     - n/a
     - n/a
     - 70,279
     - 10,505.5
     - `tenth pass <2026-12-23-tenth-pass.rst>`_
   * - F10 global route
     - c77a1e5
     - global route and its repair
     - +5.5
     - 0
     - +3.4 (SS), -14.6 (FF)
     - 0
     - n/a
     - 70,408
     - 10,542.5
     - `tenth pass <2026-12-23-tenth-pass.rst>`_
   * - F10 ECO, first round
     - c77a1e5
     - skew trim, repair and route, no router stop
     - +23.8 (flow's extraction of its route)
     - 0
     - +12.0 (SS), +2.1 (FF)
     - 0
     - 0 router violations
     - 71,015
     - 10,601.8
     - `tenth pass <2026-12-23-tenth-pass.rst>`_
   * - F10 final
     - c77a1e5
     - second ECO round, GDS, whole sign-off, hand-off views, own checks: SIGNOFF PASS, 28 checks
     - +28.7 (sign-off)
     - 0
     - +12.0 (SS), +2.3 (FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 71,242
     - 10,621.4
     - `tenth pass <2026-12-23-tenth-pass.rst>`_
   * - G2
     - 72c8681
     - spare stage, stitch, tree and global route, 32 um lattice
     - +11.5 (global route)
     - 0
     - -6.6 (SS), -17.1 (FF), before the ECO
     - 0
     - n/a
     - 72,652
     - 10,736.9
     - `spare trials <2026-12-23-spare-trials.rst>`_
   * - G3
     - 2df1e97
     - every stage to the GDS, no sign-off
     - +31.9 (flow's extraction)
     - 0
     - +12.2 (SS), +2.4 (FF)
     - 0
     - 0 router violations
     - 73,719
     - 10,831.3
     - `spare trials <2026-12-23-spare-trials.rst>`_
   * - H1
     - 2655a4c
     - route, stopped in the first ECO round; sign-off's power on the route
     - +15.3 (global route)
     - 0
     - -2.9 (SS), -26.4 (FF), before the ECO
     - 0
     - 0 router violations; 58.046 mW at the route
     - 72,896
     - 10,765.3
     - `trials H1 to H3 <2026-12-24-trials.rst>`_
   * - H2
     - 5e4899f
     - global route; sign-off's structure, equiv, crossings, rtl and gatesim on the placement
     - +12.5 (global route)
     - 0
     - -12.8 (SS), -29.0 (FF), before the ECO
     - 0
     - n/a
     - 73,646
     - 10,829.9
     - `trials H1 to H3 <2026-12-24-trials.rst>`_
   * - H3
     - f122335
     - global route; spare flops behind their group's gate
     - +14.8 (global route)
     - 0
     - -5.7 (SS), -27.4 (FF), before the ECO
     - 0
     - n/a
     - 73,848
     - n/a
     - `trials H1 to H3 <2026-12-24-trials.rst>`_
   * - H4
     - 6151cb4
     - route, stopped in the first ECO round; sign-off's power on the route
     - +12.0 (global route)
     - 0
     - -17.0 (SS), -32.8 (FF), before the ECO
     - 0
     - 0 router violations; 57.826 mW at the route; routed clk skew 96.8 ps at SS
     - 73,518
     - 10,823.7
     - `trials H4 and H5 <2026-12-24-clock-trials.rst>`_
   * - H5
     - 0b0aa1c
     - route on H4's placement; routed clock read before the ECO
     - +12.4 (global route)
     - 0
     - +1.2 (SS), -22.3 (FF), before the ECO
     - 0
     - 0 router violations; routed clk spread 60.6 ps at SS before the trim
     - 73,561
     - 10,830.0
     - `trials H4 and H5 <2026-12-24-clock-trials.rst>`_
   * - F11 tree
     - 9706646
     - fresh clone with an empty build folder and the locked limits, to the tree
     - +6.9
     - 0
     - +14.3 (SS), -0.1 (FF)
     - n/a
     - n/a
     - 73,499
     - 10,815.8
     - `eleventh pass <2026-12-24-eleventh-pass.rst>`_
   * - F11 global route
     - 9706646
     - global route and its repair
     - +12.4
     - 0
     - +1.2 (SS), -22.3 (FF)
     - 0
     - n/a
     - 73,561
     - 10,830.0
     - `eleventh pass <2026-12-24-eleventh-pass.rst>`_
   * - F11 ECO, first round
     - 9706646
     - route, skew trim, repair and route, no router stop; routed clk skew 57.2 ps at SS
     - +23.0 (flow's extraction of its route)
     - 0
     - +10.3 (SS), -5.8 (FF)
     - 0
     - 0 router violations
     - 74,179
     - 10,878.4
     - `eleventh pass <2026-12-24-eleventh-pass.rst>`_
   * - Q1
     - F11's first-round database (9706646), recovery in a session of its own
     - power recovery on the routed first round, cells resized in place, not legalized or routed; sign-off's power check 56.508 mW
     - +13.4 (F11 round's extraction)
     -
     - +10.3 (SS), -2.7 (FF)
     - n/a
     - n/a
     - 74,179
     - n/a
     - `power trials <2026-12-24-power-trials.rst>`_
   * - Q3
     - F11's databases to the route; ECO with the recovery
     - first ECO round's repair step with the power recovery first; not routed
     - +15.0 after the recovery (round's estimate)
     -
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power trials <2026-12-24-power-trials.rst>`_
   * - C1
     - F12's placement; tree stage at e96ab60, alone, 4 threads
     - tree stage as F12 (reproduced to the digit); clk mean 350.8 ps, skew 53.8 ps at SS
     - +7.2
     - 0
     - +16.1 (SS), +2.7 (FF)
     - n/a
     - n/a
     - 73,595
     - 10,795.9
     - `tree trials <2026-12-25-tree-trials.rst>`_
   * - C2
     - F12's placement; trim to the unpadded registers' mean, gates beside their root buffers
     - tree stage; clk mean 324.3 ps, skew 53.7 ps at SS
     - +13.2
     - 0
     - +7.4 (SS), -3.4 (FF)
     - n/a
     - n/a
     - 73,185
     - 10,761.4
     - `tree trials <2026-12-25-tree-trials.rst>`_
   * - C3
     - F12's placement; C2 and branch buffers at their loads (the tree stage of the head)
     - tree stage; clk mean 324.7 ps, skew 48.9 ps at SS (183.7 and 38.0 ps at FF)
     - +13.2
     - 0
     - +8.7 (SS), +3.5 (FF)
     - n/a
     - n/a
     - 73,080
     - 10,753.8
     - `tree trials <2026-12-25-tree-trials.rst>`_
   * - F12 tree
     - 5f5a9d7
     - fresh clone with an empty build folder and the locked limits, to the tree
     - +7.2
     - 0
     - +16.1 (SS), +2.7 (FF)
     - n/a
     - n/a
     - 73,595
     - 10,795.9
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F12 global route
     - 5f5a9d7
     - global route and its repair
     - +10.1
     - 0
     - -39.8 (SS), -51.0 (FF), before the ECO
     - 0
     - n/a
     - 73,650
     - 10,809.2
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F12 route
     - 5f5a9d7
     - detailed route; routed clk 345.7 ps mean and 93.1 ps spread at SS before the ECO
     - +7.1 (flow's extraction)
     - 0
     - -48.7 (SS), -61.3 (FF)
     - 0
     - 0 router violations
     - 73,650
     - 10,809.2
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - Q4
     - F12's route; ECO at 6efe845
     - first ECO round's repair step with the late delay buffer taken out; not routed
     - +20.8 (round's estimate)
     -
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F12 ECO, first round
     - 6efe845 (stages to the route at 5f5a9d7)
     - late delay buffer out, power recovery, skew trim, repair and route, no router stop; routed clk 345.5 ps mean and 68.8 ps spread at SS; stopped by hand at the second round
     - -16.5 (flow's extraction of its route)
     - -16.5
     - -30.7 (SS), -22.6 (FF)
     - 0
     - 0 router violations
     - 74,739
     - 10,890.9
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F12 ECO, second round
     - 6efe845 (stages to the route at 5f5a9d7)
     - two more late delay buffers out, skew trim of 174 leaf nets, slew, setup and hold repair (782 hold buffers), route with 0 violations; routed clk 348.0 ps mean and 58.7 ps spread at SS
     - +25.2 (flow's extraction of its route)
     - 0
     - +7.1 (SS), +0.7 (FF)
     - 0
     - 0 router violations
     - 75,775
     - 10,976.9
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F12 Vt recovery and sign-off
     - e96ab60 (stages to the second round as above)
     - Vt recovery (46,182 cells to RVT), GDS, hand-off views and the whole sign-off run: SIGNOFF FAIL, 23 passed; gatesim, equiv, grid, ir and electrical failed; power 57.784 mW
     - +26.0 (sign-off)
     - 0
     - +4.7 (sign-off)
     - n/a
     - drc, lvs and routing pass
     - 75,775
     - 10,976.9
     - `twelfth pass <2026-12-25-twelfth-pass.rst>`_
   * - F13 tree
     - 9296076 (the stages' inputs equal a09cd77's)
     - fresh clone with an empty build folder and the locked limits, to the tree; clk 324.7 ps mean and 48.9 ps skew at SS on the tree's estimates
     - +13.2
     - 0
     - +8.7 (SS), +3.5 (FF)
     - n/a
     - n/a
     - 73,080
     - 10,753.8
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - F13 global route
     - 9296076 (as above)
     - global route and its repair
     - +8.8
     - 0
     - -2.4 (SS), -13.2 (FF), before the ECO
     - 0
     - n/a
     - 73,161
     - 10,772.1
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - F13 route
     - a09cd77 (as above)
     - detailed route, 76 minutes at 14 threads; routed clk 313.6 ps mean and 48.8 ps spread at SS before the ECO
     - -9.4 (flow's extraction)
     - -16.8
     - -8.5 (SS), -12.6 (FF)
     - 0
     - 0 router violations
     - 73,161
     - 10,772.1
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - F13 ECO, first round
     - a09cd77 (as above)
     - power recovery (798 cells), 2 nets split, repair and route with 30,038 nets rerouted, no router stop; routed clk 322.7 ps mean and 53.9 ps spread at SS
     - +12.5 (flow's extraction of its route)
     - 0
     - +9.3 (SS), -5.9 (FF)
     - 0
     - 0 router violations
     - 73,471
     - 10,793.1
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - F13 ECO, second round
     - a09cd77 (as above)
     - 1 net split, slew, setup and hold repair, route with 27,819 nets rerouted, no router stop; routed clk 322.8 ps mean and 54.8 ps spread at SS
     - +24.4 (flow's extraction of its route)
     - 0
     - +14.9 (SS), +4.1 (FF)
     - 0
     - 0 router violations
     - 73,969
     - 10,845.0
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - F13 slew ECO
     - a09cd77 (as above)
     - one scan-enable net with seven pins at 320.7 to 341.6 ps split with 3 buffers, 25,077 nets stripped; its route was running at the landing, so no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - 73,972
     - n/a
     - `thirteenth pass <2026-12-26-thirteenth-pass.rst>`_
   * - Q5
     - F12's first-round database; Vt recovery stage in a session of its own
     - 46,134 LVT cells to RVT in place, no cell moved; sign-off's power check 58.083 to 57.648 mW
     - -367.8 with every case analysis lifted (-369.0 before)
     -
     - -23.1 (SS), -14.9 (FF), case analysis lifted
     - n/a
     - n/a
     - 74,739
     - 10,890.9
     - `power trials <2026-12-24-power-trials.rst>`_
