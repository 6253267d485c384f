Release 2.1, power recovery of the 1.2 GHz grade
================================================

Release 2.1 is release 2.0 with a clock gate in front of each SRAM and each descriptor entry, closed with ``clk``
at 833 ps against the grade's limits and a ceiling of 46.0 mW on the workload. It replaces release 2.0 with the
same outline, ports, pin shapes, pin order and M9 straps. ``power-first-tree.rst`` records its first placement and
tree and ``power-split.rst`` where the power went. This record holds the runs that judged the final layout, built
with ``make power-final`` at 8 threads from the inputs of eeeb411. Its figures were committed in e8dbe47.

256 blocks of release 2.0 draw about 14.6 W on the workload, more than the faster part's texture processor can
spend, so release 2.1 must draw at most 46.0 mW each. Its source is the grade's copy with the patches in
``power/``, its flow settings are the grade's with those of ``flow/config_2_1.mk``, and its limits stand in
``signoff/tmu_2_1.limits.toml``.

.. image:: release-2.1.png
   :width: 480px
   :alt: Routed layout of release 2.1, SRAM row along the north edge

The picture is ``build/power/flow/final.png`` of that build.

Whole sign-off
--------------

``make signoff-2.1 SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/tmu_2_1.toml --record`` on the final DEF and
GDS, release 2.1's synthesized netlist and release 2.0's final DEF as the frozen start, at 8 threads, and wrote the
``tmu-2.1`` rows of ``signoff.csv``:

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written
    SIGNOFF PASS tmu-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That run's parent make was stopped by mistake while the sign-off went on, so its own checks did not follow it. The
same source copy was rebuilt once during the run, with identical contents, by another make in the same folder.
The own checks below were run on the same database afterwards, and the release run further down repeats the whole
sign-off and the own checks from a clean checkout.

Items of that run:

::

    setup/func/SS    0.027908 ns, u_address.u_recip.out_recip[2] to u_address.u_project.stage1_sc_low[12]
    setup/shift/SS   0.012519 ns, scan_en to u_address.u_control.u_descriptor_gate.u_cell/SE
    hold/func/FF     0.008316 ns, apb_pwdata[18] to u_apb.hold_data[18]$_DFFE_PP_/D
    hold/func/SS     0.030821 ns, u_filter.u_arbiter.grant_slot[5] to u_filter.u_arbiter.grant_slot[12]/SI
    port_skew/func/SS/clk  0.0084905 ns (at most 0.04165), mean 0.2528; 0 of 588 port registers over
    drop/VDD         1.0096 % (at most 1.45), 7.07 mV at u_filter.u_store.u_sram_5._055_
    drop/VSS         1.1204 % (at most 1.45), 7.84 mV at hold3765
    total            42.18 mW on the run test=workload,case=workload, mode func, corner TT
    frozen           ports, pins, pin_order, outline, layer/M9: 0 changes
    goals            throughput 100 (at least 99.9), request to tap 24 (at most 26),
                     grant to result 12 (at most 13), die area 16904 (at most 16904),
                     power_mw 42.179 (at most 46)
    mutants          all 93.333 % (28 of 30 caught, 3 set aside), control 100 % (20 of 20)
    coverage         lines 99.875 %, branches 99.491 %

The notes say what was left out or estimated, as for the releases before. Paths through the SRAM, the power and
the IR drop are estimates, since the SRAM has a typical timing view and no layout. The DRC deck ran on 36 of the
die's 176 windows, and 12,218 markers lie in 13 rules that stock blocks break too. The rtl check leaves 1,183 of
23,105 compare points to 20,000 random cycles. The project's own equivalence proof covers the routed netlist in
full. The mutant check's two survivors are taken up in ``power-split.rst``.

Own checks
----------

On the same database (``build/power/flow/final.odb``), with release 2.1's settings:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``, SS (insertion, skew; limits 350 and 80 ps)
     - pass, 291.9 ps and 51.5 ps (typical 213.6 and 33.3, fast 169.3 and 22.8); 7,486 registers and 8
       SRAMs, all 8 behind clock gates, 550 buffers and inverters, 116 gates
   * - ``make check-vt``
     - pass, 37,661 logic cells: LVT 16,371, RVT 18,153, SLVT 3,137 (8.3%, limit 35%)
   * - ``make check-stages``
     - pass, no stage negative; tightest the projection +22.2 and the address control +23.0 ps
   * - ``make check-arrival`` against release 1.1's final database
     - pass; ``clk`` -2.5 / -4.1 ps at SS and -0.1 / -1.3 ps at FF (budget reference / port registers),
       ``pclk`` -2.8 and -1.3 ps
   * - ``make hold-buffers``
     - 2,514 hold buffers, 75 of them on SRAM inputs (release 2.0: 2,542 and 112)
   * - ``make check-desc-reset`` on release 2.1's table
     - ``DESC-RESET PASS: 16 entries cleared by a reset of 4 cycles and of 1 cycle``
   * - ``make power-spare-list``
     - 396 spares free, 0 in use, 33 tie cells

Worst paths
-----------

