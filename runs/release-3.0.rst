Release 3.0, area recovery of the 1.0 GHz part
==============================================

Release 3.0 is release 1.2's function at the ports, cycle for cycle, in an outline of its own: die 143.208 x 100.440
um (14,383.8 um2) against release 1.2's 16,903.6 um2 and a ceiling of 16,000 um2. Its RTL is release 1.2's copy with
the modules of ``area/rtl/`` over it, frozen at 591b943 and rewritten at 55449b0 with the same netlist, its flow
settings are release 1.2's with those of ``flow/config_3_0.mk``, and its limits stand in
``signoff/tmu_3_0.limits.toml``. The record "Release 3.0: first placement and clock tree" (``area-first-tree.rst``)
holds the first placement and trees. This record holds the runs that judged the routed layouts, the failed ones
included, and the figures of the passing layout beside release 1.2's.

.. image:: release-3.0.png
   :width: 480px
   :alt: Routed layout of release 3.0, SRAM row along the north edge

The picture is ``build/area/flow/final.png``, drawn by ``make area-final`` from the inputs of 5417a42, the layout
that passed. ``make signoff-3.0`` at the release commit 3776ad4 drew it again byte-equal.

Release 3.0 was first built and committed on an earlier machine, which was replaced before its commits were kept.
The commits that the runs below name up to the closing run (591b943, 55449b0, 462f42d, 407492a, 5417a42, bff90d7
and c1873b7) are therefore not in this repository's history. Their files, as they stood at the last of them, were
committed again as d68cbf8 to 3776ad4. At 3776ad4, ``make signoff-3.0`` in the project's folder and ``make release``
from a clean checkout (section "Release run") rebuilt the final layout and gave the figures recorded in
``signoff.csv`` exactly, which sign-off's record check compares.

The runs in order
-----------------

