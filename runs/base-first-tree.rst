Release 1.2: first placement and clock tree
===========================================

These are the first runs of release 1.2, judged at placement and at the clock tree before any routing. The source
is release 2.1's RTL in a copy of its own with ``clk`` at 1.000 ns (``make base-source``), and the flow is release
1.0's with release 1.1's pin list and ``SRAM_CLOCK_GATES = 1`` (``flow/config_1_2.mk``), run with ``make base-def``
and ``make base-cts``. Figures are the layout tool's, in ps at the slow corner for setup and the fast corner for
hold, unless a line names the project's own check.

Synthesis and placement
-----------------------

Synthesis gave 31,692 cells with 7,510 registers, against 32,297 for release 1.0, and its own estimate of the layout
met 1,000 ps with 10 ps to spare (release 1.0: 8 ps). The descriptor rule is now synthesized with the rest instead
of standing on spare cells, and the 24 new clock gates are ICG cells of the project's wrapper. The first placement
met setup with ideal clocks by +6.7 ps, where release 1.0's had +15.4 ps. Hold before repair was -10.5 ps (release
1.0: -10.8 ps), and utilization was 54.1% with taps and SRAMs (release 1.0: 54.5%).

Clock arrival
-------------

The neighbours' port budgets count from release 1.1's mean clock arrival, and release 1.1 kept release 1.0's tree,
so the first tree was read against release 1.0's tree database with the same placement estimates and the same
constraints::

    make check-arrival ARRIVAL_DB=build/base/flow/cts.odb ARRIVAL_SDC=constraints/func.sdc \
      ARRIVAL_REF_DB=build/flow/cts.odb CHECKS_DIR=build/base/first_tree

Read against release 1.1's routed layout instead, a tree on target would appear 20 to 30 ps late, as the grade's and
release 2.1's did.

.. list-table:: Mean arrival at the first tree against release 1.0's tree, ps, placement estimates on both
   :header-rows: 1

   * - clock, mean over
     - SS
     - FF
   * - ``clk``, budget reference
     - -2.3
     - -0.3
   * - ``clk``, 576 port registers
     - -1.8
     - +0.2
   * - ``pclk``, budget reference
     - +0.2
     - -0.0
   * - ``pclk``, 50 port registers
     - +0.2
     - -0.1

The tree's deepest branch has seven levels, one less than release 1.0's, and still arrives within 2.3 ps, so release
1.2 has no root delay, as release 1.0 has none. The SRAMs were aimed at 277.7 ps, 20 ps ahead of the ungated
registers' mean of 297.7 ps, and landed at 276.5 to 285.8 ps with their gate and channel buffer.

The scan enable at the tree
---------------------------

Release 1.1 kept 9.6 ps in shift mode on the scan enable's one-period bound, and release 1.2 hangs 24 more test
enables on ``scan_en``: eight at the SRAM channel mouths along the north edge and sixteen at the descriptor entries.
``make shift-enable`` reads that bound at SS as the flow's shift repair does. Release 1.0's flow repairs it only at
placement and in the last stage on the routed database.

.. list-table:: Scan enable in shift mode at SS, placement estimates
   :header-rows: 1

   * - database
     - worst slack
     - endpoints below zero
     - worst endpoint
   * - release 1.0's tree
     - -85.6
     - 6 of 7,593
     - ``u_apb.hold_data[7]`` SE
   * - release 1.2's first tree, release 1.0's settings
     - -129.3
     - 230 of 7,617
     - ``u_address.u_face.u_stage_gate`` SE
   * - release 1.2's tree with the shift repair after it (``CTS_SHIFT_REPAIR = 1``)
     - -60.5
     - 129 of 7,617
     - ``u_address.u_recip.u_stage5_gate`` SE

Without the repair the enable reached the face unit's stage gate through ten buffers and inverters, five of them
driving 12 to 33 loads at slews of 69 to 143 ps. Release 1.2 therefore takes the grade's repair of the
enable's paths right after the tree. The tree step's own figures improved with it.

.. list-table:: The tree step without and with the shift repair
   :header-rows: 1

   * - figure
     - release 1.0's settings
     - with the shift repair
   * - setup WNS, propagated clocks
     - +20.7
     - +35.3
   * - hold WNS
     - +8.1
     - +8.6
   * - cells
     - 38,607
     - 38,662
   * - SLVT share
     - 4.7%
     - 5.1%

The routed layout's last stage repairs shift mode once more, and the first routed layout ended at +7.0 ps by the
flow's extraction and +7.1 ps in the whole sign-off (``runs/release-1.2.rst``). Release 1.1's final layout reads
+8.6 ps by the same script.
