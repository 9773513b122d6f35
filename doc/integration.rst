WAZN-PFE integration notes
==========================

WAZN-PFE (level ``pfe``, top module ``pfe_top``) is the tag and prefetch
engine of one system-cache slice, delivered as a hard macro. The SoC places
sixteen of them, two on each 16-bit LPDDR5X-7500 channel. Each sits between
the fabric on its west edge, its data banks on its east edge and its
channel's memory controller on its south edge, and carries the GPU
read-return bus from south to north. The ports, the AHB-Lite registers, the
TAP and BIST register map and every ordering rule are in the WAZN-PFE
interface document.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outline
     - value
   * - die
     - 275.422 x 196.730 um (54,184 um2), exactly 1.4:1, long edges south
       and north
   * - core
     - 270.216 x 193.050 um, from (2.592, 1.890) to (272.808, 194.940) in
       the die, fixed at RTL freeze for 53% utilization
   * - margin from core to die edge
     - 2.592 um west, 2.614 um east, 1.890 um south, 1.790 um north
   * - layers
     - signals on M1 to M7, power on M8 and M9 (the lower grid also uses M1,
       M2 and M5 to M7), signal pins on M4 and M5, supply pins on M9
   * - macros
     - 14 fakeram macros inside the core, each with a 2 um halo

The outline is the flow's setting. The core was fixed at RTL freeze, and run
F5, the release run, reached 52.7% on it (cells and taps without fill, with
the macros). Runs F1 and F2 had a die of 274.536 x 197.370 um; from run F3 on,
the die is exactly 1.4:1 at nearly the same area, with the core near its
middle on the site and row grid. Figures below are run F5's unless they name
another run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 22 22

   * - clock
     - pin
     - functional
     - shift
     - source
   * - ``clk``
     - south, middle
     - 937.5 MHz (1.066667 ns)
     - 100 MHz tester clock
     - the channel's memory-controller clock
   * - ``hclk``
     - west
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - the same tester clock as ``clk``
     - the fabric's AHB clock
   * - ``tck``
     - west
     - 25 MHz (40 ns), asynchronous to both
     - 25 MHz, TAP held in reset
     - the SoC's test access

``clk`` is the controller clock of the slice's own channel, not a clock
derived from it. At 937.5 MHz it is the channel's 7,500 MT/s divided by
eight, so the 16-bit channel moves 16 bytes a cycle and a 64-byte line takes
4 cycles. The two slices of a channel share that, which gives each one line
every 8 cycles, the reset value of ``ISSUE_INTERVAL``. Both slices, the
memory controller, the data banks and the fabric's request port all run on
this one clock, so no ``clk`` port of the block has a crossing or a divided
clock. The fabric therefore crosses into ``clk`` before its request port,
while its AHB-Lite port stays on ``hclk``.

Every port is timed against the clock of its interface, with these delays
outside the block:

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 36

   * - interface
     - side
     - clock
     - delay outside the block, input and output
   * - fabric (``fab_``)
     - west
     - ``clk``
     - 480 ps
   * - AHB-Lite (``ahb_``)
     - west
     - ``hclk``
     - 1.25 ns
   * - TAP (``tap_``)
     - west
     - ``tck``
     - 20 ns, ``tap_tdo`` from the falling edge
   * - scan (``scan_``)
     - west
     - tester clock
     - 5 ns in shift, half a ``clk`` period in the other modes
   * - data banks (``db_``)
     - east
     - ``clk``
     - 375 ps
   * - memory controller (``mc_``)
     - south
     - ``clk``
     - 535 ps
   * - GPU feedthrough (``gpu_``)
     - south in, north out
     - ``clk``
     - 585 ps on each side

The delays count from the mean clock arrival at the block's registers, with
a BUFx2 (LVT) driver on each input and 4 fF on each output. After the clock
tree of run F5 that mean lay 480.5 ps after the ``clk`` pin at SS and
247.5 ps at FF (``hclk`` 135.9 ps and 66.6 ps, ``tck`` 161.7 ps and 78.6 ps).
The SoC's clock tree takes these insertion delays into account when it
balances the block against its neighbors, and the Liberty view is written
from the final layout with its propagated clocks. Sign-off holds every port
register within 53.3 ps of the mean at SS. In run F5 every port register was
within 46.2 ps of it after routing, and sign-off's clocks check passed (run F2,
on the earlier die, had missed it on 2 of 1,070, the worst at 67.4 ps).