Design check of the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's function checks on release 3.0's copy (lock, design, bench, coverage and mutants, the set of CI's
release 3.0 step) refused the RTL as frozen at 591b943::

    FAIL  design       13 of 14 items passed, 33 s
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside:
                 /var/cache/tmu/build/area/source/rtl/tmu_quad_lod.v:193 `ifndef SYNTHESIS
    SIGNOFF FAIL tmu-3.0 (not signed off): 4 passed; failed: design; not run: gatesim, size, ...

The sample ring's bound was written as a block behind a synthesis switch, so the simulator and synthesis read
different code. Commit 55449b0 writes it as a plain assertion, which every tool reads alike, and moves the blend's
row, column and rounding units into files of their own. The netlist stayed byte-equal, and the bench, coverage and
mutants passed in the same run, with the survivors 8 and 31 described below.

First placement and trees
~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement missed setup by 22.3 ps with ideal clocks, and the tree step's repair closed it (+31.1 ps
after the tree, +8.1 ps hold). Three trees were built on it. Aimed at their own input registers, the SRAMs took
fewer hold buffers on their inputs but came up to 120 ps ahead of the latest registers, and the routed layout
failed the specification's 80 ps skew (90.1 ps at SS). Release 3.0 therefore keeps release 1.2's aim (407492a). A
first start of ``make signoff-3.0`` on the layout with the other aim was stopped after its lock check and gave no
verdict. The figures are in "Release 3.0: first placement and clock tree".

First routed layout, IR drop failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-3.0`` on the routed layout of 407492a's inputs, without ``--record``, passed 28 checks and failed two.
The report folder was later overwritten by the passing run, so the lines come from the run's log::

    PASS  slack        42 of 42 items passed, 196 s
    PASS  power        4 of 4 items passed, 701 s
    FAIL  ir           0 of 2 items passed, 849 s
            fail drop/VDD: 2.9136 % (at most 1.6), 20.4 mV at u_filter.u_store._1858_ (23.814, 98.01)
            fail drop/VSS: 3.2336 % (at most 1.6), 22.6 mV at input1154 (23.787, 97.2)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmu-3.0: run once with --record, and commit it
    figures: ... die_area_um2=14384 cell_area_um2=4564.1 power_mw=37.523 setup_slack_ns=0.006712
             hold_slack_ns=0.008443 ...
    SIGNOFF FAIL tmu-3.0 (not signed off): 28 passed; failed: ir, record; not applicable: antenna, rebuilt, ...

The record failed only because the level had no row yet. The own checks of that run passed (insertion 253.2 ps and
skew 44.8 ps at SS, SLVT 5.4%, every stage positive, floorplan check, four-state and scan shift simulations, the
proofs and benches), and the area tables counted 1,976 hold buffers, 219 of them on SRAM inputs.

Both worst points lie in the top rows just west of the SRAM row, which then started at x = 25.14 um. The floorplan
kept release 1.0's strip of 21.6 um east of the SRAM row, and on the narrower die the cell rows that end at the
row's west end stopped 10.7 um short of the nearest M5 strap pair of the core grid, so they were fed only through
their M2 rails. Commit 5417a42 sets ``TAP_STRIP = 21.114`` in ``flow/config_3_0.mk``, which moves the row 0.486 um
east (x = 25.62 to 119.93 um), so that the rows at both of its ends stand just past an M5 strap pair. The pin list
was written again for the row (``make area-pin-list``), and the layout was built again with ``make area-final``.
Before the whole sign-off, sign-off's IR check alone on that layout (``signoff run ... --only ir``) passed::

    PASS  ir           2 of 2 items passed, 385 s
    SIGNOFF PARTIAL tmu-3.0 (not signed off): 1 passed; not run: lock, design, bench, ...

In the flow, the new layout had +1.1 ps of setup after placement with ideal clocks, +28.0 ps of setup and +8.1 ps of
hold after the tree, and +34.8 ps and +8.6 ps at the last stage.

Closing run
~~~~~~~~~~~

``make signoff-3.0``, with ``--record`` in its sign-off flags, ran ``signoff run signoff/tmu_3_0.toml`` on the final
DEF and GDS of 5417a42's inputs, with release 3.0's synthesized netlist and release 1.2's final DEF as the frozen
start, and wrote the ``tmu-3.0`` rows of ``signoff.csv``, committed in bff90d7. The DEF and GDS that the report
names are the ones in ``build/area/flow`` that the tables below read (same sha256).

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu-3.0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of that run (``build/be/signoff-3.0/report.json``):

::

    setup/func/SS    0.043109 ns, u_address.u_recip.out_recip[2] to u_address.u_project.stage1_tc_low[27]
    setup/shift/SS   0.020303 ns, scan_en to u_address.u_recip.u_stage2_gate.u_cell/SE
    hold/func/FF     0.008662 ns, apb_pwdata[14] to u_apb.hold_data[14]$_DFFE_PP_/D
    hold/func/SS     0.028891 ns, u_address.u_control.out_y[26] to u_address.u_control.out_z[5]/SI
    port_skew/func/SS/clk  0.015177 ns (at most 0.05), mean 0.2316; 0 of 590 port registers over
    drop/VDD         1.5117 % (at most 1.6), 10.6 mV at u_filter.u_store._2972_ (17.928, 98.01)
    drop/VSS         1.5441 % (at most 1.6), 10.8 mV at rebuffer2373 (17.982, 97.74)
    total            37.59 mW on the run test=workload,case=workload, mode func, corner TT
    frozen           ports, pin_order: 0 changes
    goals            throughput 100 (at least 99.9), request to tap 24 (at most 26),
                     grant to result 12 (at most 13), die area 14384 (at most 16000),
                     power_mw 37.594 (at most 40)
    mutants          all 93.333 % (28 of 30 caught, 2 set aside), control 100 % (20 of 20)
    coverage         lines 99.875 % (798 of 799), branches 99.5 % (398 of 400)

As for the releases before, paths through the SRAM, the power and the IR drop are estimates, since the SRAM has a
typical timing view and no layout. The DRC deck ran on 36 of the die's 165 windows, and 9,780 markers lie in 13
rules that stock blocks break too. Sixteen more draws, made later on the same layout, reached 126 windows (run
record "Further DRC draws"). The rtl check leaves 578 of 17,810 compare points to 20,000 random cycles, and the
project's own proof of the routed netlist (``make area-equiv``) found it equal to the RTL (the checker's lines are
in ``tools/log_excerpts.rst``). The frozen check
compares ports and pin order with release 1.2's final layout only, since the outline, pin positions and M9 straps
are release 3.0's own.

The own checks that ``make signoff-3.0`` runs after sign-off passed in the same run: the clock, threshold and
stage checks, the floorplan check, the four-state and scan shift simulations, the proof of the routed netlist, the
descriptor reset and shared-slot benches, the blend units and proofs, the LOD compares, the store's proofs and
bench, the projection and tap compares, the lockstep bench and the pin list. The last step, the area tables,
stopped on a script fault, so the make ended with exit status 2::

    Error: area_table.tcl, 384 invalid command name "NULL": a call before this one found nothing
    make[2]: *** [checks/table.mk:20: area-table] Error 1
    make: *** [Makefile:212: signoff-3.0] Error 1

Release 3.0's final layout has a repair cell inside a hold-buffer run that is neither a buffer nor an inverter, and
the script looked for that cell's input pin. Commit c1873b7 takes such a cell as logic, so the launching register
comes from the timed path, and leaves release 1.2's table unchanged. ``make area-tables`` then passed on the same two
databases, and its tables are below. The sign-off itself and the other own checks were not run again.

Release 3.0 against release 1.2
-------------------------------

Release 1.2's figures come from its whole sign-off (``build/be/signoff-1.2``) and from its final layout in
``build/base``, which rebuilds release 1.2 byte-equal to its release commit.

Area
~~~~

``make area-tables`` after c1873b7, on both synthesized netlists and final layouts, in um2 from the cells' LEF
outlines:

.. list-table:: Netlist and final layout by unit, um2
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - netlist 1.2
     - netlist 3.0
     - layout 1.2
     - layout 3.0
   * - ``u_filter.u_blend``
     - 1,315.2
     - 747.4
     - 1,463.8
     - 831.6
   * - ``u_address.u_quad``
     - 1,067.3
     - 564.4
     - 1,251.6
     - 666.1
   * - ``u_filter.u_store``, SRAMs included
     - 3,108.1
     - 3,062.7
     - 3,248.5
     - 3,165.7
   * - ``u_address.u_recip``
     - 596.7
     - 595.9
     - 735.1
     - 711.8
   * - ``u_address.u_project``
     - 505.6
     - 493.4
     - 549.1
     - 530.1
   * - ``u_address.u_taps``
     - 265.3
     - 251.1
     - 316.1
     - 303.4
   * - ``u_filter.u_results``
     - 391.4
     - 391.4
     - 489.4
     - 490.8
   * - ``u_filter.u_arbiter``
     - 85.4
     - 85.2
     - 162.3
     - 158.0
   * - ``u_desc``
     - 140.5
     - 140.3
     - 172.4
     - 174.1
   * - ``u_address.u_control``, ``u_address.u_face``
     - 153.2
     - 154.0
     - 216.8
     - 217.5
   * - top level, APB slave, reset synchronizers and the rest
     - 45.2
     - 45.1
     - 150.8
     - 106.9
   * - all, SRAMs included
     - 7,674.0
     - 6,530.9
     - 8,755.8
     - 7,355.9

The netlist is 1,143.1 um2 smaller and the layout's cells 1,399.9 um2 smaller. The layout's top level lost 44.5 um2,
mostly repair buffers (91.4 to 44.9 um2).

.. list-table:: Outline, cells and flops
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 3.0
   * - die
     - 155.736 x 108.540 um, 16,903.6 um2
     - 143.208 x 100.440 um, 14,383.8 um2 (-14.9%)
   * - core, utilization routed
     - 151.416 x 104.220 um, 56.1%
     - 138.888 x 96.120 um, 55.8%
   * - cells after synthesis, placed logic cells
     - 31,684, 37,664
     - 24,575, 28,873
   * - standard-cell area, sign-off
     - 5,994.5 um2
     - 4,590.3 um2
   * - registers after synthesis
     - 7,510
     - 5,745
   * - scan flops on the chains
     - 7,501 (16 chains of 465 or 466 on ``clk``, 54 on ``pclk``)
     - 5,736 (16 chains of 355 or 356 on ``clk``, 54 on ``pclk``)
   * - flop area, netlist / layout
     - 2,192.4 / 2,746.7 um2
     - 1,676.7 / 2,106.0 um2
   * - clock gates on ``clk``, own clock check
     - 116
     - 107
   * - spare cells
     - 429 in 33 clusters, 47.6 um2
     - 390 in 30 clusters, 43.3 um2
   * - wire length
     - 262,128 um
     - 188,527 um

Hold buffers
~~~~~~~~~~~~

From the same area tables, each run of hold buffers by the pins it ends on:

.. list-table:: Hold buffers by end pin, final layouts
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - release 1.2
     - release 3.0
     - change
   * - SRAM address
     - 46
     - 75
     - +29
   * - SRAM enables
     - 8
     - 0
     - -8
   * - SRAM write data
     - 112
     - 162
     - +50
   * - scan inputs
     - 194
     - 156
     - -38
   * - functional
     - 2,660
     - 1,591
     - -1,069
   * - ends of both kinds
     - 2
     - 6
     - +4
   * - all
     - 3,022 in 1,816 runs
     - 1,990 in 1,280 runs
     - -1,032

The SRAM inputs take 237 hold buffers against 166 by this table (``make hold-buffers`` counted 165 for release 1.2,
since it does not follow runs through repair buffers). The cause found at the first tree stands: the smaller tree
clocks the bank registers closer to the SRAMs' own clock at FF. The hold buffers' area is 171.3 um2 against 246.7.

Power
~~~~~

``make power-split`` divided sign-off's power of both runs by part (log in ``build/records/power``)::

    make power-split POWER_SPLIT_DB=build/area/flow/final.odb POWER_SPLIT_RUN=build/be/signoff-3.0 \
      POWER_SPLIT_REF_RUN=build/be/signoff-1.2 CHECKS_DIR=build/records/power FLOW_SETTINGS=flow/config_3_0.mk

Release 1.2's split is that of its own run of the same target.

.. list-table:: Power on the workload, typical corner, mW (estimates, 2.5 mW per SRAM)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.2
     - release 3.0
     - change
   * - the specification's SRAM figure
     - 20.000
     - 20.000
     - 0
   * - SRAM pins (instance list)
     - 10.915
     - 10.914
     - -0.001
   * - SRAM channel buffers and clock gates
     - 0.086
     - 0.085
     - -0.001
   * - clock tree buffers
     - 1.347 (530)
     - 1.259 (414)
     - -0.088
   * - registers behind clock gates
     - 3.121 (7,282)
     - 2.483 (5,503)
     - -0.638
   * - registers with an enable, ungated
     - 0.106 (120)
     - 0.125 (134)
     - +0.019
   * - other ungated registers
     - 0.167 (129)
     - 0.161 (126)
     - -0.006
   * - register clock gates
     - 0.104 (108)
     - 0.107 (99)
     - +0.003
   * - hold buffers
     - 0.345 (3,022)
     - 0.392 (1,990)
     - +0.047
   * - other logic
     - 2.413
     - 2.068
     - -0.345
   * - total (``power_mw``)
     - 38.602
     - 37.594
     - -1.008

Sign-off's own split reads 1.45 mW for the clock (1.54), 2.77 mW sequential (3.39), 2.46 mW combinational (2.76)
and 1.07 mW leakage (1.08). The SRAMs are enabled and clocked in the same shares of the workload's cycles as in
release 1.2 (42.4% to 53.0%). The register clock gates of ``clk`` hold 5,515 registers, clocked in 20.0% of the
cycles, weighted by registers (release 1.2: 7,294 in 18.5%). The block draws 2.6% less on the workload, but 14%
more per um2 of die.

IR drop
~~~~~~~

.. list-table:: Static IR drop, sign-off, 2.5 mW per SRAM (estimates)
   :header-rows: 1
   :widths: 28 24 24 24

   * - rail
     - release 1.2
     - release 3.0, first routed layout
     - release 3.0, closed
   * - ``VDD``
     - 1.15%, 8.04 mV at ``u_sram_5``
     - 2.91%, 20.4 mV at (23.8, 98.0)
     - 1.51%, 10.6 mV at (17.9, 98.0)
   * - ``VSS``
     - 1.15%, 8.04 mV at ``u_sram_3``
     - 3.23%, 22.6 mV at (23.8, 97.2)
     - 1.54%, 10.8 mV at (18.0, 97.7)

The limit is 1.60% per rail. The closed layout keeps 0.09% on ``VDD`` and 0.06% on ``VSS``, and its worst point
still lies in the top rows west of the SRAM row, 7.7 um from its west end, where release 1.2's lay on the SRAMs'
own pins. The M9 straps stand at release 1.2's positions, seven per rail, ending 8.1 um lower.

Timing
~~~~~~

.. list-table:: Worst slack by mode and corner, sign-off, ps
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.2
     - release 3.0
   * - setup, func, SS / TT / FF
     - +32.1 / +190.4 / +260.6
     - +43.1 / +231.5 / +286.1
   * - setup, shift, SS / TT / FF
     - +7.1 / +168.3 / +256.4
     - +20.3 / +192.9 / +278.2
   * - hold, both modes, SS / TT / FF
     - +31.6 / +17.2 / +8.5
     - +28.9 / +14.6 / +8.7
   * - ``clk`` port register skew at SS (limit 50)
     - 11.9
     - 15.2
   * - timed endpoints
     - 38,977
     - 30,149

The worst function path at SS runs from the reciprocal's output into the projection's first stage. The
own stage check, with the flow's extraction, reads the blend lowest at +34.8 ps, 8.3 ps under sign-off's worst path.
The two timers read different parasitics, and sign-off's figure counts. The scan enable's one-period bound in shift
mode has the least slack, as in release 1.2. On the first routed layout the worst over the modes was +6.7 ps.

.. list-table:: Clock tree, own check on the final layouts (``make check-clock``), ps
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 3.0
   * - insertion / skew at SS (limits 350 / 80)
     - 289.7 / 48.5
     - 264.9 / 58.1
   * - insertion / skew at TT
     - 211.8 / 31.4
     - 194.8 / 39.6
   * - insertion / skew at FF
     - 169.9 / 23.6
     - 156.5 / 30.3
   * - trunk to the first branch at SS
     - 89.4
     - 88.3
   * - buffers and inverters, gates on ``clk``
     - 534, 116
     - 418, 107
   * - sign-off's mean latency / register skew at SS
     - 254.2 / 32.7
     - 231.6 / 29.1

The skew at SS, SRAMs included, grew by 9.6 ps. The latest sink is a lane register of the texel store at 264.9 ps
and the earliest an SRAM (``u_sram_7``) at 178.9 ps.

.. list-table:: Worst slack per stage, ``make check-stages`` on the final layouts, ps
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - stage
     - 1.2 setup SS
     - 3.0 setup SS
     - 1.2 hold FF
     - 3.0 hold FF
     - 3.0 endpoints
   * - address control
     - 102.7
     - 97.6
     - 12.4
     - 8.6
     - 270
   * - face select
     - 213.7
     - 174.1
     - 10.2
     - 11.5
     - 256
   * - reciprocal
     - 34.0
     - 43.3
     - 10.3
     - 9.3
     - 1,655
   * - projection
     - 30.2
     - 37.5
     - 11.3
     - 12.5
     - 693
   * - quad LOD
     - 30.0
     - 49.9
     - 11.9
     - 11.3
     - 1,909
   * - tap generator
     - 183.3
     - 174.8
     - 10.5
     - 11.9
     - 1,015
   * - address outputs
     - 187.4
     - 263.4
     - 54.8
     - 37.2
     - 122
   * - store arbiter
     - 40.7
     - 88.1
     - 10.1
     - 10.1
     - 456
   * - texel store
     - 235.9
     - 233.4
     - 10.2
     - 10.1
     - 1,229
   * - blend
     - 26.6
     - 34.8
     - 10.5
     - 10.0
     - 1,487
   * - result FIFO
     - 101.6
     - 104.1
     - 11.1
     - 10.3
     - 2,090
   * - filter outputs
     - 243.1
     - 235.3
     - 30.1
     - 25.0
     - 67

Only stages that keep more than 97 ps lost setup slack (address control, face select, tap generator, texel store
and the filter outputs). The blend in row form and the quad LOD's one pair per cycle gained 8.2 and 19.9 ps.

Worst paths and unit picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` and ``make unit-picture`` on the final database of the release commit 3776ad4, as ``make
signoff-3.0`` rebuilt it in the project's folder, with the sign-off extraction of that run, in ps::

    make worst-paths unit-picture PATHS_DB=build/area/flow/final.odb PATHS_SIGNOFF=build/be/signoff-3.0 \
      PATHS_DIR=build/area/checks/paths FLOW_SETTINGS=flow/config_3_0.mk CHECK_THREADS=4

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Depth
   * - setup, SS
     - +42.6
     - ``u_address.u_recip.out_recip[2]``
     - ``u_address.u_project.stage1_tc_low[27]``
     - 24 cells
   * - setup, SS
     - +43.2
     - ``u_address.u_recip.out_recip[2]``
     - ``u_address.u_project.stage1_sc_low[27]``
     - 24 cells
   * - setup, SS
     - +43.5
     - ``u_filter.u_blend.filled_texels[41]``
     - ``u_filter.u_blend.row_delta[29]``
     - 26 cells
   * - hold, FF
     - +8.6
     - ``apb_pwdata[14]``
     - ``u_apb.hold_data[14]``
     - 2 cells
   * - hold, FF
     - +8.7
     - ``u_address.u_control.out_y[26]``
     - ``u_address.u_control.out_z[5]`` (scan input)
     - 1 cell
   * - hold, FF
     - +8.8
     - ``apb_pwdata[16]``
     - ``u_apb.hold_data[16]``
     - 2 cells

