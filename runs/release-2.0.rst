Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is a third layout of release 1.1's function, closed with ``clk`` at 833 ps for a faster part of the
texture processor. It is a drop-in replacement for release 1.1: the same outline, ports, pin shapes, pin order and
M9 straps. ``grade-first-placement.rst`` records its first placement, ``grade-closure.rst`` each class of fix and
``grade-power-grid.rst`` the grid. This record holds the runs that judged the final layout, built with ``make
grade-final`` at 8 threads from the inputs of 24b87ef (clock root delay, release 1.1's pins, the grade's grid). Its
figures were committed in 41aa715. The grade's source is its own copy (``grade/``), which holds the release 1.0
files with the release 1.1 patches, no patch of its own, and a design file at 0.833 ns. Its flow settings are those
of ``flow/config_1g2.mk``, and its limits stand in ``signoff/tmu_1g2.limits.toml``.

.. image:: release-2.0.png
   :width: 480px
   :alt: Routed layout of the 1.2 GHz grade, SRAM row along the north edge

The picture is ``build/grade/flow/final.png`` of that build.

Whole sign-off
--------------

``signoff run signoff/tmu_1g2.toml --record`` on the final DEF and GDS, the grade's synthesized netlist and release
1.1's final DEF as the frozen start, at 8 threads, wrote the ``tmu_1g2`` rows of ``signoff.csv``:

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       5 of 5 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of that run:

::

    setup/func/SS    0.030207 ns, req_quad[1] to u_address.u_control.u_descriptor_gate.u_cell/ENA
    setup/shift/SS   0.013024 ns, scan_en to u_address.u_recip.u_stage3_gate.u_cell/SE
    hold/func/FF     0.008869 ns, apb_pwdata[19] to u_apb.hold_data[19]$_DFFE_PP_/D
    hold/func/SS     0.029899 ns, u_filter.u_store.g_bank[0].address[6]$_DFF_P_/QN to ...g_bank[5].write_data[26]$_DFF_P_/SI
    port_skew/func/SS/clk  0.011408 ns (at most 0.04165), mean 0.2596; 0 of 590 port registers over
    drop/VDD         1.3546 % (at most 1.45), 9.48 mV at u_filter.u_store.u_sram_5.u_macro
    drop/VSS         1.3486 % (at most 1.45), 9.44 mV at u_filter.u_store.u_sram_3.u_macro
    total            57.07 mW on the run test=workload,case=workload, mode func, corner TT
    frozen           ports, pins, pin_order, outline, layer/M9: 0 changes
    goals            throughput 100 (at least 99.9), request to tap 24 (at most 26),
                     grant to result 12 (at most 13), die area 16904 (at most 16904)
    mutants          all 100 % (30 of 30 caught, 3 set aside by rule), control 100 % (20 of 20)
    coverage         lines 99.875 %, branches 99.492 %

The notes say what was left out or estimated, as for the releases before. The SRAM has a typical timing view only
and no layout, so paths through it, power and IR drop are estimates, and DRC and LVS take it as a black box with
its LEF pins. The DRC deck ran on 36 of the die's 176 windows, and 11,503 markers lie in 16 rules that stock blocks
break too. The rtl check leaves 1,175 of 23,097 compare points to 20,000 random cycles; the project's own
equivalence proof below covers the routed netlist in full. The workload run clocks ``clk`` at 0.834 ns, since the
bench's clock rounds to the picosecond, and sign-off judges the mode at 0.833 ns.

Own checks
----------

The checks that ``make signoff-1g2`` runs after the sign-off, on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checks``: clock at SS (insertion, skew; limits 350 and 80 ps)
     - pass, 298.6 ps and 54.9 ps (typical 221.0 and 38.5, fast 176.1 and 28.8)
   * - ``make checks``: threshold mix
     - pass, 38,054 logic cells: LVT 15,876, RVT 18,560, SLVT 3,618 (9.5%, limit 35%)
   * - ``make checks``: worst slack per stage (``check-stages``)
     - pass, no stage negative; tightest the filter +25.6 and the projection +26.2 ps
   * - ``make checks``: netlist against RTL under X, scan shift simulation
     - pass
   * - ``make check-floorplan``
     - all pass (outline, utilization 56.5%, SRAM row, layers, 17 chains of 7,501 flops)
   * - ``make grade-equiv`` (routed netlist against the copy's RTL)
     - EQUIVALENT
   * - ``make check-arrival`` against release 1.1's final database
     - pass; ``clk`` +5.5 / +2.8 ps at SS and +3.0 / +1.2 ps at FF, ``pclk`` within 2 ps
   * - ``make grade-pin-list``
     - pass, ``grade/pins_1_1.txt`` holds release 1.1's 613 signal pins
   * - ``make hold-buffers``
     - 2,542 hold buffers (release 1.0: 3,046)

Sign-off's own mean arrivals agree: ``clk`` 259.6 ps at SS and 152.9 ps at FF against release 1.1's 258.2 and
152.9 ps, ``pclk`` 61.1 and 36.0 ps against 61.8 and 36.6 ps.

Views
-----

``make views`` built the views of all three layouts and checked them. The grade's are in ``build/views-1g2``:

::

    views: tmu.lef 155.736 x 108.54 um, 615 pins (613 signal), 770 obstructions, 34 supply straps above M7 covered
    views: ss clock-to-output 145.9 to 501.2 ps, clk latency 274.7 ps
    views: ff clock-to-output 79.3 to 281.1 ps, clk latency 163.3 ps
    views: LEF and timing models pass
    views: GDS tmu.gds lies within the obstructions and pins of tmu.lef on 9 layers, 1252684 shapes, ...
    views: tmu_ss.lib times every port within 2.0 ps of the flat block, presetn, rst_n left out
    lef-pins: build/views-1g2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use,
      layers and shapes) and its size, 155.736 x 108.54 um

