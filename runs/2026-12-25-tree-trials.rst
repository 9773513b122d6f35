Tree trials C1 to C3 on run F12's placement
===========================================

Run F12's tree stage read a mean ``clk`` insertion of 350.8 ps at SS, over
the target of 350 ps, with the same scripts that gave 326.8 ps on F10's
placement and 335.0 ps on F11's. These trials ran the tree stage alone on
F12's ``placed.odb``, in a build folder of their own, at 4 threads. C1 is
the stage as it stands (at e96ab60) and reproduced F12's figures to the
digit. C2 and C3 are the changes below; C3 is the tree stage as committed
with this record. Nothing here was routed.

Where the insertion goes
------------------------

The ``clk`` port is at (146, 0) on the south edge and the builder's root at
the core's centre, (146, 99). The 10,369 registers behind a clock gate
average 351.1 ps at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - cells a register
     - cell delay (ps)
     - wire into it (ps)
   * - port driving cell to the BUFx24 port buffer
     - n/a
     - n/a
     - 16.6
   * - BUFx24 port buffer
     - 1
     - 35.8
     - n/a
   * - 99 um root net to the builder's root
     - 1
     - 27.1
     - 21.5
   * - gate tree, three levels
     - 3
     - 59.5
     - about 11
   * - delay buffers of the builder
     - 2.54
     - 46.4
     - 5.5
   * - gate-tree leaf (BUFx8, up to four gates)
     - 0.98
     - 33.2
     - 8.8
   * - gate pads (BUFx4)
     - 0.28
     - 7.2
     - 0.4
   * - clock gate (ICGx1)
     - 1
     - 28.2
     - 1.4
   * - two BUFx12f levels below the gate
     - 2
     - 43.7
     - 4.3

The delay buffers set the mean. Before legalization the builder found nine
tag-row gates (458 registers) behind ``clkbuf_3_6_0_clk`` the latest, at
336.9 to 360.9 ps, and padded the rest of the tree to them: the median
register carried 72 ps of delay buffers. That branch buffer stands at the
macros' south edge and drives 123 um of wire up the channels, with 105 to
130 ps of slew at its leaves. Once legalized, the nine gates came out 5 to
20 ps earlier. The trim aimed at the mean of all registers, which the
padding itself holds up, and the gate pads then lifted the nine gates back
to it. One copy of the tag pipeline 0 read gate, placed by the builder in
the 4 um gap between two macros on the spot of its tree's root buffer, was
legalized to the other side and drove 43 um (65 ps against 28 ps for the
median gate); two training-table gates had the same fault at 22.5 and
17.7 um.

Changes
-------

- C2: a delay buffer goes when its registers are later, by more than half
  its delay, than the mean of the registers with no delay buffer above them
  (318.9 ps at the start on F12, 326.8 ps at the end), until none does, and
  a clock gate more than 10 um from the only buffer it drives moves beside
  it (the three gates above).
- C3: C2, and a branch buffer of the builder that drives only buffers and
  stands more than 45 um from their centre moves to it (four branch buffers
  of the tag row; the builder's own offsets on this block are at most
  39 um). C2 had left the tag-row gates 20 to 26 ps late, and FF hold after
  the stage at -3.4 ps.

Results
-------

The tree stage's own report, placement estimates, after the stage's
repair, over the 12,218 registers of ``clk``. Clock power is OpenROAD's
``report_power`` with its default activity, not sign-off's power check.

.. list-table::
   :header-rows: 1

   * - figure
     - C1 (as F12)
     - C2
     - C3
   * - SS earliest, mean, latest (ps)
     - 332.6, 350.8, 386.4
     - 306.0, 324.3, 359.7
     - 306.0, 324.7, 354.9
   * - SS skew (ps)
     - 53.8
     - 53.7
     - 48.9
   * - FF mean and skew (ps)
     - 199.0, 46.6
     - 183.8, 45.3
     - 183.7, 38.0
   * - clock buffers
     - 1,829
     - 1,826
     - 1,826
   * - delay buffers left (of 71)
     - 36
     - 14
     - 13
   * - gate pads
     - 76
     - 65
     - 75
   * - clock power at SS and FF (mW)
     - 8.814, 12.882
     - 8.609, 12.586
     - 8.594, 12.506
   * - setup WNS at SS (ps)
     - +7.2
     - +13.2
     - +13.2
   * - hold WNS at SS and FF (ps)
     - +16.1, +2.7
     - +7.4, -3.4
     - +8.7, +3.5
   * - hold buffers
     - 4,116
     - 3,742
     - 3,628
   * - worst port register from its mean (ps)
     - 32.2
     - 32.5
     - 21.2
   * - SRAM offset at FF, least and most (ps)
     - 38.2, 61.0
     - 37.9, 64.3
     - 37.8, 58.3
   * - stage time (s)
     - 1,144
     - 1,341
     - 1,147

Not run
-------

Global route, route, the ECO and sign-off were not run on C3, so the
routed target (mean at most 350 ps and skew at most 60 ps on the route's
extraction) is not measured. The trim now takes out ``delaybuf_36_clk`` in
the tree stage, the buffer whose joined net came out late on F12's first
ECO route, so the tag pipeline 0 branch is the one to watch on the route.
The 45 um and 10 um limits were tried on F12's placement only.