Setup is bound by the projection's first stage behind the reciprocal and by the blend's row difference, both with
the capturing register clocked 26 to 48 ps before the launching one. Hold is bound by the APB inputs, as in the
earlier releases, and by one scan-chain hop in the address control. The unit picture shows the regions of release
1.0 drawn again on the smaller die, with the tap generator in its own region under the tap pins in the north-east
corner:

.. image:: release-3.0-units.png
   :width: 720px
   :alt: Cells of release 3.0 coloured by unit

Clock arrival against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new part, so its mean clock arrival is reported against release 1.2's and not judged. ``make
signoff-3.0`` does not run the arrival check, so it was run on its own at two threads::

    make check-arrival ARRIVAL_DB=build/area/flow/final.odb ARRIVAL_SDC=constraints/func.sdc \
      ARRIVAL_REF_DB=build/base/flow/final.odb CHECKS_DIR=build/records/arrival CHECK_THREADS=2

The target fails on its 10 ps bound at both corners, as expected for a smaller tree::

    clk   budget reference  -               250.9     228.9      -22.0  FAIL
    clk   port registers    576/576         252.3     228.6      -23.8  FAIL
    pclk  budget reference  -                62.2      58.8       -3.4  pass
    check-arrival slow: 2 differences beyond 10 ps
    clk   budget reference  -               148.3     135.5      -12.8  FAIL
    clk   port registers    576/576         149.4     135.7      -13.7  FAIL
    pclk  budget reference  -                36.6      35.1       -1.5  pass
    check-arrival fast: 2 differences beyond 10 ps

