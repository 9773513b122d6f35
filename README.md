# WAZN-PFE

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
of a client laptop SoC. It holds the tags of a 512 KiB, 16-way cache with
64-byte lines in two set-interleaved banks, trains a row-region prefetcher on
the demand stream, predicts dead blocks from requester ID and line offset,
and issues line reads and write-backs to its LPDDR5X channel. It is one flat
block, level `pfe` with top module `pfe_top`, in ASAP7 at 937.5 MHz, with 14
SRAM macros, full scan, memory BIST over an IEEE 1149.1 TAP and a 288-bit GPU
feedthrough.

<img src="runs/f6_final.png" width="480" alt="Routed layout of run F6"> <img src="runs/f6_clock_tree.png" width="480" alt="Clock tree of run F6">

*Run F6, from commit 69a7c41: the routed layout with the 14 SRAM macros and
the signal routing, supply nets hidden (left), and the ``clk`` tree over the
floorplan, buffers in red with a line from each driver, clock gates in green,
registers as dots (right).*

**Release 1.0 (commit 6a05b0f, run F5) is the signed-off release:
`SIGNOFF PASS pfe` in all four modes at SS, TT and FF
(`doc/release.rst`). The head of main, the release 1.1 candidate, is not
signed off.** Its run F6 took a fresh clone with an empty `build/` and the
locked limits beside it through every stage to the GDS, the hand-off views
and the own checks in one `make signoff` (3 h 7 min, record
`runs/2026-12-21-sixth-pass.rst`). Sign-off passes 26 checks and fails two,
both listed in `signoff/pending`: the clock slew limit on 69 pins of nine
leaf nets in tag pipeline 0, and the power goal of 58.0 mW (60.00 mW, from
62.99 mW in release 1.0).

## Targets

The head of main is newer than F6: 67 more clock gates in the RTL (a76778f), leaf buffers placed at their registers and pads on registers left on trunk nets (74d6b2a, d254634), an ECO whose detailed route runs in sessions of its own (7aa5c52), and in that ECO every net on a pin with an M2 shape losing its wires before the route (f9f571c), a skew trim on the routed clock (feb8e2e) and the scan-enable split ahead of the slew repair (f0cab36). Runs F7 and F8 reached a tree skew of 46.1 ps and a routed skew of 67.7 ps at SS, then stopped in the ECO on DRT-1231 and ran no sign-off (runs/2026-12-22-seventh-pass.rst, runs/2026-12-22-eighth-pass.rst); the cause of those stops is in design review K13. Trials E1 and E2 ran the new ECO on F8's databases up to the route: both routed their first round with 0 violations and no stop, and E2's first round, on the flow's extraction of its route, had setup +23.8 ps at SS, hold +2.1 ps at FF and a `clk` skew of 59.0 ps at SS (runs/2026-12-22-eco-trials.rst); E2's sign-off did not finish, since the machine was shut down during it. Sign-off's power check, run alone on F8's first ECO round database, gave 57.586 mW against the goal of 58.0 mW; that layout still had router violations, so this is no sign-off. The head has no signed-off layout, there is no `signoff/pending` ahead of its next pass (its rows come back for whatever that pass fails), and the table below stays F6's.

