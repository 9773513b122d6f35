Seventh full pass F7: stopped in the first ECO round
====================================================

Run F7 is one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of commit d254634 with an empty
``build/`` and the locked limits beside it, started at 03:53. It carries the
67 clock gates of a76778f (design review, plan P7), the leaf buffers at
their registers (74d6b2a, P8) and the pads on registers left on trunk nets
(d254634). The clone was moved forward to 2233228 (only ``signoff/pending``
removed and the specification) and to d81b712 (the ECO's retry bound) while
it ran; the first ECO round ran with the bound of d254634. The run stopped
at 08:10 in the first ECO round, and no sign-off ran.

The ECO's router stopped three times on a pin without access point::

    [ERROR DRT-1231] Pin g_bank\[0\].u_pipe.c3_data\[342\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_arbiter.head_set\[1\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_pipe.c5_data\[404\]_reg/SI does not have access point
    eco: detailed route stopped on 3 pins without access, 68 nets around them unrouted, attempt 2
    [ERROR DRT-1231] Pin g_bank\[1\].u_pipe.c5_data\[270\]_reg/D does not have access point
    eco: detailed route stopped on 1 pins without access, 15 nets around them unrouted, attempt 3
    [ERROR DRT-1231] Pin g_bank\[1\].u_pipe.c4_data\[220\]_reg/SI does not have access point
    check: FAIL the ECO's detailed route stopped: DRT-1231

Each stop came in the router's second or third iteration, on a scan flop of
the tag pipelines or arbiters, and each retry routed the whole block again
(about 25 minutes). The retry's move left four of the five cells where they
were. The cause of the stops is not known; F6's ECO rounds never stopped.
Commit d81b712 raises the bound to four retries; that has not run.

Figures before the stop
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - F6
     - F7
   * - cells after synthesis, clock gates in the RTL
     - 65,493, 97
     - 65,619, 164
   * - tree: mean and skew of ``clk`` at SS (placement estimates)
     - 324.8 ps, 55.2 ps
     - 326.8 ps, 46.1 ps (304.9 to 351.0)
   * - tree: mean and skew at FF
     - 186.6 ps, 37.1 ps
     - 186.1 ps, 36.8 ps
   * - leaf buffers more than 10 um from their registers after legalization
     - 155 of 1,320 (on F6's tree database)
     - 0 of 1,343
   * - clock buffers, gate copies
     - 1,651, 78
     - 1,799, 129
   * - setup at SS after the tree
     - +6.6 ps
     - +8.7 ps
   * - hold at FF after the tree
     - -8.6 ps
     - +5.7 ps
   * - hold buffers after the tree
     - 3,420
     - 3,682
   * - global route, setup at SS before and after repair
     - -61.1, +6.3 ps
     - -88.4, +5.5 ps
   * - detailed route
     - 46.4 min, 0 violations
     - 70.9 min, 0 violations
   * - routed ``clk`` at SS (ECO's extraction of the route): mean, skew
     - 313.3 ps, 111.7 ps
     - 321.4 ps, 67.7 ps
   * - first ECO round: setup at SS, hold at FF, before and after repair
     - +1.0 / +21.6 ps, -42.3 ps
     - -3.5 / +26.7 ps, -11.0 / +4.0 ps (155 hold buffers)

On the route's extraction the latest register of ``clk`` is
``g_bank[0].u_pipe.c3_data[45]`` at 363.2 ps, then the write-data leaves of
tag pipeline 0 at about 359 ps; the earliest are ungated leaves of the
data-bank command queue at about 296 ps. The routed skew target (60 ps) is
still missed, by less than in F6.

Not checked or not met
----------------------

- No sign-off, power figure, hand-off view or own check exists for the RTL
  of a76778f; the power goal and clock slew stay open in ``signoff/pending``
  from run F6.
- The DRT-1231 stops in the ECO are not understood, and the raised retry
  bound is untested.
