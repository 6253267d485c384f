Release 1.2, power recovery of the 1.0 GHz part
===============================================

Release 1.2 is release 1.1's function with release 2.1's SRAM and descriptor-entry clock gates, closed with ``clk``
at 1.0 ns against release 1.1's limits, an own IR drop of at most 1.60% and a ceiling of 40.0 mW on the workload. It
replaces release 1.1 with the same outline, ports, pin shapes, pin order and M9 straps. Its source is release 2.1's
RTL in a copy of its own (``base/base.mk``) with a design file at 1.0 ns, its flow settings are release 1.0's with
those of ``flow/config_1_2.mk``, and its limits stand in ``signoff/tmu_1_2.limits.toml``.
``base-first-tree.rst`` records its first placement and tree and ``base-power-split.rst`` where the power went. The
first routed layout, built with ``make base-final`` at 8 threads from the inputs of d4bc461, passed every check, and
this record holds the runs that judged it. Its figures were committed in 43770e3.

.. image:: release-1.2.png
   :width: 480px
   :alt: Routed layout of release 1.2, SRAM row along the north edge

The picture is ``build/base/flow/final.png`` of that build.

Whole sign-off
--------------

``make signoff-1.2 SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/tmu_1_2.toml --record`` on the final DEF and
GDS, release 1.2's synthesized netlist and release 1.1's final DEF as the frozen start, at 8 threads, and wrote the
``tmu-1.2`` rows of ``signoff.csv``. The run before it, without ``--record``, gave the same figures and failed only
the record, which had no row yet.

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS tmu-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of that run:

::

    setup/func/SS    0.032148 ns, u_filter.u_blend.filled_texels[74] to u_filter.u_blend.product_low[139]
    setup/shift/SS   0.007129 ns, scan_en to u_apb.owner_in_access$_SDFFE_PP0P_/SE
    hold/func/FF     0.008522 ns, apb_paddr[4] to u_apb.hold_index[2]$_DFFE_PP_/D
    hold/func/SS     0.031637 ns, u_filter.u_store.g_bank[0].write_data[17] to g_bank[0].write_data[19]/SI
    port_skew/func/SS/clk  0.011895 ns (at most 0.05), mean 0.2542; 0 of 592 port registers over
    drop/VDD         1.1493 % (at most 1.6), 8.04 mV at u_filter.u_store.u_sram_5.u_macro
    drop/VSS         1.1479 % (at most 1.6), 8.04 mV at u_filter.u_store.u_sram_3.u_macro
    total            38.6 mW on the run test=workload,case=workload, mode func, corner TT
    frozen           ports, pins, pin_order, outline, layer/M9: 0 changes
    goals            throughput 100 (at least 99.9), request to tap 24 (at most 26),
                     grant to result 12 (at most 13), die area 16904 (at most 16904),
                     power_mw 38.602 (at most 40)
    mutants          all 93.333 % (28 of 30 caught, 3 set aside), control 100 % (20 of 20)
    coverage         lines 99.875 %, branches 99.491 %

The notes say what was left out or estimated, as for the releases before. Paths through the SRAM, the power and
the IR drop are estimates, since the SRAM has a typical timing view and no layout. The DRC deck ran on 36 of the
die's 176 windows, and 12,595 markers lie in 14 rules that stock blocks break too. Sixteen more draws of windows
are recorded in ``drc-draws.rst``. The rtl check leaves 1,182 of 23,105 compare points to 20,000 random cycles, and
the project's own equivalence proof covers the routed netlist in full. The mutant draw is release 2.1's, since the
RTL is the same, and leaves the same two survivors. Mutant 7 is caught by ``make check-desc-reset`` and mutant 10 by
``make check-shared-slots``, both part of ``make signoff-1.2`` (``tests/mutants/README.rst``). The locked bench
still misses both, so sign-off lists them.

Own checks
----------

