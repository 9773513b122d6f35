# WAZN-PFE

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
of a client laptop SoC. It holds the tags of a 512 KiB, 16-way cache with
64-byte lines in two set-interleaved banks, trains a row-region prefetcher on
the demand stream, predicts dead blocks from requester ID and line offset,
and issues line reads and write-backs to its LPDDR5X channel. It is one flat
block, level `pfe` with top module `pfe_top`, in ASAP7 at 937.5 MHz, with 14
SRAM macros, full scan, memory BIST over an IEEE 1149.1 TAP and a 288-bit GPU
feedthrough.

<img src="runs/final.png" width="480" alt="Routed layout of run F3">

*Routed layout of run F3 (the latest whole sign-off): the 14 SRAM macros,
standard cells and signal routing, supply nets hidden.*

**The block is not signed off, and release 1.0 is not made.** The latest
whole sign-off, run F3 (RTL 6e4f25c, scripts b4297d6), gave SIGNOFF FAIL
with 24 checks passed and three open: one hold endpoint 2.6 ps short at FF,
one clock pin at 66.6 ps of slew against 60 ps, and scan-enable pins over the
slew limit (6 at SS, 70 at FF). The fixes made since for each of them have
not yet been through a whole sign-off: run F4 stopped in the ECO's reroute
(section Closed and open below).

## Targets

Figures name the run and the commit of the RTL and scripts they come from.
Runs are recorded in `runs/runs.rst`. Timing is sign-off's, with its own
extraction, on the F3 layout (RTL 6e4f25c, scripts b4297d6).

| target | specification | measured | run |
|---|---|---|---|
| main clock | 937.5 MHz (1.0667 ns) | func setup WNS +30.5 ps at SS | F3 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | no negative slack | met in all four modes: +30.5 ps in func, capture and bist, +860.1 ps in shift | F3 |
| hold at SS and FF, 8 ps | no negative slack | +4.8 ps at SS, +4.8 ps at TT; at FF 1 of 26,160 endpoints misses by 2.6 ps (a scan link in tag pipeline 0), in every mode | F3 |
| modes | func, shift, capture, bist | whole sign-off run in all four, SS, TT and FF | F3 |
| port budgets | west 480 ps, east 375, south 535, GPU 585 per side, AHB 1.25 ns, TAP and scan half period | in the SDCs at the mean clock arrival, sdc check passes; every one of 1,078 port registers within 46.6 ps of the mean clk arrival at SS (limit 53.3 ps) | F3 |
| clock slew | 60 ps at TT | 66.6 ps on 1 of 12,271 clock pins, the rest within the limit | F3 |
| outline | rectangle 1.4:1, 53% utilization | die 275.422 x 196.730 um (1.400:1, 54,184 um2, goal 53,600 to 54,800), core 270.216 x 193.050 um; 52.6% of the core as the plan defines it (cells and taps without fill, with the macros) | F3 |
| layers | signals M1-M7, power M8-M9 | routed on M2-M7, grid on M1, M2, M5-M9; routing and grid checks pass | F3 |
| routing, DRC, LVS | no violation; no class of error beyond a stock block's | router 0 violations after the route and after the ECO; sign-off's routing, drc and lvs pass | F3 |
| slew and capacitance | Liberty's and the SDC's limits | capacitance passes; 6 pins over 320 ps at SS (337.3 ps worst), 70 at FF, all scan-enable pins | F3 |
| Vt mix | SLVT at most 25% of cells | 14 of 72,503 cells (0.02%) | F3 |
| hold buffers | under 10% of cell area | 6,304 buffers, 4.36% of the cell area | F3 |
| scan chains | 16, lengths within 2% of the mean | 16 chains of 757 or 758 flops (0.12%), 4 lockup latches; shift simulation loads and unloads every chain | F3 |
| static IR drop | at most 3% per rail at 1.25 x full load (2.4% at full load) | VDD 2.27%, VSS 2.36% at 62.9 mW, 12 bumps a rail | F3 |
| fabric throughput | 1 request per cycle | `accept_per_kcycle` 1000 | F3 |
| memory issue | one fill per 8 cycles | `fill_per_kcycle` 125 | F3 |
| lookup latency | at most 6 cycles | `lookup_cycles` 6 | F3 |
| size | about 49,000 instances (ceiling 98,000) | 65,411 cells synthesized, 72,503 in the final layout | F3 |
| MBIST | every macro, result over the TAP | all 14 macros pass on the final netlist, status read over the TAP (own check) | F3 |
| bench coverage | 90% of lines and branches | 98.4% of lines, 97.3% of branches | F3 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | F3 |

The bench figures come from `signoff run signoff/pfe.toml --only lock,design,bench`,
which passes all 12 runs in about 6 s of simulation. Coverage and mutants come
from sign-off's own checks on the same bench. Every timing and power figure
rests on the kit's typical-only SRAM views and is an estimate where it
touches a macro. The drop assumes a bump grid centred on the die, which
integration must keep (specification, section Power grid, and integration notes, section Supply).

## Closed and open

Closed on the F3 layout, by sign-off's own checks: the lock, design, bench,
mutant and coverage checks; equivalence of the routed netlist to the RTL;
setup in all four modes; port budgets and port-register skew; routing, DRC,
LVS and parasitics; the drop on both rails and power; the gate-level
simulations; and the die-area goal. The own checks pass on the same layout:
scan shift, MBIST over the TAP and four-state simulations of the final
netlist, utilization, SLVT share, hold buffers, chain balance, macro power
and the floorplan check.

Open, each in `signoff/pending` with its figure:

| check | F3 figure | fix in the flow since, not yet through a whole sign-off |
|---|---|---|
| slack | hold at FF: 1 of 26,160 endpoints 2.6 ps short, a scan link in tag pipeline 0 | the ECO's second round repairs on an extraction of the first round's route |
| clocks | clock slew 66.6 ps on 1 of 12,271 clock pins (limit 60 ps at TT), on a register hung on a trunk net | the tree moves registers off trunk nets to the nearest leaf |
| electrical | 6 scan-enable pins over 320 ps at SS, 70 at FF | the ECO splits scan-enable nets over 240 ps by location |

Also open: release 1.0 itself (its notes, the hand-off views from its run
and the tag), which waits for a whole pass that reaches SIGNOFF PASS. Known
weaknesses of the flow, each stated in `doc/design_review.rst` (rows K8 to
K13):

- the ECO's detailed route takes about 28 minutes on each of its first three
  iterations whatever it has to reroute, so a whole pass from a fresh clone
  (about six and a half hours with two ECO rounds) is longer than a working
  session
- the router can stop on a pin without an access point (DRT-1231) on a cell
  that the ECO did not touch; the retry that moves that cell has not yet run
- the scan stitch builds scan-enable nets of 60 to 90 loads, left to the
  ECO's split rather than capped at the stitch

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
it took 22 minutes on 15 cores (commit 452d850).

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records, report excerpts and the layout picture |
