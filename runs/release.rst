Release 1.0
===========

The release layout is the routed layout that the flow builds from commit 319876c. It differs from the layout of
8b2b7b1 in ``signoff-pass.rst`` by three changes to the flow and one to the constraints, with the RTL unchanged
(7096a41): the scan chains are stitched again after the clock tree, in its order (``hold-repair.rst``), the scan
enable is free in shift mode and its tree is repaired there (``scan-enable.rst``), and 429 spare cells stand in
33 clusters (``spare-cells.rst``). The outline is the frozen one, now a locked goal of 16,903.6 um2.

Two whole runs judged this layout with 8 threads:

- ``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``. The flow's inputs were those of
  e55da42, and the figures were committed in 319876c.
- ``make release`` at 319876c, which rebuilt nothing, since the layout's inputs were unchanged, ran the whole
  sign-off at the release bars, where nothing may be open and every figure is compared with the record, then the
  own checks, the equivalence of the routed netlist and ``make views``.

Both gave the same figures. The release run took 19 minutes for the sign-off and 27 in all.

A clean checkout of 813083b, whose layout inputs are those of 319876c, then ran ``.ci/run`` with an empty HOME,
which at that commit ended in ``make release``. The flow rebuilt the layout from synthesis, and the run ended with
``6 passed, 0 failed`` in 57 minutes. Its sign-off printed ``SIGNOFF PASS tmu: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``, with the record among the 28. The lock is not applicable there, since
the locked limits are compared only in the project's own folder. CI has since gone back to its ten-minute steps,
and ``make release`` runs outside it. Later commits change documents, run records, the steps of CI and the GDS
merge's exit status on a missing cell layout, none of which changes the layout.

Report of the release run
-------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  crossings    12 of 12 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    figures: ... die_area_um2=16904 core_area_um2=15781 cell_area_um2=6064.7 wire_length_um=2.5655e+05
    power_mw=51.127 period_ns=1 setup_slack_ns=0.010002 hold_slack_ns=0.007966 ...
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the die area (16904, at most 16904), throughput (100, at least 99.9), request to tap (24, at most
26) and grant to result (12, at most 13). The run with ``--record`` printed the same lines, with ``record`` not
applicable, since it wrote the figures rather than compared them (28 passed).

The notes say what was left out or estimated. The SRAM has a typical timing view only and no layout, so paths
through it, power and IR drop are estimates, and DRC and LVS take it as a black box with its LEF pins. The DRC deck
ran on 36 of the die's 176 windows, and 11,517 markers lie in 13 rules that stock blocks break too. ASAP7 has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The rtl check proved
all but 1,183 of 23,097 compare points, which rest on 64 random runs of 20,000 cycles. They are registers of the
projection, the reciprocal, the quad LOD squares and the blend products. The shift mode's reset crossing is listed
with a reason and not verified. In scan shift the tester holds both resets high, and the ``pclk`` chain passes
through the APB reset synchronizer, whose shifting may clear the descriptor table's synchronizer. Power comes from
activity without cell delays, so glitches are left out. The IR drop is static, from the block's own M9 pins as ideal
supplies.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8b2b7b1 (``signoff-pass.rst``)
     - Release layout
   * - cells after synthesis / placed cells
     - 32,289 / 41,098
     - 32,289 / 38,336
   * - standard-cell area (um2)
     - 6,187
     - 6,065
   * - setup WNS, slow, func (ps)
     - +29.5
     - +41.7
   * - setup WNS, slow, shift (ps)
     - +327.5, scan enable not timed
     - +10.0, on the scan enable
   * - hold WNS, fast (ps)
     - +8.0
     - +8.0
   * - clock latency / skew / clock slew (ps)
     - 253 / 30 / 33
     - 258 / 27 / 31
   * - port register skew (ps)
     - 7.2
     - 16.1
   * - power on the workload (mW), estimate
     - 51.0
     - 51.1
   * - static IR drop, worse rail
     - 1.60%
     - 1.60%
   * - utilization
     - 57.4%
     - 56.6%
   * - wire length (mm)
     - 239.2
     - 256.6
   * - coverage, lines / branches
     - 99.88% / 99.49%
     - 99.88% / 99.49%
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 100%

