Release 1.1, metal only
=======================

Release 1.1 refuses an APB write whose log2_size is above 10 or whose min_level is above its max_level, like a
transfer to an unmapped address. The RTL change is ``eco/rtl.patch``, and the bench and case generator changes are
patches in ``eco/`` too, which ``make eco-source`` applies to a copy. The release 1.0 RTL, bench, constraints and
flow scripts stay as they are. The release 1.0 layout stands 256 times in the chip's database, so ``make eco-metal``
makes the change on its final database with spare gates and new wires alone. The first build of the change used the
release 1.0 layout from 7096a41's RTL and the flow of 857c379, and the scripts of 40498ab. The whole sign-off below
ran at 99d3381 on the same layouts (the stage and its inputs did not change in between), and the release runs at the
end of this record ran from a clean checkout.

Gates and spares
----------------

In the release 1.0 netlist ``apb_paddr[7]`` reaches a single pin, ``u_apb._074_/D`` (the OR4 of the address
decode), through its port buffer ``input1391`` and net ``net1391``. Replacing that net by ``apb_paddr[7]`` ORed
with the rule therefore gives ``address_error`` of release 1.1, and the equivalence check below confirms it for
the whole block. Synthesis of the patched rule with that OR, onto the spare gates' cells alone, gave 14 gates.
Each gate took the spare of its cell nearest the APB slave, measured (Manhattan) from the spare's centre to the
centroid of the slave's 122 cells at (15.0, 3.9) um. A cluster has one AO21, so the five AO21 gates spread over
five clusters.

.. list-table::
   :header-rows: 1

   * - gate
     - cell
     - spare
     - distance (um)
   * - _14_
     - AO21x1
     - spare_0_0_ao21_0
     - 11.37
   * - _15_
     - INVx2
     - spare_0_0_inv_1
     - 9.91
   * - _16_
     - INVx2
     - spare_0_0_inv_0
     - 10.12
   * - _17_
     - INVx2
     - spare_1_0_inv_0
     - 22.36
   * - _18_
     - NOR2x1
     - spare_0_0_nor2_1
     - 10.29
   * - _19_
     - AO21x1
     - spare_1_0_ao21_0
     - 22.03
   * - _20_
     - INVx2
     - spare_1_0_inv_1
     - 22.57
   * - _21_
     - NAND2x1
     - spare_0_0_nand2_1
     - 11.10
   * - _22_
     - OA21x2
     - spare_0_0_oa21_0
     - 11.02
   * - _23_
     - AO22x1
     - spare_0_0_ao22_0
     - 8.59
   * - _24_
     - AO21x1
     - spare_0_1_ao21_0
     - 28.70
   * - _25_
     - OA21x2
     - spare_1_0_oa21_0
     - 22.81
   * - _26_
     - AO21x1
     - spare_1_1_ao21_0
     - 39.15
   * - _27_ (output)
     - AO21x1
     - spare_2_0_ao21_0
     - 40.88

The stage cleared ``dont_touch`` on these 14 spares and on the tie nets of clusters 0_0, 1_0, 2_0, 0_1 and 1_1,
and set it again once they were connected. It touched 33 nets: the 13 buffered APB inputs that the rule reads
(``apb_pwrite``, ``apb_pwdata[11:0]``), ``net1391``, the five tie nets, 13 new nets inside the patch and its
output ``u_apb.u_desc_rule.unmapped_or_refused``. Detailed routing took 0.5 s and ended with no violation. It
also moved the wires of two neighbouring nets (``net1657``, ``u_desc._0888_``), so 35 nets differ from release
1.0, which sign-off's frozen check counts too. The router stop on an unreachable pin (DRT-1231) did not occur.
The whole stage took 5 s, and ``make eco-metal`` 40 s with the GDS and the pictures.

.. image:: release-1.1-change.png
   :width: 600

Timing and power
----------------

The flow's figures, from its extraction of each layout, in ps:

.. list-table::
   :header-rows: 1

   * - worst slack
     - corner
     - release 1.0
     - release 1.1
   * - setup, block
     - SS
     - +31.7
     - +31.7
   * - setup, ``apb_pwdata`` into the slave
     - SS
     - +5,823.4
     - +5,009.1
   * - setup, ``apb_paddr`` into the slave
     - SS
     - +5,462.9
     - +5,356.6
   * - setup, block
     - FF
     - +284.9
     - +284.9
   * - setup, ``apb_pwdata`` into the slave
     - FF
     - +5,899.4
     - +5,510.3
   * - setup, ``apb_paddr`` into the slave
     - FF
     - +5,728.0
     - +5,674.7
   * - hold, block
     - SS
     - +29.4
     - +29.5
   * - hold, ``apb_pwdata`` into the slave
     - SS
     - +29.4
     - +29.5
   * - hold, ``apb_paddr`` into the slave
     - SS
     - +32.7
     - +32.7
   * - hold, ``apb_pwdata`` into the slave
     - FF
     - +8.0
     - +8.7
   * - hold, ``apb_paddr`` into the slave
     - FF
     - +8.9
     - +8.9
   * - hold, block
     - FF
     - +8.0
     - +8.7