On the same database (``build/base/flow/final.odb``), with release 1.2's settings, as ``make signoff-1.2`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``, SS (insertion, skew; limits 350 and 80 ps)
     - pass, 289.7 ps and 48.5 ps (typical 211.8 and 31.4, fast 169.9 and 23.6); 7,486 registers and 8
       SRAMs, all 8 behind clock gates, 534 buffers and inverters, 116 gates
   * - ``make check-vt``
     - pass, 37,664 logic cells: LVT 13,888, RVT 21,780, SLVT 1,996 (5.3%, limit 35%)
   * - ``make check-stages``
     - pass, no stage negative; tightest the filter's blend +26.6 ps and the quad LOD +30.0 ps
   * - ``make check-floorplan``
     - all pass; 16 chains of 465 or 466 flops on ``clk`` and one of 54 on ``pclk``
   * - four-state and scan shift simulations
     - ``XCHECK PASS`` (1,347 cycles, 7,471 output samples, 0 unknown), ``SCAN PASS`` through all 17 chains
   * - ``make base-equiv`` on the routed netlist
     - equal to the RTL (checker's lines in ``tools/log_excerpts.rst``)
   * - ``make check-arrival`` against release 1.1's final database
     - pass; ``clk`` -0.9 / -0.6 ps at SS and -0.1 / +0.0 ps at FF (budget reference / port registers),
       ``pclk`` within 0.1 ps; 576 of 576 ``clk`` port registers
   * - ``make check-desc-reset`` on release 1.2's table
     - ``DESC-RESET PASS: 16 entries cleared by a reset of 4 cycles and of 1 cycle``
   * - ``make check-shared-slots`` on release 1.2's RTL
     - ``SHARED-SLOTS PASS``, 296 grants and 296 results
   * - ``make hold-buffers``
     - 3,022 hold buffers, 165 of them on SRAM inputs (release 1.1: 3,046 and 160)
   * - ``make base-spare-list``
     - 396 spares free, 0 in use, 33 tie cells (``doc/spare_cells_1_2.csv``)
   * - ``make shift-enable``
     - worst +7.0 ps at ``u_address.u_face.u_stage_gate`` SE, by the flow's extraction

Worst paths
-----------

``make worst-paths`` with release 1.2's database and sign-off's extraction of the record run, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Depth
   * - setup, SS
     - +32.1
     - ``u_blend.filled_texels[74]``
     - ``u_blend.product_low[139]``
     - 26 cells, 883 ps
   * - setup, SS
     - +33.3
     - ``u_blend.filled_texels[102]``
     - ``u_blend.product_high[79]``
     - 22 cells, 883 ps
   * - setup, SS
     - +35.9
     - ``u_quad.axis[0].difference_v[18]``
     - ``u_quad.axis[0].cross_v[19]``
     - 22 cells, 885 ps
   * - hold, FF
     - +8.4
     - ``apb_paddr[4]``
     - ``u_apb.hold_index[2]``
     - 2 cells
   * - hold, FF
     - +8.7
     - ``apb_paddr[3]``
     - ``u_apb.hold_index[1]``
     - 2 cells
   * - hold, FF
     - +8.7
     - ``apb_pwdata[16]``
     - ``u_apb.hold_data[16]``
     - 2 cells

Setup is bound by the filter's blend multiplier and the quad LOD's cross products, whose capturing registers are
clocked about 40 ps before the launching ones, and hold by the APB inputs, as in the earlier releases. The unit picture (``make unit-picture``
on the same database) shows the regions of release 1.0 with release 1.2's netlist:

.. image:: release-1.2-units.png
   :width: 720px
   :alt: Cells of release 1.2 coloured by unit

Views
-----

``make views-1.2`` built release 1.2's views in ``build/views-1.2`` and checked them:

::

    views: tmu.lef 155.736 x 108.54 um, 615 pins (613 signal), 777 obstructions, 34 supply straps above M7 covered
    views: ss clock-to-output 148.7 to 571.5 ps, clk latency 268.3 ps
    views: ff clock-to-output 80.5 to 301.4 ps, clk latency 158.1 ps
    views: LEF and timing models pass
    views: GDS tmu.gds lies within the obstructions and pins of tmu.lef on 9 layers, 1242760 shapes, ...
    views: tmu_ss.lib times every port within 2.0 ps of the flat block, presetn, rst_n left out
    views: tmu_ff.lib times every port within 2.0 ps of the flat block, presetn, rst_n left out
    lef-pins: build/views-1.2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use,
      layers and shapes) and its size, 155.736 x 108.54 um

