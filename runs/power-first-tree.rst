Release 2.1: first placement and clock tree
===========================================

These are the first runs of release 2.1, judged at placement and at the clock tree before any routing. The source
is the grade's copy with ``power/sram_clock_gates.patch``, which puts one clock gate (the project's wrapper) in
front of each SRAM, enabled by the SRAM's ``ce_in`` register and with its test enable on ``scan_en``. The flow is
the grade's, with ``SRAM_CLOCK_GATES = 1``, run with ``make power-cts``. Figures are the layout tool's, in ps at the
slow corner for setup and the fast corner for hold, unless a line names the project's own check.

Synthesis and placement
-----------------------

Synthesis gave 32,784 cells with 7,510 registers (the grade 32,591 and 7,510), and its own estimate of the layout
missed 833 ps by 21 ps (the grade 18 ps). The eight gates are ICGx1 cells of the wrapper. The first placement met
setup with ideal clocks by +3.7 ps, where release 2.0's placement had -41.1 ps. Hold before repair was -13.0 ps
as for release 2.0. Utilization was 54.9% with taps and SRAMs.

The tree step with gates
------------------------

The released tree step takes each SRAM's clock pin off the clock, builds the tree, and hangs the SRAM through a
BUFx12 at its pin channel's mouth on the register tree. With a gate in the netlist that would leave the gate driving
nothing. Behind ``SRAM_CLOCK_GATES`` the step now takes the gate's clock pin off instead, puts the channel buffer
between gate and SRAM, and hangs the gate on the tree net that brings the SRAM nearest the registers' mean less 20
ps, with the gate's delay in the sum. The setting is off in ``flow/config.mk``, so the layouts of releases 1.0 to
2.0 keep the released step. With the setting on and the grade's database, which has no gates, the step stops::

    Error: cts.tcl, 34 u_filter.u_store.u_sram_0.u_macro/clk is not driven by a clock gate

Clock arrival and the root delay
--------------------------------

The port budgets of the neighbours count from release 1.1's mean clock arrival, so the arrival check
(``make check-arrival``) was run on the first tree. At that stage it compares placement estimates with release
1.1's routed extraction, which reads some 27 ps late at SS, so each tree is judged against the grade's tree read
the same way. The grade's final layout arrived 5.5 ps (SS) and 3.0 ps (FF) after release 1.1.

.. list-table:: Mean ``clk`` arrival at the budget reference against release 1.1's routed layout, ps, placement estimates
   :header-rows: 1

   * - tree
     - levels
     - SS
     - FF
   * - grade's tree (release 2.0, BUFx2 root delay)
     - 7
     - +32.5
     - +21.8
   * - release 2.1, first run, BUFx2 root delay
     - 8
     - +46.9
     - +31.9
   * - release 2.1, first run, no root delay
     - 8
     - +29.8
     - +22.3
   * - release 2.1, gates held at the mouths (below), no root delay
     - 7
     - +22.7
     - +18.6

The first tree on release 2.1's placement had one level more than the grade's and came 14 ps later at SS. With the
grade's BUFx2 it would have ended about 20 ps after release 1.1, so release 2.1 drops the root delay
(``CLOCK_ROOT_DELAY`` empty in ``flow/config_2_1.mk``). With the placement below the tree is back at seven levels and
reads 9.8 ps earlier than the grade's at SS and 3.2 ps earlier at FF. ``pclk`` stayed within 2 ps throughout.
The tree builder's level count follows the placement, so a later change to release 2.1's netlist must run the
arrival check again at its first tree.

First routed layout: the scan enable into the gates
---------------------------------------------------

The first run placed the gates wherever global placement put them, near the tops of the pin channels, and moved
them to the mouths only in the tree step. The whole sign-off of that routed layout failed one item::

    FAIL  slack        41 of 42 items passed, 530 s
            fail setup/shift/SS: -0.06307 ns (at least 0), scan_en to u_filter.u_store.g_bank[5].u_sram_gate.u_cell/SE;
            313 of 23028 endpoints miss, by 6.418 ns in all

The gates' ``SE`` pins were still fed by the scan enable's buffers near the channel tops, up to 60 um away
(``g_bank[5]`` at 99.8, 62.9 um from a driver at 137.3, 104.5 um). Right after the tree shift mode was 134 ps short,
and the shift repair ended at -128 ps. Every other check of that run passed, and its power was 42.78 mW.

The gates are now held at their mouths from before the first global placement (``flow/place.tcl``), so that the
enable register and the scan enable's buffers are placed for them, and legalization moves them only to the next
free site. The tree step leaves them there and puts the channel buffer on each gate's east side.

.. list-table:: Before and after holding the gates at the mouths
   :header-rows: 1

   * - figure
     - gates moved at the tree
     - gates held from placement
   * - placement setup, ideal clocks
     - +3.7
     - -1.9
   * - shift mode after the tree, before and after its repair
     - -134.1 / -127.5
     - -6.6 / +2.1
   * - tree levels, ``clk``
     - 8
     - 7
   * - SRAM clocks, aim / range
     - 283.7 / 280.1 to 297.4
     - 270.5 / 262.8 to 284.5
   * - final setup, flow's timer
     - -2.1
     - +14.3
   * - whole sign-off
     - FAIL (shift setup -63.1 ps)
     - all but the record passed: setup +11.5 func, +0.3 shift (SS), hold +8.3 (FF)
   * - power on the workload
     - 42.78 mW
     - 42.95 mW
   * - hold buffers on SRAM inputs (release 2.0: 112)
     - 87
     - 68

The SRAMs are clocked 6 to 28 ps before the registers' mean, and their inputs need fewer hold buffers than release
2.0's. The power of the second layout is split in ``runs/power-split.rst``.

Not run at this stage: the own checks of scan, stages and four-state simulation, which run on the final layout.