The longest path through the patch runs from ``apb_pwdata[5]`` through eight spare gates and the decode to
``u_apb.hold_data[15]``. The spare gates take 419 ps of it at SS, and it keeps 5.0 ns of slack. The worst hold path of
release 1.0 ran from ``apb_pwdata[8]``, whose net now carries the patch's loads as well. Sign-off's own slack
moved as follows.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +41.7
     - +41.7
   * - setup, shift, SS (``scan_en`` to ``u_apb.hold_data[7]/SE``)
     - +10.0
     - +9.6
   * - hold, func, FF
     - +8.0
     - +8.7

No cell was added, removed, moved or resized, so the cell area stays at 6,118.8 um2 in the flow's count. The 14
spares now switch, and their leakage at SS fell from 18.4 to 11.9 nW, since their inputs are no longer all low.

Proofs
------

``make eco-equiv`` proved the release 1.1 netlist equal to the patched RTL in 11 s. It takes its hints from the
synthesis of the patched copy. With the release 1.0 stages as hints the same proof ran out of its 1,200 s with 148
points undecided, all outside the APB slave. Against the release 1.0 RTL the check failed, as it must, with a
difference found at ``apb_pslverr``. ``tools/README.rst`` quotes the checker's lines.

Sign-off with ``signoff/tmu_1_1.toml``, run by group::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  crossings    12 of 12 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  frozen       7 of 7 items passed, 72 s
    PASS  rtl          7 of 7 items passed, 301 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 35

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  routing      6 of 6 items passed, 112 s

The rtl check notes that 1,186 of 23,097 points rest on random cycles, 405 in the address path and 781 in the
filter, none in the APB slave that the change reaches. The bench, gate simulation, DRC, LVS, grid, power and drop were not run on the release 1.1 layout
here.

Checks seen failing
-------------------

The stage stopped with exit 1 in each of these runs, and wrote no layout:

- started from its own result, where the spares it wants are taken::

      spare spare_0_0_ao21_0, wanted for gate _14_, is already in use

- with a cell resized after routing (``u_apb._074_`` to OR4x2)::

      metal_eco: 1 cells changed: {u_apb._074_ from {OR4x1_ASAP7_75t_R 6210 2430 MX PLACED} to
      {OR4x2_ASAP7_75t_R 6210 2430 MX PLACED}}

- with the wires of one patch net removed after routing::

      metal_eco: 1 nets unrouted u_apb.u_desc_rule._05_, 0 routing violations

``make eco-spare-list`` writes ``doc/spare_cells_1_1.csv`` (382 free, 14 in use, 33 tie cells). On the place
stage's database it counts the 14 used spares as free and fails, since the change took them::

    spare cells in build/flow/place.odb: 396 free, 0 in use, 33 tie cells
    taken by the change but counted free: 14 spare_0_0_ao21_0 spare_0_0_inv_1 ...

Two builds of ``make eco-metal`` after removing the synthesis, flow and release 1.1 folders gave the same DEF of
release 1.1, in 109 and 83 s from synthesis on.

Note that ``make equiv`` with ``RTL_FILES`` set to the copy's files and the release 1.1 netlist rebuilt the release
1.0 layout from the patched RTL, since the netlist's prerequisites read the same variable. ``make eco-equiv``
keeps that setting to itself.


Whole sign-off
--------------

``make signoff-1.1 SIGNOFF_FLAGS=--record`` at 99d3381 ran ``signoff/tmu_1_1.toml`` on the release 1.1 layout,
with the patched copy's RTL, bench and cases, and recorded its figures under ``tmu-1.1`` in ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 131 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  coverage     4 of 4 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  drc          3 of 3 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked ones and the change's own: bench throughput 100 (at least 99.9), request to tap 24
(at most 26), grant to result 12 (at most 13), die area 16,904 um2 (at most 16,904), and cells added, removed,
moved and resized 0 (at most 0). The frozen check compares the layout with the release 1.0 final DEF::

    pass ports: 0 changes
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