Resets
------

The three resets are independent, each asserted asynchronously and released
by the block's own two-flop synchronizer, and each can be applied alone in
mid-traffic. ``clk`` and ``hclk`` must run while their resets are low,
because the flops behind the synchronizers reset synchronously. The
testbench holds all three low for at least 200 ns at power-up (about 187
``clk`` and 80 ``hclk`` cycles).

At power-up the order is:

1. Assert ``rst_n``, ``hresetn`` and ``trst_n`` together, with ``clk`` and
   ``hclk`` running. ``tck`` may be stopped.
2. Release the three in any order, ``rst_n`` together with, or after, the
   memory controller's reset. ``trst_n`` must have been asserted, because
   the TAP drives the MBIST run level, and ``tap_tms`` is held at 1 on the
   first two rising edges of ``tck`` after it rises.
3. With no fill to drain, ``fab_req_ready`` is first sampled 1 at edge
   E0 + 260, where E0 is the first rising edge of ``clk`` that samples
   ``rst_n`` high.
4. Software reads ``CLK_UP`` until it is 1, then ``STATUS`` until its ready
   bit is 1.

After a release of ``rst_n`` the block clears its macros (257 cycles) and
drains stale fills, and takes fabric requests only once the memory controller
drives ``mc_fill_idle`` high. A controller that is reset with the slice must
therefore drive ``mc_fill_idle`` high from its own reset, or the slice waits.
A reset of ``clk`` invalidates every tag, so dirty lines in the slice are
lost. The same holds for MBIST, so the SoC flushes or gives up the slice's
dirty data before either.

``hresetn`` resets only the AHB slave. Configuration and counters are on
``clk`` and survive it. The slave holds ``ahb_hreadyout`` low, with
``ahb_hresp`` OKAY, while ``hresetn`` is low and at the first three rising
edges of ``hclk`` that sample it high, so a transfer addressed to it in that
time stalls the bus and is served after the release. Two cases differ: the
second cycle of an ERROR that is presented at the fall keeps both high to
the next rising edge, and at power-up both are unknown until the first
rising edge of ``hclk``, since their flops are reset at an edge. A data
phase that is open when ``hresetn`` falls stays open too, and is answered
after the release: OKAY with its read data if the ``clk`` side performed it,
else a two-cycle ERROR, which means it was not performed. The interconnect
should therefore not address the slice while only its ``hresetn`` is low,
and should keep routing ``ahb_hreadyout`` to ``ahb_hready`` through that
reset while the slice owns the data phase. ``ahb_hready`` must be high at
one rising edge of ``hclk`` or more while ``hresetn`` is low at power-up, as
the interconnect's default slave drives it, because the slave's record of a
transfer taken in reset has no reset of its own.

``trst_n`` resets only the TAP, with or without ``tck``. A test that is
running stops, and the init walk follows.

Neighbors
---------

Three data paths of the slice run outside the block, between its
neighbors:

- The fabric's write data goes to the data banks, which find it by requester
  ID when the block's ``WRITE_HIT`` or ``FILL_WRITE`` command arrives. The
  fabric keeps at most one request per ID outstanding and never uses ID 0.
- Fill data goes from the memory controller to the data banks, held there
  by tag until the block's command for that tag.
- Write-back data goes from the data banks' write-back buffer, numbered by
  miss-queue entry, to the memory controller, which takes it when it accepts
  the block's write-back request.

The command set of the data banks and the obligations of both neighbors
(order of execution, order of requests to one address, one fill per read,
``mc_fill_idle``) are listed in the interface document (sections
Data-bank commands and Memory controller).

Configuration
-------------

