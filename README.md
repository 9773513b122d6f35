# WAZN-PFE

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
of a client laptop SoC. It holds the tags of a 512 KiB, 16-way cache with
64-byte lines in two set-interleaved banks, trains a row-region prefetcher on
the demand stream, predicts dead blocks from requester ID and line offset,
and issues line reads and write-backs to its LPDDR5X channel. It is one flat
block, level `pfe` with top module `pfe_top`, in ASAP7 at 937.5 MHz, with 14
SRAM macros, full scan, memory BIST over an IEEE 1149.1 TAP and a 288-bit GPU
feedthrough.

<img src="runs/final.png" width="480" alt="Routed layout of run F5">

*Routed layout of run F5, the release run: the 14 SRAM macros, standard
cells and signal routing, supply nets hidden.*

**The block is signed off: `SIGNOFF PASS pfe` in all four modes at SS, TT and
FF, on run F5, and `signoff/pending` is empty.** Run F5 took a fresh clone
with an empty `build/` through every stage to the GDS, the hand-off views and
the own checks in one `make signoff` (3 h 4 min). Its sign-off then failed
only on the three pending rows that its layout had made stale; with them
removed (commit 207a3ca), the same target ran again on the same layout, every
stage up to date, and gave SIGNOFF PASS (record
`runs/2026-12-21-fifth-pass.rst`). Release 1.0 is described in
`doc/release.rst` and tagged `v1.0`.

## Targets

