# WAZN-PFE

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
of a client laptop SoC. It holds the tags of a 512 KiB, 16-way cache with
64-byte lines in two set-interleaved banks, trains a row-region prefetcher on
the demand stream, predicts dead blocks from requester ID and line offset,
and issues line reads and write-backs to its LPDDR5X channel. It is one flat
block, level `pfe` with top module `pfe_top`, in ASAP7 at 937.5 MHz, with 14
SRAM macros, full scan, memory BIST over an IEEE 1149.1 TAP and a 288-bit GPU
feedthrough.

<img src="runs/f10_final.png" width="480" alt="Routed layout of run F10"> <img src="runs/f10_clock_tree.png" width="480" alt="Clock tree of run F10">

*Run F10, from commit c77a1e5: the routed layout with the 14 SRAM macros and
the signal routing, supply nets hidden (left), and the ``clk`` tree over the
floorplan, buffers in red with a line from each driver, clock gates in green,
registers as dots (right).*

**Release 1.1 is commit c77a1e5, run F10: `SIGNOFF PASS pfe: 28 passed` in
all four modes at SS, TT and FF, with the locked limits beside it
(`doc/release.rst`).** Run F10 took a fresh clone of c77a1e5 with an empty
`build/` through every stage to the GDS, the hand-off views, the whole
sign-off run and the own checks in one `make signoff` (4 h 43 min at 14
threads, record `runs/2026-12-23-tenth-pass.rst`). Release 1.0 is commit
6a05b0f, run F5.

**The head is not a release, and no layout of its RTL has finished.** The
last finished and signed-off layout is release 1.1 (commit c77a1e5, run
F10), and its RTL has the six reset and issue defects that the head mends
(design review, section Reset and issue defects of release 1.1): a
register transfer whose data phase is open when `hresetn` falls alone is
answered OKAY without its result; a transfer taken while `hresetn` is low,
or up to the second `hclk` edge after its release, ends OKAY without being
performed; with BANK_CAP 0 and prefetch entries waiting, MBIST never leaves
its drain; at ISSUE_INTERVAL 1 or 0 waiting memory requests leave every
second edge; the ready and valid outputs are still 1 at the first clock
edge after their reset falls; and a falling `hresetn` at the edge that
raises a register request can let the clk side perform the previous
transfer. The head also carries the rest of the work toward release 1.2,
an ECO-ready base: spare cells for a metal-only fix, the scan stitch
capping scan-enable fanout, the MBIST fail path under test and tests for
the two mutants that survived F10's draw.

Run F13 is the pass of the head's RTL with the tree stage that meets the
`clk` target (fresh clone with an empty `build/`, stages at a09cd77's
inputs). Its tree read 324.7 ps mean and 48.9 ps skew at SS on the tree
stage's estimates, and after its second ECO round the routed `clk` read
322.8 ps mean and 54.8 ps spread at SS on the route's extraction, with
setup +24.4 ps at SS and hold +4.1 ps at FF on the flow's extraction and
4,165 hold buffers. Its slew ECO split one scan-enable net with seven pins
at 320.7 to 341.6 ps, and its route was still running at the landing, which
stops every run: the Vt recovery, GDS, hand-off views, sign-off run and own
checks have not run on F13, so it has no verdict (record
`runs/2026-12-26-thirteenth-pass.rst`). Run F12, the pass before it, got
through both ECO rounds and a first sign-off run that failed five checks,
all mended at the head, and was stopped in its slew ECO (record
`runs/2026-12-25-twelfth-pass.rst`; the trial records are listed in
`runs/runs.rst`).
Every figure in the table below is still release 1.1's.

## Targets