The configuration registers sit on ``clk`` behind the AHB-Lite slave and are
reset by ``rst_n`` only, so a reset of ``hclk`` keeps them and a reset of
``clk`` returns them to these values:

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 56

   * - addr
     - register
     - reset
     - meaning of the reset value
   * - 0x010
     - ``CTRL``
     - 0x3
     - prefetch and dead-block prediction enabled
   * - 0x014
     - ``ISSUE_INTERVAL``
     - 8
     - one memory request every 8 cycles, one slice's share of the channel
   * - 0x018
     - ``BANK_CAP``
     - 2
     - two prefetch reads outstanding per DRAM bank
   * - 0x01C
     - ``DEAD_THRESHOLD``
     - 8
     - a line is predicted dead at a counter sum of 8 of 9
   * - 0x064
     - ``ERROR_INJECT``
     - 0
     - no parity error armed

``ID`` (0x000) reads 0x50464501. The defaults suit two slices on one
channel. A register on ``clk`` takes several ``hclk`` wait states per access,
and an access to it while ``CLK_UP`` reads 0 gets an ERROR. The whole
register map is in the interface document (section AHB-Lite registers).

Pins
----

Pins on the west and east edges are on M4 and those on the south and north
edges on M5, each on a track of its layer. The table gives the order from
the low end of each edge (south for west and east, west for south and north)
and the span of the pin centres on the current outline, from the pin
placement of the floorplan script. The pin-order view of the hand-off lists
every bit with its position.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 20 58

   * - side
     - layer
     - pins
     - span (um)
     - order from the low end
   * - west
     - M4
     - 201
     - y = 90.1 to 192.7
     - ``fab_req_valid``, ``fab_req_ready``, ``fab_req_write``,
       ``fab_req_id``, ``fab_req_addr``, then ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, then ``hclk``, ``hresetn`` and the
       ``ahb_`` pins in the alphabetical order of their names, then ``tck``,
       ``trst_n``, ``tap_tdi``, ``tap_tdo``, ``tap_tms``
   * - east
     - M4
     - 30
     - y = 51.7 to 108.0
     - the ``db_cmd_`` pins in the alphabetical order of their names,
       between the dead-block macros and the tag row
   * - south
     - M5
     - 336
     - x = 54.8 to 220.1
     - ``gpu_rd_in[0]`` to ``gpu_rd_in[255]``, then ``gpu_sb_in[0]`` to
       ``gpu_sb_in[31]``, at a pitch of 0.576 um. Half a pitch east of
       ``gpu_rd_in[120]`` to ``gpu_rd_in[167]``, one between each two
       feedthrough pins, lie ``mc_req_valid``, ``mc_req_ready``,
       ``mc_req_write``, ``mc_req_prefetch``, ``mc_req_tag``,
       ``mc_req_addr``, ``clk`` (x = 146.1), ``rst_n``, ``mc_fill_valid``,
       ``mc_fill_ready``, ``mc_fill_error``, ``mc_fill_idle`` and
       ``mc_fill_tag``.
   * - north
     - M5
     - 288
     - x = 54.8 to 220.1
     - ``gpu_rd_out`` then ``gpu_sb_out``, each output at the x of its input

Buses run from bit 0 upward. The fabric pins lie lowest on the west edge,
nearest the tag pipelines. The GPU buses keep the neighbors' order, bit 0 of
``gpu_rd_in`` furthest west, and pass the slice as straight north-south
wires. Each bit passes one flop on ``clk``, with no reset, so the bus keeps
running while the slice is reset.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps: 2.0 um wide, vertical, 10 um apart per rail, with each VDD strap 5 um
east of a VSS strap. The drop analysis takes the SoC's bumps as a 50 um grid
centred on the die, with every 16 um pad wholly on it, VDD and VSS in a
checkerboard and VDD at the south-west bump. The power-grid script phases the
M9 straps to that grid, so that every bump centre lies 2.5 um from a strap of
each rail. On the current outline that gives:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - position in the die (um)
   * - bump columns (6)
     - x = 12.711 + 50i, i = 0 to 5
   * - bump rows (4)
     - y = 23.365 + 50j, j = 0 to 3
   * - VDD bumps
     - 12, where i + j is even
   * - VSS bumps
     - 12, where i + j is odd
   * - VSS straps on M9
     - centred at x = 10.211 + 10n
   * - VDD straps on M9
     - centred at x = 15.211 + 10n
   * - pad edges
     - 4.711 from the west and east die edges, 15.365 from the south and
       north

