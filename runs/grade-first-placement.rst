1.2 GHz grade: first placement
==============================

This is the first run of the 1.2 GHz grade, before any routing. It is the release flow on the grade's copy of the
release 1.1 RTL with ``clk`` at 833 ps, run with ``make grade-place`` at commit b0d707f. Synthesis could use all three
thresholds, as for release 1.0. Everything else is release 1.0's: floorplan, regions, scan, spares, placement
density and repair. The figures are the layout tool's, with ideal clocks and placement estimates of the wires, in ps
at the slow corner.

Synthesis
---------

Synthesis at 833 ps gave 33,950 cells (32,297 for release 1.0 at 1 ns) and 7,805 um2 of cell area by its own
count. Its estimate of the layout missed the clock by 19 ps. By ideal clocks and fan-out wires its worst path ran
from ``req_desc`` through the descriptor table's entry multiplexer into the address control's quad descriptor
registers (-70.7 ps). That input has 450 ps of budget outside the block, which leaves 383 ps inside it.

.. list-table:: Thresholds after synthesis, cells
   :header-rows: 1

   * - Netlist
     - LVT
     - RVT
     - SLVT
   * - release 1.0, 1 ns
     - 12,046
     - 17,161
     - 3,082
   * - grade, 833 ps, first run
     - 13,866
     - 13,340
     - 6,736

Worst slack per stage
---------------------

``make check-stages-compare STAGE_COMPARE_DB=<this run's place.odb>`` times each placement with its own constraints.
Release 1.0's placement is timed at 1 ns and the grade's at 833 ps.

.. list-table:: Worst setup slack per stage at placement, ps
   :header-rows: 1

   * - Pipeline
     - Stage
     - Release 1.0, 1 ns
     - Grade, 833 ps
     - Difference
   * - address
     - tap and ready outputs
     - +142.7
     - -45.5
     - -188.2
   * - address
     - address control
     - +72.0
     - +22.2
     - -49.8
   * - address
     - face select
     - +150.5
     - +106.9
     - -43.6
   * - address
     - reciprocal
     - +24.2
     - +10.3
     - -13.9
   * - address
     - projection
     - +15.4
     - -7.3
     - -22.7
   * - address
     - quad LOD
     - +51.7
     - +3.3
     - -48.4
   * - address
     - tap generator
     - +137.8
     - +116.9
     - -20.9
   * - filter
     - result and ready outputs
     - +318.7
     - +142.0
     - -176.7
   * - filter
     - store arbiter
     - +52.3
     - +15.3
     - -37.0
   * - filter
     - texel store
     - +354.3
     - +209.5
     - -144.8
   * - filter
     - filter
     - +44.7
     - +0.5
     - -44.2
   * - filter
     - result FIFO
     - +119.9
     - +37.9
     - -82.0

Two stages fail: the tap outputs and the projection. No stage lost the 167 ps that a plain rescaling of release 1.0
predicts (about -130 ps for the arithmetic stages). Synthesis at the shorter period built the arithmetic cones
faster from the start, with more LVT and twice the SLVT. The stage count and the endpoints per stage are the same in
both layouts.

Worst paths of the failing stages
---------------------------------

``make check-stages STAGE_PATHS=3`` wrote the three worst paths of each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoint
     - Startpoint
     - Slack
   * - tap outputs
     - ``tap_face[4]``
     - ``u_address.u_taps.tap_face[4]``
     - -45.5
   * - tap outputs
     - ``tap_y[17]``
     - ``u_address.u_taps.tap_y[17]``
     - -2.2
   * - tap outputs
     - ``tap_y[14]``
     - ``u_address.u_taps.tap_y[14]``
     - -1.1
   * - projection
     - ``u_project.stage1_sc_high[17]``
     - ``u_recip.out_side[43]``
     - -7.3
   * - projection
     - ``u_project.stage1_sc_high[25]``
     - ``u_recip.out_side[43]``
     - -7.0
   * - projection
     - ``u_project.stage1_sc_high[27]``
     - ``u_recip.out_side[43]``
     - -6.6

The ``tap_face[4]`` path is wire, not logic. The register's inverted output goes through an SLVT inverter, a slew
buffer and two RVT INVx1 repeaters to the output buffer, 448 ps in all against 403 ps required:

.. code-block:: text

     2    4.02   54.69   75.99   75.99 v u_address.u_taps.tap_face[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    9.18  105.51   56.74  132.73 ^ _0759_/Y (INVx1_ASAP7_75t_SL)
     1    7.83   66.52   83.96  216.69 ^ load_slew1941/Y (BUFx2_ASAP7_75t_R)
     1    7.82   93.60   74.07  290.77 v rebuffer2248/Y (INVx1_ASAP7_75t_R)
     1    7.90  133.39   97.89  388.66 ^ rebuffer2249/Y (INVx1_ASAP7_75t_R)
     1    5.68   41.54   58.98  447.63 ^ output1809/Y (BUFx2_ASAP7_75t_L)

The projection paths start at the reciprocal's ``out_side[43]``, which fans out to 21 and then 15 loads, and end
after four full adders and a carry chain of MAJ cells, 780 ps against 772 ps required. Their launch is the
reciprocal-to-projection crossing that the plan names for useful skew.

Thresholds at placement
-----------------------

.. list-table:: Share of cells by threshold at placement, flops included (all flops are LVT)
   :header-rows: 1

   * - Unit
     - Cells
     - RVT
     - LVT
     - SLVT
   * - reciprocal
     - 4,650
     - 45.2%
     - 46.6%
     - 8.1%
   * - projection
     - 4,083
     - 31.5%
     - 54.2%
     - 14.3%
   * - quad LOD
     - 7,000
     - 47.8%
     - 46.4%
     - 5.8%
   * - filter
     - 9,479
     - 52.1%
     - 40.2%
     - 7.7%
   * - address control
     - 379
     - 14.5%
     - 75.5%
     - 10.0%
   * - tap generator
     - 1,771
     - 66.1%
     - 32.6%
     - 1.3%
   * - whole block
     - 36,531
     - 50.6%
     - 42.8%
     - 6.6%

Release 1.0's placement had 57.1% RVT, 35.7% LVT and 7.1% SLVT.

Next fixes
----------

1. Synthesis with LVT as the base threshold and SLVT on the worst cones, RVT left out. This is the plan's first
   step, and the arithmetic stages have little room at placement.
2. Let the repair after the clock tree take the tap outputs and the projection. At release 1.0 that repair gained
   10 to 30 ps per stage, and the ``tap_face[4]`` path needs buffering and sizing rather than logic.
3. Useful skew on the reciprocal-to-projection crossing only if the projection stays negative after the tree.
4. The tap generator under the tap pins only if the tap outputs stay negative after the tree.
5. The address control's descriptor lookup from ``req_desc`` has +22.2 ps here. We move it a stage in RTL only if
   the routed layout misses there.

What came of each is in the closure record of the grade.