The gate-level runs of the final netlist print the bench's figures (``FIGURE req_to_tap_cycles 24``, ``FIGURE
gnt_to_res_cycles 12``, ``FIGURE throughput_pct 100.00``) and assert the exact latency on every uncontended
sample.

Own checks of the same layout
-----------------------------

The own checks ran after each sign-off on the same database and passed both times.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock, slow / typical / fast
     - insertion 287.7 / 211.5 / 168.3 ps (limit 350), skew 60.9 / 41.2 / 30.1 ps (limit 80), trunk 86.6 ps at
       the slow corner
   * - threshold mix
     - SLVT 3.6% of 38,336 logic cells (limit 35%)
   * - scan shift simulation
     - 17 chains, 7,501 flops, 465 or 466 on each clk chain and 54 on pclk, SCAN PASS
   * - floorplan and scan check
     - all 20 items pass on the routed database, the 33 spare flops off the chains with SI and SE tied low
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT, exit 0, scan_en held low
   * - views
     - LEF 615 pins and 788 obstructions, both Liberty models read (1,182 arcs), every port of each model within
       2 ps of the flat block, the GDS inside the LEF's obstructions and pins on M1 to M9 (1,252,208 shapes),
       flat SDC of each mode reproduces the committed constraints

The own skew figure counts the SRAMs, which the flow clocks ahead of the registers on purpose. ``u_sram_1`` came out
earliest, at 198.1 ps against the latest register's 287.7 ps at the slow corner. Sign-off's skew among the
registers is 27.2 ps. Worst slack per stage, from ``make check-stages`` on the flow's extraction, which reads setup
about 10 ps below sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - address outputs
     - 146.3
     - 57.2
   * - tmu_addr_ctrl
     - 101.8
     - 14.1
   * - tmu_face_select
     - 165.0
     - 9.5
   * - tmu_recip
     - 41.9
     - 11.7
   * - tmu_project
     - 31.7
     - 11.1
   * - tmu_quad_lod
     - 39.8
     - 10.0
   * - tmu_tap_gen
     - 99.5
     - 12.6
   * - filter outputs
     - 261.8
     - 24.9
   * - tmu_store_arb
     - 68.0
     - 10.4
   * - tmu_texel_store
     - 285.0
     - 10.7
   * - tmu_filter
     - 40.8
     - 9.2
   * - tmu_result_fifo
     - 113.6
     - 9.1

Further DRC draws
-----------------

Sign-off's DRC runs the deck on 36 of the die's 176 windows, and ``--seed`` draws others. We ran sixteen more
draws on the release layout, each with a seed from 2 to 17 and an output folder of its own::

    signoff run signoff/tmu.toml --only drc --seed N -j 3 --out FOLDER

Each passed with no marker outside the rules that stock blocks break too. ``make drc-windows`` places the windows of
each run on the die's grid of 16 by 11 from the clipped GDS that the run keeps, and counts those that no earlier run
checked.

.. list-table::
   :header-rows: 1

   * - Runs
     - Windows checked, together
   * - release run (default draw)
     - 36
   * - with seeds 2 to 5
     - 100
   * - with seeds 6 to 10
     - 125
   * - with seeds 11 to 17
     - 137

Seeds 11, 16 and 17 drew no window that was new. The 39 windows that no draw reached lie mostly over the SRAM row
(columns 4 to 11, rows 7 to 10), where the SRAMs have no layout and only the routing between and above them would
be checked, and in the die's corners and along its east edge. They stay unchecked by the deck.

.. image:: release.png
   :alt: Routed release layout