The drop was analysed in run F5, on the current outline with the bumps
above and the upper M8 straps counted down from the core's top edge. At the
workload's full load (62.99 mW) it was VDD 2.28% (16.0 mV) and VSS 2.27% (15.9 mV), against the 2.4% that holds the
specification's 3% at 1.25 times full load (run F3, with the M8 straps
counted up: 2.274% and 2.355%). The bump feed points are written again from
each placed layout (``make bumps``) before its sign-off run.

The analysis has no SoC grid between the bumps and the block's M9 pins, so
the block takes the whole of the specification's limit. A grid or
redistribution layer of the SoC above M9 adds its own drop to the block's,
and the limit must then be split between the two.

Test pins
---------

The test pins are static within each mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - pin
     - func
     - shift
     - capture
     - bist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
   * - ``scan_in[15:0]``
     - held (0 in the testbench)
     - pattern
     - held
     - held
   * - ``rst_n``, ``hresetn``
     - released
     - 1
     - 1
     - 1
   * - ``trst_n``
     - asserted at power-up
     - any
     - any
     - 1

``test_mode`` bypasses the reset synchronizers, holds MBIST off and holds the
TAP in Test-Logic-Reset, which keeps the ``tck`` domain out of the scan test.
``scan_out[15:0]`` carry no function outside the scan modes. In functional
use ``test_mode`` and ``scan_en`` are held low, and only the SoC's test
access drives them high.

Scan and MBIST on the tester
----------------------------

For scan, the tester drives ``clk`` and ``hclk`` from one 100 MHz clock in
shift and pulses one domain at its functional rate in capture. The 16 chains
run from ``scan_in[c]`` to ``scan_out[c]`` on the west edge and are stitched
after placement. In run F5 they held 757 or 758 flops, so a load takes 758
shift cycles (7.58 us), with 4 lockup latches where a chain crosses between
``clk`` and ``hclk``. Every scan flop inverts the bit it passes on, and
the chain order comes with the netlist.

MBIST runs in the bist mode with ``clk`` at its full 937.5 MHz, ``hclk``
running, ``tck`` at up to 25 MHz and the ``clk`` domain out of reset. It is
started, polled and stopped over the TAP, which takes 318 ``tck`` cycles
(12.72 us) on an idle block, and the test passes when ``MBIST_STATUS[15:0]``
reads 0x0002. The interface document (section Test access port and BIST
register map) gives the instruction codes, the registers, the values read
back and the cycle counts. A test takes the slice out of traffic. It drains
the requests in flight, runs March C- on all 14 macros and clears them
again. In run F5
sign-off's gate-level simulation ran the testbench's MBIST test over the TAP
on both netlists, and the own MBIST simulation of the hand-off netlist passed
every macro with its status read over the TAP.

What integration must keep
--------------------------

The block's timing, drop and neighbors' wiring rest on these:

- The outline as delivered, placed without mirroring or rotation, so that
  every interface faces its neighbor and the straps keep their phase to the
  bumps.
- The bump grid of the Supply section: 50 um pitch, centred on the die, VDD
  at the south-west bump, and no signal bump over the block. Any other grid,
  or a grid of the SoC between the bumps and M9, needs a new drop analysis.
- The keep-outs. The abstract obstructs M1 to M9 over the whole outline, so
  no SoC wire crosses the block and no SoC cell lies on it, and the GPU bus
  passes only through the feedthrough pins. The SoC reaches the pins from
  outside on their own layers, M4 on the west and east edges and M5 on the
  south and north, and keeps those layers open in front of the pin spans.
  The block needs no keep-out beyond its outline, because its macro halos
  and channel blockages lie inside the core.
- The neighbors' pin order. The GPU neighbors south and north place
  ``gpu_rd`` and ``gpu_sb`` at the x of the block's pins, bit 0 furthest
  west, at the same 0.576 um pitch, so the bus runs straight. The fabric,
  the data banks and the memory controller keep the order of the pin-order
  view on their own facing edges.