Sign-off's own means agree: ``clk`` 231.6 ps at SS against 254.2 (-22.6) and 137.5 ps at FF against 150.8
(-13.3). The integration notes' section "Release 3.0" gives what this means for the neighbours' budgets.

Mutants
~~~~~~~

Release 3.0's RTL is its own, so sign-off drew its own mutants: 28 of 30 caught, 4 and 19 set aside by rule, and
two survivors, the same faults that survive in releases 2.1 and 1.2 (their mutants 7 and 10)::

    survivor 8 (all): tmu_desc_table.v:62: '!reset_n' stuck at 0 in 'write_select[i] | !reset_n',
      in the logic of u_desc.entry[9].u_entry_gate.enable
    survivor 31 (all): tmu_texel_store.v:236: u_filter.u_store.issue_taps[3] stuck at 1

The locked bench misses both, so sign-off lists them. Our own benches catch both on copies of release 3.0's RTL with
the mutation written into the copy (``build/area/survivor8`` and ``build/area/survivor31``). On mutant 8, ``make
check-desc-reset`` fails: entry 9 reads 2e292 after a reset of 4 cycles and d1d6d after a reset of 1 cycle, where
00000 is expected, and the bench ends with DESC-RESET FAIL and 2 mismatches (the simulator's lines are in
``tools/log_excerpts.rst``).