The measured column is run F10's, at commit c77a1e5. Timing is sign-off's,
with its own extraction; the `clk` insertion and skew figures are the flow's
own clock reports, on the tree's estimates and on the extraction of the last
route. Runs are recorded in `runs/runs.rst`, figures in `runs/signoff.csv`.
Release 1.0's figures are in `doc/release.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 937.5 MHz (1.0667 ns) | func setup WNS +28.7 ps at SS | F10, c77a1e5 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | at least +20 ps in every mode (release 1.1) | met in all four modes: +28.7 ps in func, capture and bist, +862.7 ps in shift | F10, c77a1e5 |
| hold at SS, TT and FF, 8 ps | no negative slack | met in every mode: +12.0 ps at SS, +7.2 ps at TT, +2.3 ps at FF | F10, c77a1e5 |
| power at TT, workload window | at most 58.0 mW (release 1.1) | 57.677 mW (62.99 in release 1.0); goals check passes | F10, c77a1e5 |
| `clk` insertion and skew at SS | mean at most 350 ps, skew at most 60 ps, on the tree and on the routed clock | tree: mean 326.8 ps, skew 46.1 ps (FF 186.1 and 36.8 ps); routed: mean 323.6 ps, skew 58.5 ps (FF 185.7 and 35.7 ps); SRAM groups apart, 32.3 to 60.8 ps ahead of the flops at FF | F10, c77a1e5 |
| hold buffers | fewer than release 1.0's 7,032; under 10% of cell area | 4,067 buffers, 2.79% of the cell area | F10, c77a1e5 |
| modes | func, shift, capture, bist | whole sign-off run in all four, SS, TT and FF | F10, c77a1e5 |
| port budgets | west 480 ps, east 375, south 535, GPU 585 per side, AHB 1.25 ns, TAP and scan half period | in the SDCs at the mean clock arrival, sdc check passes; every one of 1,078 port registers within 18.2 ps of the mean clk arrival (limit 53.3 ps) | F10, c77a1e5 |
| clock slew | 60 ps at TT | 55.5 ps at the worst of 12,269 clock pins | F10, c77a1e5 |
| outline | rectangle 1.4:1, 53% utilization | die 275.422 x 196.730 um (1.400:1, 54,184 um2, goal 53,600 to 54,800), core 270.216 x 193.050 um; 52.7% of the core as the plan defines it (cells and taps without fill, with the macros) | F10, c77a1e5 |
| layers | signals M1-M7, power M8-M9 | routed on M2-M7, grid on M1, M2, M5-M9; routing and grid checks pass | F10, c77a1e5 |
| routing, DRC, LVS | no violation; no class of error beyond a stock block's | router 0 violations after the route and after each ECO round; sign-off's routing, drc and lvs pass | F10, c77a1e5 |
| slew and capacitance | Liberty's and the SDC's limits | no data pin over: worst slew 266.3 ps at SS and 248.1 ps at FF against 320 ps; capacitance passes; electrical check passes | F10, c77a1e5 |
| Vt mix | SLVT at most 25% of cells | 1,885 of 71,242 cells (2.65%), the clock tree and setup repair | F10, c77a1e5 |
| scan chains | 16, lengths within 2% of the mean | 16 chains of 757 or 758 flops (0.12%), 4 lockup latches; shift simulation loads and unloads every chain | F10, c77a1e5 |
| static IR drop | at most 3% per rail at 1.25 x full load (2.4% at full load) | VDD 2.07% (14.5 mV) and VSS 2.27% (15.9 mV) at 57.68 mW, 12 bumps a rail | F10, c77a1e5 |
| fabric throughput | 1 request per cycle | `accept_per_kcycle` 1000 | F10, c77a1e5 |
| memory issue | one fill per 8 cycles | `fill_per_kcycle` 125 | F10, c77a1e5 |
| lookup latency | at most 6 cycles | `lookup_cycles` 6 | F10, c77a1e5 |
| size | about 49,000 instances (ceiling 98,000) | 65,605 cells synthesized, 71,242 in the final layout | F10, c77a1e5 |
| MBIST | every macro, result over the TAP | all 14 macros pass on the final netlist, status read over the TAP (own check); sign-off's gatesim passes on both netlists | F10, c77a1e5 |
| bench coverage | 90% of lines and branches | coverage check passes; 98.4% of lines, 95.5% of branches | F10, c77a1e5 |
| mutants | 26 of 30, 14 of 20 in control logic | mutants check passes; 29 of 30, 19 of 20 in control logic; survivors in the design review | F10, c77a1e5 |

The testbench was locked for release 1.1 and grows in 1.2: it gains 17
MBIST fault runs as an extra bench and a check of retired one-line regions
in `test=prediction`, and nothing that passed before was weakened. Its
twelve main runs and the power window are those of release 1.0, so every
power figure is on the same activity. Every timing and power figure rests on the kit's typical-only
SRAM views and is an estimate where it touches a macro. The drop assumes a
bump grid centred on the die, which integration must keep (specification,
section Power grid, and integration notes, section Supply).

## Closed and open

Closed on the F10 layout, by sign-off's own checks: all 28 that apply, among
them the lock check against the locked limits and testbench, the function
checks (design, bench, mutants, coverage), equivalence of the routed netlist
to the RTL, setup and hold in all four modes, port-register skew, clock
slew, slew and capacitance, routing, DRC, LVS, parasitics, the drop on both
rails, power, the gate-level simulations and the goals (power and die
area). The own checks pass on the same layout: scan shift, MBIST over the
TAP and four-state simulations of the hand-off netlist, utilization, SLVT
share, hold buffers, chain balance, macro power and the floorplan check.
`signoff/pending` does not exist: no check is waived or listed as missed.