- The port delays of the Clocks section, counted from the block's mean clock
  arrival, and ``clk`` as the channel's own controller clock.
- The neighbors' obligations of the interface document, among them one
  request per requester ID, ID 0 never sent, one fill per read and
  ``mc_fill_idle``.

Hand-off views
--------------

``make handoff`` builds every view from the final database
(``build/pfe/6_final.odb``) into ``build/pfe/handoff/``. It runs one OpenROAD
session for the layout views, which ``make final`` also runs, one for each
corner and one for each mode, and then reads every constraint file back as
described below. The figures and files of a release come from the run named in
the release notes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - view
     - file
     - made by
     - use
   * - GDS
     - ``pfe_top.gds``
     - layout session, KLayout ``def2stream.py``
     - merge into the SoC layout. The fakeram cells are empty, because the
       kit has no layout for them.
   * - abstract
     - ``pfe_top.lef``
     - layout session, ``write_abstract_lef``, with the M8 straps added to
       the supply pins and the obstructions redrawn
     - SoC floorplan, routing and power grid. It holds the signal pins,
       ``VDD`` and ``VSS`` as ``USE POWER`` and ``USE GROUND`` pins made of
       their M8 and M9 straps, and obstructions on M1 to M7 over the whole
       block.
   * - netlist
     - ``pfe_top.v``
     - layout session, ``write_verilog -remove_cells``
     - simulation, equivalence and timing at the SoC. Taps, fill and decap
       are left out.
   * - netlist with physical cells
     - ``pfe_top_physical.v``
     - layout session, ``write_verilog``
     - LVS of the merged layout
   * - Liberty
     - ``pfe_top_slow.lib``, ``pfe_top_typical.lib``, ``pfe_top_fast.lib``
     - corner session, ``write_timing_model``
     - SoC timing with the block as one cell, at SS, TT and FF
   * - SPEF
     - ``pfe_top_slow.spef``, ``pfe_top_typical.spef``, ``pfe_top_fast.spef``
     - corner session, ``extract_parasitics`` and ``write_spef``
     - flat timing of the SoC with this netlist
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - mode session, ``write_sdc``
     - block timing in each mode with this netlist
   * - pin order
     - ``pfe_top_pins.txt``
     - layout session, read from the pins of the database
     - matching the neighbors' pins along each edge
   * - scan chains
     - ``pfe_top_scan_chains.txt``
     - layout session, traced through the netlist of the database
     - pattern generation and the tester program
   * - spare cells
     - ``pfe_top_spares.csv``
     - project script, read from the final DEF
     - a metal-only ECO

Each corner session loads the cells of that corner alone. With several
corners loaded, every view would get the slow corner's clock-to-output
delay. The Liberty views are written from the functional constraints without
``set_driving_cell``, which would otherwise be counted into every arc. The
kit has only a typical view of each fakeram macro, which the SS and FF
sessions also use. A Liberty view is therefore an estimate wherever one of its
arcs passes through a macro, and its library ``comment`` says so and names
the ports. In runs F2 and F5 no port reaches a macro without a register
between them, so no arc passes through one and none of the three views is an
estimate.
ASAP7 has one set of extraction rules, so the three SPEF files are the same.

The SDC files are the project's constraints as OpenSTA holds them once the
clock tree is built. They source no script and hold no variable, and each
sets ``set_units -time ps -capacitance fF`` after ``current_design``, so a
reader whose libraries use other units gets a warning. Every port delay is a
number, counted from the clock pin of the register that is nearest the mean
clock arrival (``-reference_pin``), which was chosen with the slow corner's
parasitics. The written files keep no comments, and the reason for each
exception is given in the project's constraints (``constraints/``).
``make handoff`` reads each file into a fresh ``sta`` with ``pfe_top.v`` and
the kit's SS Liberty only. It fails on any warning or error, on a port or path
delay that is not a number, and on a sourced script or a variable.

The pin order lists every signal pin as ``side index pin layer x_um y_um``,
west and east from south to north, south and north from west to east. The
session checks that the GPU pins read, from west to east, ``gpu_rd_in[0]`` to
``gpu_rd_in[255]`` then ``gpu_sb_in[0]`` to ``gpu_sb_in[31]`` on the south
edge and the same outputs on the north edge, each output at the x of its
input.

