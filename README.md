# WAZN-PFE

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
of a client laptop SoC. It holds the tags of a 512 KiB, 16-way cache with
64-byte lines in two set-interleaved banks, trains a row-region prefetcher on
the demand stream, predicts dead blocks from requester ID and line offset,
and issues line reads and write-backs to its LPDDR5X channel. It is one flat
block, level `pfe` with top module `pfe_top`, in ASAP7 at 937.5 MHz, with 14
SRAM macros, full scan, memory BIST over an IEEE 1149.1 TAP and a 288-bit GPU
feedthrough.

![Placed layout, run P5](runs/placed.png)

The block is **not signed off**. The landed flow reaches a placed,
scan-stitched database whose constraints pass sign-off's early checks in all
four modes. The back-end scripts (clock tree, routing, GDS, hand-off views)
have run through the clock tree and global route, but their first detailed
route did not converge (run B7), so there is no routed database, GDS or whole
sign-off run yet. Every open item is listed in `signoff/pending`.

## Targets

Figures name the run and the commit of the RTL and scripts they come from.
Runs are recorded in `runs/runs.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 937.5 MHz (1.0667 ns) | func setup WNS +95.0 ps at SS after placement, ideal clocks | P5, c7e90b1 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | no negative slack | placement only (above); not routed | P5, c7e90b1 |
| hold at SS and FF, 8 ps | no negative slack | -36.3 ps at SS, -25.1 at FF after the trial clock tree, before routing | B6, 71d99d2 |
| modes | func, shift, capture, bist | four SDCs; early checks pass in every mode | CI early run, 7f0e561 |
| port budgets | west 480 ps, east 375, south 535, GPU 585 per side, AHB 1.25 ns, TAP and scan half period | in the SDCs at the mean clock arrival; sdc check passes | CI early run, 7f0e561 |
| outline | rectangle 1.4:1, 53% utilization | 263.5 x 187.1 um core, 0.5297 | P5, c7e90b1 |
| layers | signals M1-M7, power M8-M9 | flow settings and grid; routing not run | P5, c7e90b1 |
| Vt mix | SLVT at most 25% of cells | 0% (LVT only up to placement) | P5, c7e90b1 |
| hold buffers | under 10% of cell area | 3.1% after the trial clock tree (4,601 buffers) | B6, 71d99d2 |
| scan chains | 16, lengths within 2% of the mean | 16 chains of 744 or 745 flops, 1 lockup latch | P5, c7e90b1 |
| static IR drop | at most 3% per rail at 1.25 x full load (2.4% at full load) | not measured | |
| fabric throughput | 1 request per cycle | `accept_per_kcycle` 1000 | bench, c7e90b1 |
| memory issue | one fill per 8 cycles | `fill_per_kcycle` 125 | bench, c7e90b1 |
| lookup latency | at most 6 cycles | `lookup_cycles` 6 | bench, c7e90b1 |
| size | about 49,000 instances (ceiling 98,000) | 64,152 cells synthesized, 63,285 placed | P5, c7e90b1 |
| bench coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | coverage run, 3282ac7 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 16 of 20 | mutants run, 3282ac7 |

The bench figures come from `signoff run signoff/pfe.toml --only lock,design,bench`,
which passes all 12 runs in about 6 s of simulation. Coverage and mutants come
from sign-off's own checks on the same bench. The placement figures are estimates before the
clock tree and extraction, and the SRAM timing rests on the kit's
typical-only macro views.

## Building

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and rumur for the Murphi models. The ASAP7 platform is read where it
is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through global placement and the scan stitch, sign-off's early checks on that database, and the floorplan and scan check |
| `make flow` | synthesis, floorplan, power grid, timing-driven placement, scan stitch, detailed placement, timing report and floorplan check, in `build/pfe/` |
| `make cts`, `make route`, `make final`, `make handoff` | clock tree, routing and fill, GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/pfe/handoff/`; not yet run to the end |
| `make own-checks` | the scan shift simulation, the four-state check and the target metrics on the final netlist |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | both Murphi models (outside CI) |
| `make cases` | the reference model's directed cases in `tests/cases/` |

CI runs `.ci/run`, which calls `make ci`; on a clean clone with an empty HOME
it took 24 minutes on 15 cores (commit 7f0e561).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/fakeram7_64x256.sv` is a simulation model of the sampler macro |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, its case generator, and the Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state check and the target metrics |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records, report excerpts and the layout picture |
