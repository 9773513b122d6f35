Eighth full pass F8: stopped in the second ECO round
====================================================

Run F8 is one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` on a fresh clone of commit 30c3752 with an empty
``build/`` and the locked limits beside it, started at 15:13. At 15:50,
during the route stage, the clone was moved forward to 3eeb39f, which
changes only ``flow/eco.tcl``; no stage before the ECO reads that file, so
every stage up to the route is that of a fresh clone of either commit. The
run was stopped by hand at 19:43 in the second ECO round, and no sign-off
ran.

Up to the first ECO round's repair, F8 equals run F7 to the digit: the tree
(setup +8.7 ps at SS, hold +5.7 ps at FF, 70,279 cells, 3,682 hold
buffers), the global route and its repair, the route (68.2 minutes here, 0
violations, 70,408 cells) and the routed ``clk`` (295.5 to 363.2 ps at SS,
skew 67.7 ps). The flow is repeatable on the same inputs.

What the ECO did
----------------

Commit 3eeb39f gave the ECO's incremental global route the global-route
stage's layer adjustments and answered a router stop with a full reroute in
the same session. The router's own lines::

    [ERROR DRT-1231] Pin g_bank\[0\].u_pipe.c3_data\[342\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_arbiter.head_set\[1\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_bank\[1\].u_pipe.c5_data\[404\]_reg/SI does not have access point
    eco: detailed route stopped on 3 pins without access (...); the wires of all 69596 routed nets destroyed, global route again in full, attempt 2
    ...
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1681.
    ...
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1681.
    [INFO DRT-0198] Complete detail routing.

- The first round's route stopped on the same three pins as in run F7, in
  the router's second iteration, after 10,583 and then 1,681 violations.
  The layer adjustments did not change that. The stop follows from the
  round's changes (155 hold buffers, 50 slew buffers, 176 scan-enable
  split buffers, 397 changed cells, 3,212 nets rerouted), not from chance.
- The reroute in the same session passed the second iteration without a
  stop (26,348, 4,707, 3,568, 1,742 violations), then stayed at 1,681
  violations from the fourth iteration to the 64th, each iteration taking
  no time, and ended with them. 1,681 is the count at which the stopped
  route had stood: a router called again in the session of its stop does
  not route. Most of the markers are M1 and M2 spacing of clock nets to the
  supply rails.
- The second round extracted that route: ``clk`` at SS 294.0 to 369.2 ps,
  skew 75.2 ps (mean 323.6 ps), and 47.5 ps at FF. It repaired setup from
  +18.0 to +30.4 ps and hold from -9.3 to +6.0 ps (232 hold buffers, 50 slew
  buffers), and its route stopped in the second iteration on
  ``g_bank[1].u_pipe.c5_data[270]_reg/D``, the pin of F7's second stop. Its
  reroute in the same session would have repeated the first round's, so the
  run was stopped.

Power on the new RTL
--------------------

Sign-off's power check, run alone with an ``--out`` of its own on the first
round's database (taken as the final database in a scratch clone; the
check passed, 100% of 263,691 pins annotated, TT, the workload window of
release 1.0) gives **57.586 mW** against the goal of 58.0 mW: 37.786 mW in
the macros, 7.881 mW of clock power, 6.155 mW sequential, 5.764 mW
combinational, 2.014 mW leakage (``runs/reports/f8/power_probe.txt``).
F6 had 59.996 mW. This is the first power figure of the 67 gates of
a76778f; it is not a sign-off of the layout, which still had 1,681 router
violations, and the second round's 282 buffers would come on top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - F6
     - F7
     - F8
   * - routed ``clk`` at SS, route stage's extraction: mean, skew
     - 313.3 ps, 111.7 ps
     - 321.4 ps, 67.7 ps
     - 321.4 ps, 67.7 ps
   * - first ECO round: setup at SS, hold at FF, before repair
     - +1.0 ps, -42.3 ps
     - -3.5 ps, -11.0 ps
     - -6.4 ps (on the round's own view), -11.0 ps
   * - first ECO round's route
     - clean
     - stopped three times (DRT-1231)
     - stopped once, reroute ended with 1,681 violations
   * - routed ``clk`` after the first round's full reroute
     -
     -
     - mean 323.6 ps, skew 75.2 ps at SS; 47.5 ps at FF
   * - power at TT (sign-off's power check)
     - 59.996 mW (sign-off)
     -
     - 57.586 mW (first round's database, check run alone)

Cause and fix
-------------

The cause of the stops is still not known. What the two runs show: the stop
is deterministic for a given set of changes; a from-scratch route in its own
session (the route stage, eight runs) has never stopped; and a router that
has stopped cannot be called again in the same session. Commit 7aa5c52
therefore splits each ECO round into sessions: the repair writes
``eco_repaired.odb`` and ends; the route step routes it in a fresh session;
a stop there names its pins in ``reports/eco_route_stopped.txt`` and the
reroute step, in another fresh session, destroys every wire, runs the
global route in full with the stage's adjustments and routes the block as
the route stage does. The figures after a round now rest on an extraction
of its own route. Only the route step has run, on a copy of F8's repaired
first-round database (the repair replayed in a scratch build folder): in a
fresh session it went through 10,583 and 1,681 violations and stopped in
the second iteration on the same three pins, wrote them to
``eco_route_stopped.txt`` and ended, so a fresh session alone does not
avoid the stop. The reroute step has not run, and no whole pass has run
with the new rounds.

Not checked or not met
----------------------

- No sign-off, hand-off view or own check exists for the RTL of a76778f or
  for the flow of 7aa5c52: clock slew, setup, hold, routing, drc and the
  power goal at sign-off stay undecided.
- Routed ``clk`` skew misses the 60 ps target: 67.7 ps at SS on the route
  stage's extraction, and 75.2 ps after the full reroute. The design review
  (routed clock skew after run F8) has the per-leaf analysis and the next
  attempt, which has not been built.
- The cause of DRT-1231 in the ECO rounds is not known.