The scan chain file has two tables. The first gives each chain's scan-in and
scan-out port, its length in flops, its lockup latches and whether a bit
leaves the chain inverted. The second lists every element of every chain from
scan-in to scan-out as ``chain position kind instance clock``, where the kind
is ``flop`` or ``lockup`` and the clock is the port that clocks it. A lockup
latch adds no shift cycle, so a bit leaves a chain after as many tester clock
edges as the chain has flops. The session traces the chains from the final
netlist and fails when one breaks, forks, ends on another port or differs from
the stitch.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells for a metal-only change:
groups of two-input and complex gates, inverters, a multiplexer (AO22x1),
delay and drive buffers, two scan flops, a clock gate and tie cells, spread
over the standard-cell area so that every register and gate has at least
two spare flops, four two-input gates, two inverters and two delay cells
within 20 um. The specification (section Spare cells) gives the plan.
``pfe_top_spares.csv`` lists every spare as ``instance, kind, master,
x_um, y_um, orientation``, with the centre of the cell in block
coordinates. Every spare instance name begins with ``spare_``.

The spare gates are in the netlist and in every view. Their inputs are tied
low inside their group and their outputs are open, so they are constant
and never switch, and they carry no timing arc that matters to the SoC.
The spare flops are on ``clk`` and on the scan chains, with their data
input tied low, so the chain lengths of the scan chain file include them
and the tester shifts them like any other flop. Each one hangs on a leaf
net of the clock tree, behind a functional clock gate where one has a leaf
within 20 um, so most of them draw clock power only while that gate is
open.

A fix by metal only is made by the block's owners and delivered as a new
release of the same outline, pins and base layers. It takes the nearest
spares, reconnects their pins on metal, reroutes the touched nets and is
signed off again, so the SoC takes every view of that release together.
The SoC never edits the spares itself.

The TAP and MBIST register map that goes with these views is given in the
interface document (section Test access port). The kit's own files (the
cells' LEF, Liberty and GDS, and the fakeram LEF and Liberty) are not part of
the hand-off and are taken from the installed ASAP7 platform. The netlist
uses all three of the kit's flavors, LVT, SLVT and RVT (the Vt recovery's
cells), so the SoC reads the cells of all three.

Release 1.1
-----------

Release 1.1 (commit c77a1e5, run F10) keeps the ports, pins, outline,
supply and test interface of release 1.0, and is signed off (release
notes). Its views replace release 1.0's. The ``clk`` tree now starts at a
BUFx24 beside the pin and is built in SLVT, which changes what the SoC's
tree sees at the pin. The figures below are read from F10's hand-off views
and sign-off report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (F5)
     - release 1.1 (F10)
   * - ``clk`` pin capacitance in the Liberty view, SS, TT, FF
     - 14.90, 15.26, 15.82 fF
     - 5.15, 5.51, 6.07 fF
   * - ``clk`` clock-tree path in the Liberty view, min to max at the
       smallest input slew, SS
     - 238.7 to 448.5 ps
     - 204.9 to 322.7 ps
   * - the same at TT
     - 187.8 to 355.4 ps
     - 149.8 to 254.3 ps
   * - the same at FF
     - 157.3 to 301.5 ps
     - 117.8 to 218.8 ps
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 410.9, 307.2, 249.4 ps
     - 299.2, 235.0, 200.7 ps
   * - power at TT in the workload window
     - 62.99 mW
     - 57.68 mW
   * - hold at FF inside the block
     - +1.3 ps
     - +2.3 ps
   * - static IR drop at full load, VDD and VSS
     - 2.28%, 2.27%
     - 2.07%, 2.27%

The port budgets still count from the mean clock arrival at the port
registers, so a port's delay in the SDCs moves with that mean (111.7 ps
earlier at SS than in release 1.0). Sixteen slices save about 85 mW at the
chip from the power figure alone. The drop is with the same bumps as in
release 1.0. Hold inside the block is +2.3 ps at FF: time the block flat
with its SPEF in the SoC, since the Liberty views alone hide that margin.
