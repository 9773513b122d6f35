Trial synthesis: TRAIN_REGIONS
==============================

The plan sets TRAIN_REGIONS, the number of regions that train at once in
flops, after the first synthesis, so that the cell count comes nearest the
planned 49,000. We synthesized the whole block three times with the flow's
own script (``flow/synth.tcl``: LVT at the slow corner, scan flops, no adder
map), changing only the parameter's default, on the RTL of commit 71d99d2.

.. list-table::
   :header-rows: 1

   * - TRAIN_REGIONS
     - cells
     - cell area (um2, Liberty)
   * - 8
     - 64,840
     - 25,836
   * - 16
     - 67,132
     - 26,252
   * - 24
     - 69,579
     - 26,663

Cell area includes the 14 macros (16,654 um2 from their LEF sizes). Each
active region costs about 290 cells, so no setting in the allowed range
reaches 49,000. We set TRAIN_REGIONS to 8, the nearest.

The block is about 16,000 cells above the planned estimate. Most of the
difference is in the tag pipelines, which carry the 512-bit set through C2 to
C5 in both banks, and in the miss queue, whose single-cycle match compares a
line against the line and the victim line of all 16 entries. The estimate
came before the pipeline was fixed. The specification's ceiling of 98,000
cells is not at risk.