Release 1.1's views give a ``clk`` latency of 266.4 ps at SS and 156.5 ps at FF.

The release layouts
-------------------

With the grade's files in place, ``make release-1.0-compare`` and ``make release-1.1-compare`` rebuilt the release
commits (319876c and 98d8782) in folders of their own:

::

    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's

Worst paths
-----------

``make worst-paths`` with the grade's database and sign-off's extraction (``PATHS_DB=build/grade/flow/final.odb
PATHS_SIGNOFF=build/be/signoff-1g2``), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Depth
   * - setup, SS
     - +30.6
     - ``req_quad[1]`` (450 ps outside)
     - the descriptor clock gate of the address control
     - 6 cells, 156 ps
   * - setup, SS
     - +32.6
     - ``u_recip.out_side[40]``
     - ``u_project.stage1_sc_low[31]``
     - 20 cells, 732 ps
   * - setup, SS
     - +33.0
     - ``u_blend.filled_texels[14]``
     - ``u_blend.product_high[99]``
     - 17 cells, 724 ps
   * - hold, FF
     - +8.8
     - ``apb_pwdata[19]``
     - ``u_apb.hold_data[19]``
     - 2 cells
   * - hold, FF
     - +9.0
     - ``apb_pwdata[6]``
     - ``u_apb.hold_data[6]``
     - 2 cells
   * - hold, FF
     - +9.2
     - ``apb_pwdata[3]``
     - ``u_apb.hold_data[3]``
     - 2 cells

The worst function path is a request port into the address control's clock gate, whose enable samples the quad's
descriptor. The arithmetic stages follow within 3 ps. Hold is bound by the APB inputs, as in release 1.0. The unit
picture (``make unit-picture`` on the same database) shows the regions of release 1.0 with the grade's netlist:

.. image:: release-2.0-units.png
   :width: 720px
   :alt: Cells of the grade coloured by unit

Release run
-----------

Release 2.0 is commit 41aa715. A clean checkout of it ran ``make release`` with an empty HOME at 8 threads. It
rebuilt the three layouts from synthesis, signed each off at the release bars, ran the own checks and the
proofs, rebuilt the release 1.0 and 1.1 commits for the compares, and built and checked the views of all three. It
ended with exit status 0 after 5,447 s (91 minutes):

::

    SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check-floorplan: all pass
    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check-floorplan: all pass
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check-floorplan: all pass
    check-arrival slow: pass, every difference within 10 ps
    check-arrival fast: pass, every difference within 10 ps
    grade-pin-list: grade/pins_1_1.txt holds release 1.1's 613 signal pins
    lef-pins: build/views-1g2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use, layers
      and shapes) and its size, 155.736 x 108.54 um

``record`` passed 21 of 21 items in each sign-off, so every recorded figure of the three layouts was met again, and
the three equivalence proofs found each routed netlist equal to its RTL (the checker's lines are in
``tools/log_excerpts.rst``). The lock is not applicable outside the project's
folder. The grade's final DEF of the clean checkout equals the one above byte for byte, and its GDS compares equal
(``strmcmp``).

A second clean checkout of 41aa715 ran ``.ci/run`` with an empty HOME at the same time: ``11 passed, 0 failed`` in
1,118 s (19 minutes), the grade's five steps among them. Later commits change documents, run records and tool
notes, and add the grade's spare list and its make target, none of which changes a layout.

In the project's folder, where the lock is compared, ``make signoff`` at 3b92b24, whose layout inputs are those of
24b87ef, rebuilt nothing and ran the three sign-offs and their own checks in 3,902 s, ending with exit status 0:

::

    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmu-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmu_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
