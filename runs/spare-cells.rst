Spare cells
===========

The layout now carries 429 spare cells in 33 clusters for metal-only changes (``doc/integration.rst``, Spare
cells). These runs decided how the spare flops are clocked, measured what the spares cost, and showed the new checks
failing.

Clock of the spare flops
------------------------

A spare flop can take ``clk`` or have its clock pin tied like its other inputs. We tried the second on a copy of
the placed database, with the clock pin of ``spare_0_0_sdfh_0`` moved onto its cluster's tie net. The timer's
``check_setup`` then listed the pin::

    Warning: There is 1 unclocked register/latch pin.
      spare_0_0_sdfh_0/CLK

The early sign-off run on the same copy still passed ``constrained`` with "0 register clock pins have no clock"
in both modes, so sign-off does not settle it. Our clock check counts every register and fails where a clock tree
misses one, and a flop on the tree is the more useful spare, since an ECO can use it without adding clock wire. So
the spare flops take ``clk``, and the tree builder takes them as sinks.

Cost
----

The same netlist went through the flow twice, as committed and with every cluster left out
(``SPARE_MARGIN=1000``). Figures are the flow's, from the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - cells
     - 39,556
     - 40,201
   * - cell area (um2)
     - 6,045.1
     - 6,118.8
   * - setup WNS (ps)
     - +27.9
     - +31.7
   * - hold WNS (ps)
     - +7.9
     - +8.0

The spares themselves are 429 cells and 47.6 um2. The other 216 cells and 26 um2 are the scatter of repair
between two placements.

Checks on bad input
-------------------

On a copy of the final layout with one spare NAND2 moved by a site and one spare inverter deleted, the stage
report stopped with an error::

    spare cells changed at stage bad: {spare_0_5_inv_1 missing}
    {spare_3_1_nand2_0 moved from (66.960, 27.540) R0} {428 spare cells against 429 recorded}

On a copy of the placed database with the SE pin of ``spare_4_2_sdfh_0`` moved onto ``scan_en``, the floorplan
check failed::

    FAIL   scan-spares            33 spare flops off the chains, 1 without SI and SE tied low spare_4_2_sdfh_0
    check-floorplan: 1 misses

Both pass on the unchanged databases.

Sign-off
--------

Two whole sign-offs (``make signoff``) ran on layouts with spares. The first used the flow of 39ff298 with the
spare cells added, before the scan reorder after the clock tree came in, and ended with ``SIGNOFF PASS tmu: 28
passed``. The layout was then rebuilt by the committed scripts, with an identical DEF, and the project's own checks
passed on it. The second used the current flow, with the scan reorder and the shift-mode repair of the scan
enable, and failed only ``record``::

    fail excepted_endpoints: 16734, recorded as 1548 (within 0.02)
    fail exceptions: 9, recorded as 10 (within 0.02)
    fail setup_slack_ns: 0.010002, recorded as 0.041287 (within 0.02)
    fail timed_endpoints: 38905, recorded as 31304 (within 626)
    fail wire_length_um: 2.5655e+05, recorded as 2.3919e+05 (within 4.78e+03)
    SIGNOFF FAIL tmu (not signed off): 27 passed; failed: record

The whole sign-off of the main layout of this flow, without spares, fails ``record`` on the same five figures and on
cell area, because ``runs/signoff.csv`` was written before the scan reorder and the new shift-mode constraints. The spares add no
timed endpoint (31,312 before the reorder with and without them), so the file needs a new record of the flow's
figures rather than a change here. The project's own checks passed on the second layout too, among them the
equivalence of the routed netlist with the RTL and the clock check (insertion 287.7 ps, skew 60.9 ps at the slow
corner).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - last pass without spares
     - first with spares
     - main layout of this flow
     - this flow with spares
   * - setup slack (ps)
     - +29.5
     - +42.8
     - +7.3
     - +10.0
   * - hold slack (ps)
     - +8.0
     - +8.0
     - +7.8
     - +8.0
   * - cell area (um2)
     - 6,187.2
     - 6,208.3
     - 5,991.0
     - 6,064.7
   * - power (mW)
     - 50.96
     - 51.09
     - 50.94
     - 51.13

Trial ECO
---------

On a copy of the first final layout with spares, we put the spare buffer ``spare_0_0_buf_0`` between
the APB net ``u_apb._032_`` and its load ``u_apb._105_/B1``, by the steps in ``doc/integration.rst`` (Spare
cells). Detailed routing ended with no violation, and the flow's slack stayed at +38.3 ps setup and +8.3 ps hold.
The equivalence check proved the patched netlist equal to the RTL. Sign-off run with ``--only frozen,drc,lvs``
and a ``[frozen]`` table that keeps the base layers, ports, pins and outline passed all three, with these figures::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3, drc_violations 0

The patch and its configuration were not committed, since the block needs no functional change.