Release 1.1's views give a ``clk`` latency of 266.4 ps at SS and 156.5 ps at FF.

Sign-off of all five layouts
----------------------------

A clean checkout of 861e99d in a folder beside the project's, where the lock is compared, ran ``make signoff`` with
an empty HOME at 8 threads. It rebuilt the five layouts from synthesis, ran the five sign-offs and their own checks,
and rebuilt the release 1.0, 1.1, 2.0 and 2.1 commits for the compares, in 10,656 s (178 minutes), beside the
release run below and, for its first two hours, sixteen DRC draws at four threads. Its exit status was 0.

::

    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 2.0 (41aa715) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 2.1 (89fcc8c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff exit status 0, 10656 s

``lock`` passed and ``record`` passed 21 of 21 items in each of the five. The clock, threshold and stage checks, the
four-state and scan shift simulations and the floorplan check passed on all five layouts, the five equivalence
proofs found each routed netlist equal to its RTL, the arrival checks of the grade, release 2.1 and release 1.2 passed at both
corners, and the descriptor reset and shared-slot benches passed on the RTL of releases 2.1 and 1.2.

Release run
-----------

Release 1.2 is commit 861e99d, whose layout inputs are those of d4bc461 and whose figures were recorded in 43770e3.
A clean checkout of it ran ``make release`` with an empty HOME at 8 threads, beside the ``make signoff`` above. It
rebuilt the five layouts from synthesis, signed each off at the release bars, ran the own checks and the proofs,
rebuilt the release 1.0, 1.1, 2.0 and 2.1 commits for the compares, and built and checked the views of all five, in
10,753 s (179 minutes). Its exit status was 0.

::

    SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    grade-pin-list: grade/pins_1_1.txt holds release 1.1's 613 signal pins
    release 2.0 (41aa715) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-2.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    DESC-RESET PASS: 16 entries cleared by a reset of 4 cycles and of 1 cycle
    SHARED-SLOTS PASS
    release 2.1 (89fcc8c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    DESC-RESET PASS: 16 entries cleared by a reset of 4 cycles and of 1 cycle
    SHARED-SLOTS PASS
    check-arrival slow: pass, every difference within 10 ps
    check-arrival fast: pass, every difference within 10 ps
    lef-pins: build/views-1g2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (...)
    lef-pins: build/views-2.1/tmu.lef has the 615 pins of build/views-1g2/tmu.lef (...)
    lef-pins: build/views-1.2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use, layers
      and shapes) and its size, 155.736 x 108.54 um
    make release exit status 0, 10753 s

``record`` passed 21 of 21 items in each sign-off, the own checks passed on all five layouts, the five equivalence
proofs found each routed netlist equal to its RTL, and each of the five view checks wrote its report, which it does only when
every check passed. The lock is not applicable outside the project's folder. Release 1.2's final DEF from both
clean checkouts equals the one above byte for byte, and their GDS compare equal (``strmcmp``).

The review of the plan expected about 155 to 170 minutes for ``make release`` and 140 to 150 for ``make signoff``.
Side by side, and with the DRC draws for part of the time, they took 179 and 178.

CI
--

A clean checkout of 861e99d ran ``.ci/run`` with an empty HOME before the two runs above, while DRC draws ran at
four threads beside it: ``17 passed, 0 failed`` with exit status 0, in 13 min 21 s. The new steps are release 1.2's
lock, design and bench checks on its copy, its flow through placement, the proof of its placed netlist, its early
sign-off and its floorplan check. Release 2.1's step runs the shared-slot bench too.