``make worst-paths`` with release 2.1's settings and database and sign-off's extraction of the record run, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Depth
   * - setup, SS
     - +23.7
     - ``req_desc[3]`` (450 ps outside)
     - ``u_control.out_log2_size[0]``
     - 9 cells, 267 ps
   * - setup, SS
     - +26.4
     - ``req_desc[3]``
     - ``u_control.out_min_level[2]``
     - 8 cells, 262 ps
   * - setup, SS
     - +27.8
     - ``u_recip.out_recip[2]``
     - ``u_project.stage1_sc_low[12]``
     - 19 cells, 731 ps
   * - hold, FF
     - +8.2
     - ``apb_pwdata[18]``
     - ``u_apb.hold_data[18]``
     - 2 cells
   * - hold, FF
     - +8.9
     - ``apb_pwdata[19]``
     - ``u_apb.hold_data[19]``
     - 2 cells
   * - hold, FF
     - +9.0
     - ``apb_paddr[5]``
     - ``u_apb.hold_index[3]``
     - 2 cells

The layout tool's timer takes the mean clock arrival at another reference register than sign-off does, so its
worst setup paths are the descriptor request port into the address control, 4 ps under sign-off's worst, which is
the projection's. Hold is bound by the APB inputs, as in the earlier releases. The unit picture (``make
unit-picture`` on the same database) shows the regions of release 1.0 with release 2.1's netlist:

.. image:: release-2.1-units.png
   :width: 720px
   :alt: Cells of release 2.1 coloured by unit

Views
-----

``make views-2.1`` built release 2.1's views in ``build/views-2.1`` and checked them:

::

    views: tmu.lef 155.736 x 108.54 um, 615 pins (613 signal), 783 obstructions, 34 supply straps above M7 covered
    views: ss clock-to-output 148.6 to 489.0 ps, clk latency 270.4 ps
    views: ff clock-to-output 80.8 to 277.3 ps, clk latency 157.4 ps
    views: LEF and timing models pass
    views: GDS tmu.gds lies within the obstructions and pins of tmu.lef on 9 layers, 1250757 shapes, ...
    views: tmu_ss.lib times every port within 2.0 ps of the flat block, presetn, rst_n left out
    views: tmu_ff.lib times every port within 2.0 ps of the flat block, presetn, rst_n left out
    lef-pins: build/views-2.1/tmu.lef has the 615 pins of build/views-1g2/tmu.lef (names, direction, use,
      layers and shapes) and its size, 155.736 x 108.54 um

Release 2.0's views give a ``clk`` latency of 274.7 ps at SS and 163.3 ps at FF.

Sign-off of all four layouts
----------------------------

In the project's folder, where the lock is compared, ``make signoff`` at 89fcc8c, whose layout inputs are those of
eeeb411, rebuilt the release layouts where their stamps had changed, ran the four sign-offs and their own checks,
and rebuilt the release 1.0, 1.1 and 2.0 commits for the compares, in 102 minutes at 8 threads, beside the release
run below:

::

    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check-arrival slow: pass, every difference within 10 ps
    check-arrival fast: pass, every difference within 10 ps
    release 2.0 (41aa715) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    DESC-RESET PASS: 16 entries cleared by a reset of 4 cycles and of 1 cycle
    check-arrival slow: pass, every difference within 10 ps
    check-arrival fast: pass, every difference within 10 ps

``lock`` passed and ``record`` passed 21 of 21 items in each of the four. The clock, threshold and stage checks, the
four-state and scan shift simulations and the floorplan check passed on all four layouts, and the four equivalence
proofs found each routed netlist equal to its RTL (the checker's lines are in ``tools/log_excerpts.rst``).

Release run
-----------

Release 2.1 is commit 89fcc8c, whose layout inputs are those of eeeb411 and whose figures were recorded in e8dbe47.
A clean checkout of it ran ``make release`` with an empty HOME at 8 threads, beside the ``make signoff`` above. It
rebuilt the four layouts from synthesis, signed each off at the release bars, ran the own checks and the proofs,
rebuilt the release 1.0, 1.1 and 2.0 commits for the compares, and built and checked the views of all four, in
7,294 s (122 minutes). Its exit status was not kept, but no step printed a failure, every sign-off passed, and
each of the four view checks wrote its report, which it does only when every check passed:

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
    check-arrival slow: pass, every difference within 10 ps
    check-arrival fast: pass, every difference within 10 ps
    lef-pins: build/views-1g2/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use, layers
      and shapes) and its size, 155.736 x 108.54 um
    lef-pins: build/views-2.1/tmu.lef has the 615 pins of build/views-1g2/tmu.lef (names, direction, use, layers
      and shapes) and its size, 155.736 x 108.54 um

``record`` passed 21 of 21 items in each sign-off, the own checks (clock, threshold mix, stages, four-state and
scan shift simulations, floorplan) passed on all four layouts, and the four equivalence proofs found each routed
netlist equal to its RTL. The lock is not applicable outside the project's folder. Release 2.1's final DEF of the clean
checkout equals the one above byte for byte, and its GDS compares equal (``strmcmp``).

CI
--

A clean checkout of 89fcc8c ran ``.ci/run`` with an empty HOME before the two runs above, with the machine
otherwise idle: ``12 passed, 0 failed`` in 11 min 47 s. The run before it, at e8dbe47, failed one step, the
grade's proof of its synthesized netlist, which has no scan ports (``12 passed, 1 failed``, 12 min 19 s). That
step left CI, and ``make signoff`` proves the grade's routed netlist.