Open, written down in `doc/design_review.rst` (rows K9, K16 and K17 and the
release 1.1 outcome) and the F10 record:

- the routed `clk` skew at SS meets 60 ps with 1.5 ps to spare (58.5 ps) on
  the flow's extraction, after a skew trim of 80 delay buffers in the ECO;
  the tree alone leaves 67.7 ps once routed, and the trim works from the
  early end only (the register moves and late-subtree upsizing of plan P9
  were not built)
- hold at FF is met with +2.3 ps, which leaves little room for any
  difference between timing the block alone and timing it flat in the SoC
- the enables of the clock gates are among the worst setup paths, since a
  gate is clocked ahead of its registers (K17)
- two mutants survive in F10's draw (one in each draw: a BIST check enable
  inverted in a dead-block counter table, and the training write-back
  condition in `train_table`); both need tests that the locked bench does
  not have
- the scan stitch builds scan-enable nets of 60 to 90 loads, which the ECO
  splits rather than the stitch capping them (K9)
- the global route of run F4 differed from F5's, and the cause was not
  found before F4's databases were lost with the machine
- what sign-off's own notes leave out: paths and power through the macros
  are estimates on typical-only views, the drc deck sampled 112 of 560
  windows, LVS extracted no device, and the rtl check rests 17 of 12,573
  registers' next states on random simulation rather than a proof

Open at the head, beside the release's list:

- no layout of the head's RTL has finished or been signed off (run F13
  above); the slew ECO now strips the nets on pins with M2 shapes as the
  ECO rounds do, and no route of it has finished yet
- the second ECO round's slew repair leaves a scan-enable net of 31 group
  buffers over the slew limit on the extraction of its route (F12 and F13),
  which the slew ECO then splits at the cost of a route as long as a
  round's
- the rule that takes out late delay buffers is written in the tree stage
  and again in the ECO, the slew ECO's extract and route steps and its
  strip of the nets on pins with M2 shapes repeat the ECO's, and its
  opening lines (database, constraints and parasitics) are those of the
  route and global-route stages; the duplicate check lists them, and the
  ECO and tree stages stay as they are so that F13's stamps hold
- the Vt recovery leaves hold in shift mode, where clk and hclk cross
  without the func constraints' false paths, and hold at TT to sign-off
- `flow/metal_eco.tcl`, `flow/metal_eco.mk` and `signoff/pfe_metal_eco.toml`,
  the draft metal-only stage for the release after 1.2, are outside `make
  signoff` and CI; they run at the head (last changed at e96ab60), and
  their draft of bf0e928 ran only as trials M1 and M2 on copies of F10's
  final database (design review, section Metal-only changes on the routed
  block)

## Building

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and rumur for the Murphi models. The clock-tree picture of the
layout stage needs a Python with KLayout's module, named by `PYTHON_EXE`. The ASAP7 platform is read where it
is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement, the spare cells and the scan stitch, sign-off's early checks on that database, the floorplan and scan check, and the tests of the power breakdown and the spare-cell check on bad inputs |
| `make flow` | synthesis, floorplan, power grid, timing-driven placement, spare cells, scan stitch, detailed placement, timing report, floorplan check and spare-cell reach, in `build/pfe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make slew`, `make vt`, `make final` | clock tree, global route, fill and detailed route, timing ECO in two rounds, slew ECO (nets near the slew limit split on the route's extraction), Vt recovery (LVT cells with setup slack to RVT, in place, and the spare cells' supply pins), GDS |
| `make handoff` | the hand-off views in `build/pfe/handoff/`: GDS, abstract LEF with the supply straps, Liberty per corner (one session each), netlist with and without physical cells, SPEF, SDC per mode (each read back into a fresh OpenSTA), pin order, traced scan chains and the spare-cell list |
| `make signoff` | everything from a clean checkout to the GDS, then the whole sign-off run beside the hand-off views and the own simulations, and last the metrics, which read sign-off's power report |
| `make own-checks` | the scan shift simulation, MBIST through the TAP with its fail path and the four-state check on the hand-off netlist (`make own-sims`), and the target metrics, the floorplan check, the spare-cell reach and the power breakdown on the final layout (`make own-metrics`) |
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
| `scripts/` | the floorplan and scan check, the bump feed points for the drop analysis, the scan shift and MBIST simulations, the four-state check, the target metrics and the spare-cell check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs, their records, report excerpts and the layout picture |
