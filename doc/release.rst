WAZN-PFE releases
=================

Each release hands the signed-off ``pfe`` block to SoC integration as a
hard macro. A release is named by its commit on branch main: release 1.0 is
6a05b0f, release 1.1 is c77a1e5.

Release 1.1
-----------

Release 1.1 takes the clock's power, insertion delay and skew down with the
function, the outline, the port budgets and the other targets of 1.0
unchanged. It is commit c77a1e5 on branch main, and it is the block to
integrate.

Release commit and run
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - c77a1e5
   * - layout and sign-off
     - run F10: one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
       SIGNOFF_ARGS=--record`` on a fresh clone of c77a1e5 with an empty
       ``build/`` and the locked limits beside it, every stage from
       synthesis to the GDS, the hand-off views, the whole sign-off run and
       the own checks, in 4 h 43 min (record
       ``runs/2026-12-23-tenth-pass.rst``)
   * - commits after c77a1e5
     - documents, run records, ``runs/signoff.csv`` (the run's
       ``--record``) and the layout pictures; the RTL, constraints, flow,
       scripts and sign-off configuration are those of the run

Verdict
~~~~~~~

::

    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All four modes (func, shift, capture, bist) at SS, TT and FF. The lock check
compared the locked limits and testbench and passed. The record check wrote
the run's figures and compared none (``--record``). The own checks all pass
on the same layout: scan shift (16 chains loaded and unloaded), MBIST over
the TAP on all 14 macros, the four-state check, utilization (52.7%), SLVT
share (2.65%), hold buffers (2.79% of the cell area), chain balance
(0.12%), macro power and the floorplan check (die 1.4:1).
``signoff/pending`` does not exist: no check is waived or listed as missed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (F5)
     - release 1.1 (F10)
   * - setup at SS
     - +13.8 ps
     - +28.7 ps
   * - hold at SS, TT, FF
     - +10.6, +8.3, +1.3 ps
     - +12.0, +7.2, +2.3 ps
   * - power at TT
     - 62.99 mW
     - 57.68 mW
   * - mean ``clk`` insertion at the flops, SS, routed clock
     - 480.5 ps (after the tree)
     - 323.6 ps
   * - ``clk`` skew at the flops, SS and FF, routed clock
     - 110.6, 58.1 ps (after the tree)
     - 58.5, 35.7 ps
   * - mean ``clk`` arrival at the port registers, SS
     - 410.9 ps
     - 299.2 ps
   * - worst clock slew at TT
     - 55.0 ps
     - 55.5 ps
   * - hold buffers
     - 7,032
     - 4,067
   * - SLVT cells
     - 24
     - 1,885
   * - cells in the layout
     - 73,531
     - 71,242
   * - IR drop at full load, VDD and VSS
     - 2.28%, 2.27%
     - 2.07%, 2.27%

What the release does not claim, and what is open:

- The routed ``clk`` skew at SS is 58.5 ps against the target of 60 ps on
  the flow's extraction, after the ECO's skew trim of 80 delay buffers; the
  margin is small, and the skew moves with each route of the clock nets.
- Hold at FF is met with +2.3 ps. Integration should time the block flat
  with its SPEF rather than through the Liberty views alone.
- Paths, power and drop through the 14 fakeram macros rest on their
  typical-only timing views and are estimates at SS and FF.
- Sign-off's drc deck ran on 112 of the die's 560 windows, and 75,160
  markers in 16 rules that stock blocks break too were not judged. LVS
  traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck and no device was extracted.
- The rtl check rests 17 of 12,573 registers' next states on 64 random runs
  of 20,000 cycles rather than a proof.
- Two mutants survive the locked bench (design review, release 1.1
  outcome).
- The global route of run F4 differed from F5's, and the cause was not
  found before F4's databases were lost with the machine.

Views handed over
~~~~~~~~~~~~~~~~~