The measured column is run F6's: its layout was built from commit 69a7c41,
and the sign-off that lists its two misses as pending ran at commit
b07f672, which changes only the pending list and the recorded figures.
Timing is sign-off's, with its own extraction. Runs are recorded in
`runs/runs.rst`, figures in `runs/signoff.csv`. Release 1.0's figures are in
`doc/release.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 937.5 MHz (1.0667 ns) | func setup WNS +34.8 ps at SS | F6, 69a7c41 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | at least +20 ps in every mode (release 1.1) | met in all four modes: +34.8 ps in func, capture and bist, +823.4 ps in shift | F6, 69a7c41 |
| hold at SS, TT and FF, 8 ps | no negative slack | met in every mode: +11.2 ps at SS, +10.3 ps at TT, +4.5 ps at FF | F6, 69a7c41 |
| power at TT, workload window | at most 58.0 mW (release 1.1) | **missed**: 60.00 mW (62.99 in release 1.0); pending | F6, 69a7c41 |
| `clk` insertion and skew at SS | mean at most 350 ps, skew at most 60 ps, on the tree and on the routed clock | tree: mean 324.8 ps, skew 55.2 ps (FF 186.6 and 37.1 ps); routed: mean 313.3 ps, **skew 111.7 ps missed** (FF 180.2 and 63.7 ps) | F6, 69a7c41 |
| hold buffers | fewer than release 1.0's 7,032; under 10% of cell area | 3,949 buffers, 2.73% of the cell area | F6, 69a7c41 |
| modes | func, shift, capture, bist | whole sign-off run in all four, SS, TT and FF | F6, 69a7c41 |
| port budgets | west 480 ps, east 375, south 535, GPU 585 per side, AHB 1.25 ns, TAP and scan half period | in the SDCs at the mean clock arrival, sdc check passes; every one of 1,073 port registers within 27.9 ps of the mean clk arrival at SS (limit 53.3 ps) | F6, 69a7c41 |
| clock slew | 60 ps at TT | **missed**: 175.7 ps, 69 of 12,271 clock pins over, on nine leaf nets of tag pipeline 0; pending | F6, 69a7c41 |
| outline | rectangle 1.4:1, 53% utilization | die 275.422 x 196.730 um (1.400:1, 54,184 um2, goal 53,600 to 54,800), core 270.216 x 193.050 um; 52.6% of the core as the plan defines it (cells and taps without fill, with the macros) | F6, 69a7c41 |
| layers | signals M1-M7, power M8-M9 | routed on M2-M7, grid on M1, M2, M5-M9; routing and grid checks pass | F6, 69a7c41 |
| routing, DRC, LVS | no violation; no class of error beyond a stock block's | router 0 violations after the route and after each ECO round; sign-off's routing, drc and lvs pass | F6, 69a7c41 |
| slew and capacitance | Liberty's and the SDC's limits | no data pin over: worst slew 308.9 ps at SS and 292.0 ps at FF against 320 ps; capacitance passes; electrical check passes | F6, 69a7c41 |
| Vt mix | SLVT at most 25% of cells | 1,696 of 70,829 cells (2.39%), the clock tree and setup repair | F6, 69a7c41 |
| scan chains | 16, lengths within 2% of the mean | 16 chains of 757 or 758 flops (0.12%), 4 lockup latches; shift simulation loads and unloads every chain | F6, 69a7c41 |
| static IR drop | at most 3% per rail at 1.25 x full load (2.4% at full load) | VDD 2.14% (15.0 mV) and VSS 2.20% (15.4 mV) at 60.00 mW, 12 bumps a rail | F6, 69a7c41 |
| fabric throughput | 1 request per cycle | `accept_per_kcycle` 1000 | F6, 69a7c41 |
| memory issue | one fill per 8 cycles | `fill_per_kcycle` 125 | F6, 69a7c41 |
| lookup latency | at most 6 cycles | `lookup_cycles` 6 | F6, 69a7c41 |
| size | about 49,000 instances (ceiling 98,000) | 65,493 cells synthesized, 70,829 in the final layout | F6, 69a7c41 |
| MBIST | every macro, result over the TAP | all 14 macros pass on the final netlist, status read over the TAP (own check); sign-off's gatesim passes on both netlists | F6, 69a7c41 |
| bench coverage | 90% of lines and branches | coverage check passes; 98.4% of lines, 96.4% of branches | F6, 69a7c41 |
| mutants | 26 of 30, 14 of 20 in control logic | mutants check passes; 28 of 30, 19 of 20 in control logic; survivors in the design review | F6, 69a7c41 |

The testbench is locked from release 1.1 on, and its twelve runs and the
power window are those of release 1.0, so every power figure is on the same
activity. Every timing and power figure rests on the kit's typical-only
SRAM views and is an estimate where it touches a macro. The drop assumes a
bump grid centred on the die, which integration must keep (specification,
section Power grid, and integration notes, section Supply).

## Closed and open

Closed on the F6 layout, by sign-off's own checks: 26 checks, among them the
lock check with the locked testbench, the function checks (design, bench,
mutants, coverage), equivalence of the routed netlist to the RTL, setup and
hold in all four modes, port-register skew, slew and capacitance, routing,
DRC, LVS, parasitics, the drop on both rails, power, the gate-level
simulations and the die-area goal. The own checks pass on the same layout:
scan shift, MBIST over the TAP and four-state simulations of the hand-off
netlist, utilization, SLVT share, hold buffers, chain balance, macro power
and the floorplan check.

Open, written down in `doc/design_review.rst` (rows K9, K13, K16 and K17
and the release 1.1 outcome) and the F6 record:

- clock slew at TT breaks the 60 ps limit on 69 pins of nine leaf nets in
  tag pipeline 0, whose leaf buffers the legalization left 23 to 33 um from
  their registers; the same nets make the routed clock's skew 111.7 ps at
  SS. The fix is a leaf buffer placed at its registers' centre before the
  legalization
- power is 60.00 mW at TT against 58.0 mW; the flops and clock buffers gave
  3.2 mW, and the ungated registers left are mostly counters and state with
  a synchronous reset
- the enables of the new clock gates are now among the worst setup paths,
  since a gate is clocked ahead of its registers
- two new mutant survivors (in `train_table` and in the tag arbiter's
  retry-slot gate) need tests that the locked bench does not have
- the ECO's detailed route stops on pins without access point (DRT-1231)
  in runs F7 and F8, cause unknown; since 7aa5c52 a stop sends the round to
  a full reroute in a fresh session, which no whole pass has run yet
- the routed clock's skew at SS (67.7 ps in F7 and F8, 75.2 ps after F8's
  full reroute) misses the 60 ps target; the design review has the
  per-leaf analysis and the next attempt
- the scan stitch builds scan-enable nets of 60 to 90 loads, which the ECO
  splits rather than the stitch capping them
- the global route of run F4 differed from F5's, and the cause was not
  found before F4's databases were lost with the machine
- what sign-off's own notes leave out: paths and power through the macros
  are estimates on typical-only views, the drc deck sampled 112 of 560
  windows, LVS extracted no device, and the rtl check rests 17 of 39,752
  compare points on random simulation rather than a proof

## Building

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and rumur for the Murphi models. The clock-tree picture of the
layout stage needs a Python with KLayout's module, named by `PYTHON_EXE`. The ASAP7 platform is read where it
is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement and the scan stitch, sign-off's early checks on that database, the floorplan and scan check, and the power breakdown's test on bad inputs |
| `make flow` | synthesis, floorplan, power grid, timing-driven placement, scan stitch, detailed placement, timing report and floorplan check, in `build/pfe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, fill and detailed route, timing ECO in two rounds, GDS |
| `make handoff` | the hand-off views in `build/pfe/handoff/`: GDS, abstract LEF with the supply straps, Liberty per corner (one session each), netlist with and without physical cells, SPEF, SDC per mode (each read back into a fresh OpenSTA), pin order and traced scan chains |
| `make signoff` | everything from a clean checkout to the GDS, then the whole sign-off run beside the hand-off views and the own simulations, and last the metrics, which read sign-off's power report |
| `make own-checks` | the scan shift simulation, MBIST through the TAP and the four-state check on the hand-off netlist (`make own-sims`), and the target metrics, the floorplan check and the power breakdown on the final layout (`make own-metrics`) |
| `make power-breakdown` | sign-off's power report of the final layout by group, clock gate and ungated module, in `build/pfe/reports/power_breakdown.txt` |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | both Murphi models (outside CI) |
| `make cases` | the reference model's directed cases in `tests/cases/` |

CI runs `.ci/run`, which calls `make ci`; on a clean clone with an empty HOME
it took 14 minutes on 15 cores (commit 9740b61). CI places without the
timing-driven mode, so its stitch differs from a full pass's (2 lockup
latches where run F5 has 4).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/fakeram7_64x256.sv` is a simulation model of the sampler macro |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, its case generator, and the Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan and scan check, the bump feed points for the drop analysis, the scan shift and MBIST simulations, the four-state check and the target metrics |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs, their records, report excerpts and the layout picture |
