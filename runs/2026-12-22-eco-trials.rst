ECO trials E1 and E2: the cause of DRT-1231, the skew trim
===========================================================

Runs F7 and F8 stopped in the first ECO round on DRT-1231, and with them
every sign-off of the release 1.1 candidate. The trials here take F8's
databases up to the route stage (whose inputs are those of the head: no
stage before the ECO has changed since F8) into the scratch build folder of
a fresh clone, and run ``make signoff PFE_ROUTE_THREADS=14
SIGNOFF_THREADS=14 SIGNOFF_ARGS=--record`` there, which redoes only the ECO
and what follows, since the stamps of the earlier stages are unchanged.
They are trials on a saved database, not release passes: the release pass
is a fresh clone with an empty ``build/``.

Cause of the stops
------------------

The router's lines in F8's first round::

    [ERROR DRT-1231] Pin g_bank\[0\].u_pipe.c3_data\[342\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_arbiter.head_set\[1\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_pipe.c5_data\[404\]_reg/SI does not have access point

Read off F8's routed and repaired databases in scratch sessions:

- The three flops, their row neighbours within 2 um and their nets were the
  same before and after the repair; the nets kept their wires, and each pin
  had a preferred access point in the routed database. The repair did not
  touch them.
- The scan flop's D, SI and SE pins and the clock gate's CLK pin have pin
  shapes on M2, a routing layer (94 cell pins in the kit's LVT and SLVT
  libraries), and the router may join such a pin with a planar wire anywhere
  along it.
- ``c3_data[342]/SI``: M2 pin shape from x = 52.901 to 53.024 um, access
  point at x = 52.929 um; the kept wire runs on M2 from 53.289 um to a 9 nm
  stub from 53.010 to 53.001 um, which meets the pin. ``c5_data[404]/SI``:
  access point at x = 268.389 um, stub from 268.470 to 268.461 um.
  ``head_set[1]/SE``: an M2 pin shape from 112.855 to 113.873 um.
- The router works in boxes of seven gcells (3.990 um), and its third
  iteration (where all stops came) offsets them by five gcells, which puts
  box edges at x = 53.010, 112.860 and 268.470 um. Each stub ends on such an
  edge, and the scan-enable pin crosses one.
- The router's worker (``initNet_term_helper`` in OpenROAD's detailed
  router) sets up each net's pins from the wires inside its box and keeps
  only the access points that lie in the box; a pin found through
  a kept wire with none of its access points in the box is the DRT-1231
  stop. A net routed in the same session meets its pins where that session
  put them, which is why no route stage has stopped so.

The fix (f9f571c): before a round's route, every net on a pin with an M2
shape loses its wires (23,116 nets in the first round, 23,708 in the
second), and the router routes them again from their guides.

Trial E1 (f9f571c)
------------------

Started 21:19 on a fresh clone of f9f571c. The first round's extraction and
repair equal F8's (setup -6.4 ps at SS and hold -11.0 ps at FF before
repair; 176 scan-enable split buffers; 397 changed cells). Its route step,
with 26,328 nets without wires, routed without a stop::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 24920.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 2402.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1782.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 21.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 14:25:44, elapsed time = 01:07:35, memory = 33719.89 (MB), peak = 38323.89 (MB)

On the extraction of its own route: setup +24.2 ps at SS, hold +6.7 ps at
SS and +2.7 ps at FF, port registers within 21.8 ps of the mean, 70,789
cells, 3,837 hold buffers; ``clk`` at SS from 295.1 to 364.9 ps (mean
321.9 ps, skew 69.8 ps), 39.6 ps of skew at FF. 72 pins broke the slew limit
of 320 ps at SS, all scan-enable pins (324 to 380 ps): the repair's slew
repair had rebuffered scan-enable nets of 88 to 92 loads from a new BUFx24,
and the split that follows it judged them on the resizer's estimate and
left them whole. The second round's extraction and repair took five
minutes (64 split buffers, 47 slew buffers, 50 hold buffers, 256 changed
cells); the trial was stopped as that round's route began (22:40), to give
the machine to a fresh pass.

Fresh pass F9 (4889f1f), stopped
--------------------------------

A fresh clone of 4889f1f with an empty ``build/`` started at 22:16 and was
stopped by hand at 22:43 in the tree stage. E1 had shown that a round with
the M2 strip takes about 75 minutes, so F9 could not have reached sign-off
before this session's landing time. None of its figures are used.

Trial E2 (f0cab36)
------------------

Two changes on E1, both in the ECO only:

- The skew trim (design review plan P9, feb8e2e): after extraction, a leaf
  net of ``clk`` whose earliest register arrives more than 57 ps before the
  clock's latest register takes a BUFx2 ahead of its leaf buffer, measured
  again over up to four passes; a round also repairs when the skew is over
  60 ps. On F8's routed database, in a scratch session, the trim took 61
  leaf nets in its first pass and 71 in all, and the skew at SS went from
  67.7 to 56.8 ps on the round's estimates, the latest register unchanged.
- The scan-enable split comes before the slew repair (f0cab36), so that it
  judges each net on the extraction.

Started 22:53 on a fresh clone of f0cab36 (an earlier start at feb8e2e was
stopped in its first repair).

First round: the trim took 71 leaf nets (the skew at SS from 67.7 to
56.8 ps on the round's estimates), the split 77 scan-enable nets with 310
buffers, 22,573 nets lost their wires ahead of the route, and 624 cells
changed. The route ended with 0 violations and no stop. On the extraction of
its own route: setup +23.8 ps at SS, hold +12.0 ps at SS and +2.1 ps at FF,
port registers within 17.0 ps of the mean, 71,015 cells (10,601.8 um2),
3,897 hold buffers; ``clk`` at SS from 305.2 to 364.2 ps (mean 323.1 ps,
skew 59.0 ps, against 69.8 ps in E1), 35.7 ps of skew at FF; no pin over
the slew limit.

Second round: no pin over the slew limit before repair; the trim took 9
leaf nets (57.0 ps on the round's estimates), the split 5 nets with 20
buffers, 23,805 nets lost their wires and 228 cells changed. Its route
ended with 0 violations at about 01:30, and the GDS, hand-off and sign-off
steps were running when the machine was shut down. Its build folder went
with the machine: the second round's figures after the route were not read,
and no sign-off of E2 exists. The skew of 59.0 ps is the flow's extraction
of a trial's first round, not sign-off's; the release pass on the head
measures it again.