``make handoff`` writes them into ``build/pfe/handoff/``; the integration
notes (section Hand-off views) say what each holds and how it was made. The
checksums are the first 16 hex digits of ``sha256sum`` on F10's files.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - bytes
     - sha256 (first 16 digits)
   * - ``pfe_top.gds``
     - 115,973,622
     - ``b6cc1476792f38be``
   * - ``pfe_top.lef``
     - 137,936
     - ``f62e714e9eb5bfc3``
   * - ``pfe_top.v``
     - 9,978,252
     - ``750b00b7ddde2c56``
   * - ``pfe_top_physical.v``
     - 16,904,276
     - ``4d2c9e775afdda8c``
   * - ``pfe_top_slow.lib``
     - 673,042
     - ``82a9a32d3be13d84``
   * - ``pfe_top_typical.lib``
     - 671,963
     - ``ce2497b1fbd2b5c9``
   * - ``pfe_top_fast.lib``
     - 671,372
     - ``1753f173c2f80cd7``
   * - ``pfe_top_slow.spef``
     - 134,814,845
     - ``0d1ba7f8713f06e1``
   * - ``pfe_top_typical.spef``
     - 134,814,845
     - ``d700a24838ba25a4``
   * - ``pfe_top_fast.spef``
     - 134,814,845
     - ``568111dcb069d71b``
   * - ``func.sdc``
     - 251,917
     - ``3e4a38c6c434319b``
   * - ``shift.sdc``
     - 251,338
     - ``b097657458dbb8cd``
   * - ``capture.sdc``
     - 250,701
     - ``db77a1380058fdf2``
   * - ``bist.sdc``
     - 251,917
     - ``bbd449b91e482de5``
   * - ``pfe_top_pins.txt``
     - 35,477
     - ``c1126b87165d0972``
   * - ``pfe_top_scan_chains.txt``
     - 626,864
     - ``2d109043a2b02f47``

The GDS holds the fakeram cells empty, since the kit has no layout for them.
The Liberty views say in their ``comment`` that no port arc passes through
an SRAM macro, so none of them is an estimate on that account. What changed for integration is in the integration
notes (section Release 1.1).

Release 1.0
-----------

Release commit and run
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - 6a05b0f
   * - layout
     - run F5: one ``make signoff PFE_ROUTE_THREADS=14 SIGNOFF_THREADS=14
       SIGNOFF_ARGS=--record`` on a fresh clone of commit 24ce6b9 with an
       empty ``build/``, every stage from synthesis to the GDS, the hand-off
       views and the own checks, in 3 h 4 min (record
       ``runs/2026-12-21-fifth-pass.rst``)
   * - passing sign-off
     - the same target in the same clone at commit 207a3ca, which removed
       the three pending rows that F5's layout had made stale and took F5's
       figures into ``runs/signoff.csv``. Every stage's stamp was unchanged,
       so the layout and the views are F5's as built; the sign-off run, the
       own simulations and the metrics ran again.
   * - difference between 207a3ca and 6a05b0f
     - documents, run records and the layout picture only
       (``git diff --stat 207a3ca 6a05b0f`` lists ``README.md``, ``doc/`` and
       ``runs/``); the RTL, constraints, flow, scripts and sign-off
       configuration are those of the run

Verdict
~~~~~~~

::

    SIGNOFF PASS pfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All four modes (func, shift, capture, bist) at SS, TT and FF. The lock check
compared nothing in the release clone, which had no locked limits beside it;
``signoff lock`` in the working checkout passes. The record check wrote the
run's figures and compared none (``--record``). The own checks all pass on
the same layout: scan shift (16 chains loaded and unloaded), MBIST over the
TAP on all 14 macros, the four-state check, utilization (52.7%), SLVT share
(0.03%), hold buffers (4.83% of the cell area), chain balance (0.12%),
macro power and the floorplan check (die 1.4:1).

Pending items
~~~~~~~~~~~~~

``signoff/pending`` is empty: no check is waived or listed as missed.

What the release does not claim, and what is open:

- Setup at SS is met with +13.8 ps at sign-off, less than the +20 ps that
  the flow's ECO keeps on its own extraction. The worst path is the tag
  compare of tag pipeline 0, launched from its gated read-clock subtree
  (design review, rows K14 and K15).