On mutant 31, ``make check-shared-slots`` fails with 88 errors, of which it prints the first 10, and the store's
equivalence check (``make check-store``) finds the old module and the mutated one different. The bench stops with
88 errors at its own SHARED-SLOTS FAIL line, and the proof fails with exit status 1 (both tools' lines are in
``tools/log_excerpts.rst``).

Both benches run in ``make signoff-3.0`` and in CI's release 3.0 step, and passed on the RTL in the closing run.
Coverage leaves out 2 of 500 points, the size clamp's upper arm, which the descriptor rule makes unreachable.

What was not run or stays open
------------------------------

- The proof of the sample ring's bound on the RTL (``make lod-bound``) was undecided up to the release run (its last
  run was stopped after about 23 minutes). It was decided after the release commit (section "Proof of the ring
  bound"), so the release run at 3776ad4 does not hold it. The request stage's framing is assumed in that proof.
- The IR drop keeps 0.06% of its limit on ``VSS`` and 0.09% on ``VDD``.
- The SRAM inputs take 237 hold buffers against release 1.2's 166.
- ``make signoff-3.0`` ended with exit status 2 on the area tables' fault, and after the fix only ``make
  area-tables`` was run again on that machine. At 3776ad4 the whole target ran in the project's folder with an
  empty environment and ended with exit status 0 after 1,078 s (SIGNOFF PASS, 30 passed with the record compared).
- The spare list of the closed layout (``make area-spare-list``) was written after the sign-off: 360 spare gates and
  flops, all free, and 30 tie cells (``doc/spare_cells_3_0.csv``).
- The arrival check fails its 10 ps bound against release 1.2 (above), which is reported and not judged.
- Sign-off's DRC ran on 36 of 165 windows. Sixteen more draws (seeds 2 to 17) reached 126 of them together, the rest
  mostly over the SRAM row (run record "Further DRC draws").

Release run
-----------

``make release`` ran from a clean checkout of the release commit 3776ad4 in a folder beside the project, so that
sign-off compared the lock, with an empty HOME and the environment cleared but for the tool and kit paths. It
started at 13:47:09, five minutes into the session, and ended at 15:36:28 with exit status 0 after 6,559 s (109
min). CI, ``make signoff-3.0`` in the project's folder and the ring-bound proof shared the machine with it. The same
run on the earlier machine, from c1873b7 with the same files, had taken 11,206 s.

Two starts before it gave no verdict. The first, from a commit without release 3.0's rows in ``signoff.csv``, was
stopped after a minute, since its record check could not have passed. The second ended after 30 s with exit status
2, because the cleared environment also held no path to the flow's platform files, and synthesis could not read
the cell libraries (``cannot read /platforms/asap7/lib/NLDM/...``).

.. list-table:: The release run, layout by layout
   :header-rows: 1
   :widths: 16 30 54

   * - layout
     - sign-off at the release bars
     - own checks, proof and compare
   * - ``tmu`` (1.0)
     - SIGNOFF PASS, 29 passed
     - checks and floorplan check pass, proof EQUIVALENT, release 1.0 (319876c) rebuilt with DEF and GDS
       equal
   * - ``tmu-1.1``
     - SIGNOFF PASS, 30 passed
     - the same, release 1.1 (98d8782) rebuilt equal
   * - ``tmu_1g2`` (2.0)
     - SIGNOFF PASS, 30 passed
     - the same, the grade's pin list equal to release 1.1's pins, release 2.0 (41aa715) rebuilt equal
   * - ``tmu-2.1``
     - SIGNOFF PASS, 30 passed
     - the same, release 2.1 (89fcc8c) rebuilt equal
   * - ``tmu-1.2``
     - SIGNOFF PASS, 30 passed
     - the same, release 1.2 (861e99d) rebuilt equal
   * - ``tmu-3.0``
     - SIGNOFF PASS, 30 passed
     - checks and floorplan check pass, proof EQUIVALENT, descriptor reset, shared slots, blend, quad LOD,
       texel store, projection and tap generator checks, lockstep bench, pin list and area tables pass

Every level's record check compared its figures with the committed rows of ``signoff.csv`` and passed (21 of 21
items each), so release 3.0's sign-off gave the figures of the closing run exactly (die 14,384 um2, setup +20.3 ps
over the modes, hold +8.7 ps, 37.594 mW). Its final DEF is byte-equal to the one that ``make signoff-3.0`` built in
the project's folder, and the GDS compares equal. The views of all six layouts were built and passed their checks.
Release 3.0's LEF holds release 1.1's 615 pins with their names, directions, uses, layers and shape sizes, in the
same order along each edge (``scripts/lef_pin_order.tcl``). Its Liberty gives a ``clk`` latency of 244.6 ps at SS
and 145.2 ps at FF, and clock-to-output from 148.8 to 434.6 ps at SS and from 80.5 to 239.9 ps at FF, and it times
every port within 2.0 ps of the flat block.