Sign-off names the layers that changed when they are frozen. A frozen run over every layer from M1 to M9, from a
scratch copy of the configuration, failed M1 to M6 and V1 to V5 and passed the rest::

    fail layer/M1: 32 changes: net1391 (VIA12 new at 6.183 2.475), net1394 (VIA12 new at 10.827 11.259), ...
    fail layer/M5: 24 changes: net1391 (VIA45 new at 9.996 2.52), net1395 (VIA45 new at 23.676 4.008), ...
    fail layer/M6: 11 changes: net1391 (VIA56 new at 9.996 2.64), net1396 (VIA56 new at 11.82 8.464), ...
    pass layer/V6: 0 changes
    pass layer/M7: 0 changes
    pass layer/M9: 0 changes

So the change needs new masks for M1 to M6 and V1 to V5, and none for the base layers or for V6 and up. The
configuration now freezes V6 to M9 as well, and ``--only frozen`` passes all 13 items (020a624).

The project's own checks on the release 1.1 database all passed: the four-state check on the patched RTL and its
synthesis, the scan shift through all 17 chains, the clock check (insertion 287.7 ps, skew 60.9 ps at SS, as in
release 1.0), SLVT 3.6%, the stage slack table and the floorplan check. ``make eco-equiv`` proved the routed netlist
equal to the patched RTL again.

Release 1.0 unchanged
---------------------

``make signoff-1.0`` at 2772bbc gave SIGNOFF PASS on the release 1.0 layout (29 passed, the record among them,
which matched all 21 recorded figures), with the shared settings moved to ``signoff/tmu.common.toml``. Its last
step, ``make release-1.0-compare``, extracts the release commit 319876c, builds its layout and compares it with
this checkout's: the DEF is byte for byte the same, and ``strmcmp`` finds the GDS identical. The same comparison
against the release 1.1 layout fails, as it must::

    build/release-1.0/build/flow/final.def build/eco/flow/final.def differ: byte 21223068, line 259379
    ERROR: Instances differ in cell tmu
    Not in b but in a:
      VIA_VIA12 r0 *1 45684,9108

Views
-----

``make views-1.1`` wrote and checked the views of the release 1.1 layout in ``build/views-1.1``. Every view check
passed, as on release 1.0. Against the release 1.0 views:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against release 1.0
   * - LEF abstract
     - identical
   * - GDS
     - new wires and vias on M1 to M6 (the frozen check above)
   * - netlist
     - the 14 spares reconnected, 13 new nets
   * - SPEF
     - changed on the rerouted nets
   * - Liberty, SS and FF
     - the same 1,182 arcs; clock-to-output 142.2 to 616.4 ps at SS (142.1 in release 1.0) and 78.4
       to 319.1 ps at FF, clk latency 266.4 and 156.5 ps as before. Pin capacitances move by under 1%
       (``apb_pwdata[5]`` 0.7612 fF at SS, 0.7619 fF in release 1.0, since its port buffer shields the
       new loads). Each model times every port within 2 ps of its own flat block
   * - SDC, per mode
     - the same constraints. The clk port budgets name another reference register
       (``u_address.u_quad.slot[12].word[13]`` in place of ``word[41]``), because the committed
       constraints pick it on the extracted clock tree, as sign-off does

Release runs
------------

A clean checkout of 06718f8 ran ``make release`` with a fresh HOME. It built both layouts, ran both sign-offs at
the release bars, the own checks on both, both equivalence proofs, the rebuild of the release 1.0 commit and the
views of both layouts, in 27 minutes, and passed. The release 1.1 bench and cases then gained checks for two
mutants that seeded draws had left alive (``tests/mutants/README.rst``), and a clean checkout of 98d8782 ran
``make release`` again, in 29 minutes, with exit status 0. Its release 1.1 sign-off::

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  frozen       13 of 13 items passed, 184 s
    PASS  coverage     4 of 4 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  bench        16 of 16 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  drc          3 of 3 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 735 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.0's gave ``SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
with its record 21 of 21, and the comparison printed ``release 1.0 (319876c) rebuilt: DEF and GDS equal to this
checkout's``. The own checks, both equivalence proofs and the view checks of both layouts passed. The lock is not
applicable in a checkout outside the project's folder. In the project's folder it passed in the runs above.
A clean checkout of 98d8782 then ran ``.ci/run`` with an empty HOME: ``6 passed, 0 failed`` in 4 minutes 14
seconds, the release 1.1 bench, coverage and mutants among them (6 minutes 39 seconds at 06718f8).
Later commits change documents and run records, and let ``make views`` build the views of both layouts, which
``make release`` built before with two targets.

Not run
-------

No gate-level simulation of the patched bench outside sign-off's gatesim, no further DRC draws of the release 1.1
GDS beyond sign-off's 36 windows, and no silicon correlation. The SRAM estimates of release 1.0 (typical-only
timing, stated power, empty GDS cell) hold for release 1.1 too. The gate list maps gates onto spares in name
order, so the output gate sits in the farthest of the five clusters (40.9 um from the slave). Timing is met by
5 ns on that path, so we left it.