- Hold at FF is met with +1.3 ps, which leaves little room for any
  difference between timing the block alone and timing it flat in the SoC.
  Integration should time the block flat with its SPEF rather than through
  the Liberty views alone.
- Paths, power and drop through the 14 fakeram macros rest on their
  typical-only timing views and are estimates at SS and FF.
- Sign-off's drc deck ran on 112 of the die's 560 windows, and 74,641
  markers in 17 rules that stock blocks break too were not judged. LVS
  traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck and no device was extracted.
- The rtl check rests 16 of 39,750 compare points on 20,000 random cycles
  rather than a proof. Equivalence compares with ``scan_en`` and
  ``test_mode`` at 0.
- One mutant survives the bench; the specification argues why no input can
  tell it from the design.
- The global route of run F4 differed from F5's, and the cause was not
  found before F4's databases were lost with the machine. The views of this
  release are F5's, identified by the checksums below.

Views handed over
~~~~~~~~~~~~~~~~~

``make handoff`` writes them into ``build/pfe/handoff/``; the integration
notes (section Hand-off views) say what each holds and how it was made. The
checksums are the first 16 hex digits of ``sha256sum`` on F5's files.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - bytes
     - sha256 (first 16 digits)
   * - ``pfe_top.gds``
     - 114,896,006
     - ``5eab1714d3853bea``
   * - ``pfe_top.lef``
     - 137,936
     - ``f62e714e9eb5bfc3``
   * - ``pfe_top.v``
     - 9,810,657
     - ``87eb39e9f1851b8a``
   * - ``pfe_top_physical.v``
     - 16,796,826
     - ``0840057826d59c21``
   * - ``pfe_top_slow.lib``
     - 673,074
     - ``28864fc03cf8db3e``
   * - ``pfe_top_typical.lib``
     - 672,066
     - ``aae5d5487b36d432``
   * - ``pfe_top_fast.lib``
     - 671,565
     - ``541031cc9476e279``
   * - ``pfe_top_slow.spef``
     - 133,391,235
     - ``d33223469f8cf0c0``
   * - ``pfe_top_typical.spef``
     - 133,391,235
     - ``117ba1c1036f3d22``
   * - ``pfe_top_fast.spef``
     - 133,391,235
     - ``272d905d5538df5a``
   * - ``func.sdc``
     - 360,913
     - ``39b9ac752560164a``
   * - ``shift.sdc``
     - 362,048
     - ``c58518aaf5bf2194``
   * - ``capture.sdc``
     - 359,697
     - ``5f20cdc14b25efe7``
   * - ``bist.sdc``
     - 360,913
     - ``88428ff425ce5b74``
   * - ``pfe_top_pins.txt``
     - 35,477
     - ``c1126b87165d0972``
   * - ``pfe_top_scan_chains.txt``
     - 597,783
     - ``7caac83bea1cf935``

The GDS holds the fakeram cells empty, since the kit has no layout for them.
Each SDC read into a fresh OpenSTA with ``pfe_top.v`` and the kit's Liberty
alone, with every port delay a number and no script sourced. The Liberty
views say in their ``comment`` that no port arc passes through an SRAM macro,
so none of them is an estimate on that account.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run F5
   * - die, core
     - 275.422 x 196.730 um (1.400:1), core 270.216 x 193.050 um
   * - setup at SS
     - +13.8 ps in func, capture and bist, +860.6 ps in shift
   * - hold at SS / TT / FF
     - +10.6 / +8.3 / +1.3 ps in every mode
   * - slew
     - no pin over 320 ps (worst 287.5 ps at SS)
   * - clock insertion at the registers, mean
     - ``clk`` 480.5 ps at SS and 247.5 ps at FF after the tree
   * - port registers from the mean clk arrival at SS
     - within 46.2 ps (limit 53.3 ps)
   * - IR drop at full load
     - VDD 2.28% (16.0 mV) and VSS 2.27% (15.9 mV) at 62.99 mW (limit 2.4%)
   * - cells, cell area
     - 73,531 cells, 10,624.3 um2 (65,411 synthesized)
   * - power at TT
     - 62.99 mW