::

    SIGNOFF PASS tmu-3.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.2 (861e99d) rebuilt: DEF and GDS equal to this checkout's
    lef-pin-order: build/views-3.0/tmu.lef has the 615 pins of build/views-1.1/tmu.lef (names, direction, use,
        layers and shape sizes) in the same order along each edge (west 170, east 0, south 116, north 327); ...
    make release exit status 0, 6559 s, started 13:47:09, ended 15:36:28

CI
--

``.ci/run`` of a clean checkout of the release commit 3776ad4, with an empty HOME, passed 23 of 23 steps with exit
status 0 in 719 s (12 min), while the release run took eight threads beside it. On the earlier machine the same
steps had taken 1,323 s.

Proof of the ring bound
-----------------------

The proof of the ring's assertion (a sample goes into a full ring only in a cycle in which the head leaves) was
undecided with the property alone. A stalled state never changes, so plain induction fails at any depth, and the
PDR engine ran 23 to 50 minutes without an answer. After the release commit, the proof's harness gained a checker
(``tests/lod/ring_bound_invariants.sv``) that keeps a copy of the ring in order from the head, with each sample's
first bit, position, whether its write closed a quad, and its age in unstalled cycles. It asserts that the
module's pointers, the first-sample bits of its slots, ``lod_valid``, ``queue_count`` and ``quad_open`` agree with
the copy, that the copy follows the request stage's framing at one write per cycle, that a quad's level sits in LOD
stage k when the quad closed k cycles ago, and that every quad still waiting for its level has its first sample no
further than 8 less its closing's age from the head. These give at most three queued levels and at most eight
samples behind a blocked head. Nothing is assumed beyond the framing and the reset that the harness already had.
The RTL is unchanged.

The script connects the checker's ports to the module's registers after flattening, since the synthesis front end
drops a ``bind`` and leaves a hierarchical name undriven. ``make lod-bound`` first runs the framing model's search
at the ring's nine slots, which now fails above the bound it is given, then the proof (k-induction, 30 steps)::

    states 31468, most samples in the FIFO 9 (at most 9), most levels queued 3 (at most 3)
    SBY 15:14:26 [ring_bound] summary: successful proof by k-induction.
    SBY 15:14:26 [ring_bound] DONE (PASS, rc=0)

It took 23 s. The induction closes at two steps, one clock cycle, since at one step the clock gates' latches are
still free. Both parts were seen to fail on bad inputs. A copy of the module whose ``depart`` leaves out
``queue_count`` fails the proof on the checker's assertion that a waiting quad's first sample stands no further from
the head than 8 less its closing's age (``ring_bound_invariants.sv:166``, ``DONE (FAIL, rc=2)``). A copy with an
eight-slot ring fails it on the checker's count, and, with the checker's assertions off, on the ring's assertion
itself at step 19. The search with a bound of 8 fails with ``FAIL: a bound is exceeded``. ``make lod-bound`` now runs
in ``make signoff-3.0`` and in CI's release 3.0 unit step.