Every figure is run F5's: its layout was built from commit 24ce6b9, and the
passing sign-off ran at commit 207a3ca, which changes only the pending list
and the recorded figures. Timing is sign-off's, with its own extraction.
Runs are recorded in `runs/runs.rst`, figures in `runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 937.5 MHz (1.0667 ns) | func setup WNS +13.8 ps at SS | F5, 207a3ca |
| setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | no negative slack | met in all four modes: +13.8 ps in func, capture and bist, +860.6 ps in shift | F5, 207a3ca |
| hold at SS and FF, 8 ps | no negative slack | met in every mode: +10.6 ps at SS, +8.3 ps at TT, +1.3 ps at FF | F5, 207a3ca |
| modes | func, shift, capture, bist | whole sign-off run in all four, SS, TT and FF | F5, 207a3ca |
| port budgets | west 480 ps, east 375, south 535, GPU 585 per side, AHB 1.25 ns, TAP and scan half period | in the SDCs at the mean clock arrival, sdc check passes; every one of 1,078 port registers within 46.2 ps of the mean clk arrival at SS (limit 53.3 ps) | F5, 207a3ca |
| clock slew | 60 ps at TT | 55.0 ps on the worst of 12,271 clock pins; clocks check passes | F5, 207a3ca |
| outline | rectangle 1.4:1, 53% utilization | die 275.422 x 196.730 um (1.400:1, 54,184 um2, goal 53,600 to 54,800), core 270.216 x 193.050 um; 52.7% of the core as the plan defines it (cells and taps without fill, with the macros) | F5, 24ce6b9 |
| layers | signals M1-M7, power M8-M9 | routed on M2-M7, grid on M1, M2, M5-M9; routing and grid checks pass | F5, 207a3ca |
| routing, DRC, LVS | no violation; no class of error beyond a stock block's | router 0 violations after the route and after each ECO round; sign-off's routing, drc and lvs pass | F5, 207a3ca |
| slew and capacitance | Liberty's and the SDC's limits | no pin over: worst slew 287.5 ps at SS and 255.9 ps at FF against 320 ps; capacitance passes | F5, 207a3ca |
| Vt mix | SLVT at most 25% of cells | 24 of 73,531 cells (0.03%) | F5, 24ce6b9 |
| hold buffers | under 10% of cell area | 7,032 buffers, 4.83% of the cell area | F5, 24ce6b9 |
| scan chains | 16, lengths within 2% of the mean | 16 chains of 757 or 758 flops (0.12%), 4 lockup latches; shift simulation loads and unloads every chain | F5, 24ce6b9 |
| static IR drop | at most 3% per rail at 1.25 x full load (2.4% at full load) | VDD 2.28% (16.0 mV) and VSS 2.27% (15.9 mV) at 62.99 mW, 12 bumps a rail | F5, 207a3ca |
| fabric throughput | 1 request per cycle | `accept_per_kcycle` 1000 | F5, 207a3ca |
| memory issue | one fill per 8 cycles | `fill_per_kcycle` 125 | F5, 207a3ca |
| lookup latency | at most 6 cycles | `lookup_cycles` 6 | F5, 207a3ca |
| size | about 49,000 instances (ceiling 98,000) | 65,411 cells synthesized, 73,531 in the final layout | F5, 24ce6b9 |
| MBIST | every macro, result over the TAP | all 14 macros pass on the final netlist, status read over the TAP (own check); sign-off's gatesim passes on both netlists | F5, 207a3ca |
| bench coverage | 90% of lines and branches | coverage check passes; 98.4% of lines, 97.3% of branches on the same bench at commit 049ea3d | F5, 207a3ca |
| mutants | 26 of 30, 14 of 20 in control logic | mutants check passes; 29 of 30, 20 of 20 in control logic, the survivor argued in the specification | F5, 207a3ca |

The bench figures come from sign-off's bench check, which passes all 12
runs. Every timing and power figure rests on the kit's typical-only SRAM
views and is an estimate where it touches a macro. The drop assumes a bump
grid centred on the die, which integration must keep (specification,
section Power grid, and integration notes, section Supply).

## Closed and open

Closed on the F5 layout, by sign-off's own checks: every check that applies,
27 of them, among them the function checks (design, bench, mutants,
coverage), equivalence of the routed netlist to the RTL, setup and hold in
all four modes, port-register skew and clock slew, slew and capacitance,
routing, DRC, LVS, parasitics, the drop on both rails, power, the gate-level
simulations and the die-area goal. The lock check compared nothing in the
release clone, which had no locked limits beside it; `signoff lock` in the
working checkout passes. The own checks pass on the same layout: scan
shift, MBIST over the TAP and four-state simulations of the hand-off
netlist, utilization, SLVT share, hold buffers, chain balance, macro power
and the floorplan check.

Open, and written down in `doc/design_review.rst` (rows K9 and K13 to K15)
and the F5 record:

- setup at SS is +13.8 ps at sign-off, less than the +20 ps that the ECO
  keeps on its own extraction. The worst path is the tag compare of tag
  pipeline 0, launched from its gated read-clock subtree, which arrives
  111 ps after the capture clock at SS on global-route estimates; balancing
  gated subtrees at the tree stage is the next step
- setup repair at global route worked on optimistic parasitics for the nets
  that slew repair had just changed, and left F5's stage at -90.3 ps on its
  own estimates; the ECO closed it after routing. Since commit 9213667, after
  the release, the stage repeats setup repair on fresh estimates, which on
  F5's tree database ended at +8.3 ps; no whole pass has run with it yet, so
  the flow at the head of main differs from release 1.0 in this stage
- the ECO's retry on a router stop (DRT-1231) has not run on a real stop,
  since neither F5 round stopped
- the scan stitch builds scan-enable nets of 60 to 90 loads, which the ECO
  splits rather than the stitch capping them
- the global route of F5 differs from run F4's on the same inputs, which was
  not looked into
- what sign-off's own notes leave out: paths and power through the macros
  are estimates on typical-only views, the drc deck sampled 112 of 560
  windows, LVS extracted no device, and the rtl check rests 16 of 39,750
  compare points on random simulation rather than a proof

## Building

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and rumur for the Murphi models. The ASAP7 platform is read where it
is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement and the scan stitch, sign-off's early checks on that database, and the floorplan and scan check |
| `make flow` | synthesis, floorplan, power grid, timing-driven placement, scan stitch, detailed placement, timing report and floorplan check, in `build/pfe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, fill and detailed route, timing ECO in two rounds, GDS |
| `make handoff` | the hand-off views in `build/pfe/handoff/`: GDS, abstract LEF with the supply straps, Liberty per corner (one session each), netlist with and without physical cells, SPEF, SDC per mode (each read back into a fresh OpenSTA), pin order and traced scan chains |
| `make signoff` | everything from a clean checkout to the GDS, then the whole sign-off run beside the hand-off views and the own simulations, and last the metrics, which read sign-off's power report |
| `make own-checks` | the scan shift simulation, MBIST through the TAP and the four-state check on the hand-off netlist (`make own-sims`), and the target metrics and the floorplan check on the final layout (`make own-metrics`) |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | both Murphi models (outside CI) |
| `make cases` | the reference model's directed cases in `tests/cases/` |

CI runs `.ci/run`, which calls `make ci`; on a clean clone with an empty HOME
it took 15 minutes on 15 cores (commit e78be3d). CI places without the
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
