Integration notes
=================

Strawberry-TMU is delivered as one flat hard macro, ``tmu``, which the texture processor places 256
times, four in each of its 64 shader clusters. Each instance faces the texture front end with its
west edge and the cache controller with its north edge, and takes its clock from the texture
processor's clock spine at its southeast corner. This page collects what the integrator needs.
The ports and the rules the neighbours must keep are in ``doc/interface.rst``.

The block is signed off. The whole sign-off of the layout of commit 8b2b7b1, which has the RTL of
7096a41, gave SIGNOFF PASS in both modes at every corner (``runs/signoff-pass.rst``), and so did an
earlier one of the layout of bbe6dbc, before the one RTL change in the APB slave
(``doc/specification.rst``, RTL freeze). The figures below come from the second pass, netlist of
c8082fb, unless a row or section says otherwise.


Views
-----

``make views`` builds the hand-off views of the routed block into ``build/views/``, which is never
committed, from the final layout of the flow. Each step is redone only when the final layout or its
own inputs change. The views and the figures in this section come from the layout of the RTL of
7096a41.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - view
     - file
     - content
   * - GDS
     - ``tmu.gds``
     - The routed layout over the kit's cell layouts, M1 to M9. The kit has no layout for the SRAM,
       so its eight instances are empty cells that stand for the SRAM's LEF abstract.
   * - routed database
     - ``tmu.def``, ``tmu.odb``
     - The final layout, after repair on the routed database and fill.
   * - netlist
     - ``tmu.v``
     - The final Verilog netlist, with the scan chains stitched.
   * - SPEF
     - ``tmu.spef``
     - The flow's extraction with the kit's RC rules. The kit has one set of rules, so one SPEF
       serves both corners. Sign-off extracts afresh.
   * - LEF
     - ``tmu.lef``
     - The abstract, written from the routed database with the pins as routed. M1 to M7 are
       blocked over the whole die except a notch around each pin, as wide as the router's spacing
       to wide metal, so that a wire of the top reaches the pin without a spacing fault. The M8
       straps are obstructions, and the M9 straps are the ``VDD`` and ``VSS`` pins.
   * - Liberty, SS and FF
     - ``tmu_ss.lib``, ``tmu_ff.lib``
     - Timing models, each written in a session of its own with only that corner's Liberty and the
       SPEF loaded. The area is the outline's 16,903.6 um2. The SRAM arcs are estimates, because
       the SRAM's timing model is typical only.
   * - SDC
     - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - The function and scan shift constraints, written flat against the final layout, so that
       they need nothing outside the block's views.

The models come from ``constraints/views.sdc``. It keeps the clocks, derates and exceptions of
function mode and leaves out the port budgets and the driving cell, which the top sets on these pins
itself. A driving cell in the block's constraints would be counted into every arc of the model.

The last step of ``make views`` checks the views. A fresh session of the open timer reads the LEF and
both models back and compares them with the routed DEF. A small top places the abstract and routes
to pins at both ends and the middle of each pin row of the abstract. Each flat SDC is timed on the
netlist and SPEF views. ``build/views/check.rpt`` keeps the results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - outline
     - 155.736 by 108.540 um, as in the routed DEF
   * - pins
     - 615, the 613 signal bits plus ``VDD`` and ``VSS``, as in the routed DEF
   * - obstructions
     - 139, with the 34 supply straps above M7, as in the routed DEF
   * - arcs
     - 1,182 in each model, on every pin except the 24 that the netlist leaves unread or ties low
       (``apb_pwdata[31:20]``, ``apb_prdata[31:20]``)
   * - clock to output
     - 143 to 616 ps at SS, 78 to 321 ps at FF
   * - ``clk`` latency
     - 265 ps at SS, 157 ps at FF
   * - fast against slow model
     - below the slow model in every table
   * - trial top
     - routes to 15 pins on the three pin rows with no routing violation
   * - flat SDC, both modes
     - exactly the setup and hold slack of the committed constraints

The views have these weak points:

- The derates reach only the setup and hold arcs of the models, not the clock-to-output arcs.
- The models leave out the exceptions between ``clk`` and ``pclk`` that are given with ``-to``
  (the crossing bounds of ``constraints/crossings.sdc``).
- Metal of other nets inside the pin notches is not checked, nor the GDS against the LEF, nor the
  ``tmu.odb`` copy.
- The LEF declares ``SYMMETRY X Y``, but the pin sides below are given for R0 only.
- The SRAM arcs in both models rest on the SRAM's typical view and are estimates.


Outline and pins
----------------

The outline was frozen with the RTL (``doc/specification.rst`` derives it). The die is 155.736 by
108.540 um (16,904 um2, aspect 1.435), and the core 151.416 by 104.220 um. The block uses all layers
from M1 to M9 over its whole area, so nothing of the texture processor routes across it. The pin
sides below hold for the block placed in R0. The pins are on M4 on the west edge and on M5 on the
north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - edge
     - pins
     - count
     - span (um)
   * - west
     - ``req_*`` on the lower half, ``res_*`` on the upper half
     - 170
     - 4.00 to 104.54
   * - north, east part
     - ``gnt_*`` and ``fill_*`` over the SRAM row, ``tap_*`` east of it
     - 327
     - 37.66 to 151.74
   * - south
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, ``scan_*``
     - 115
     - 4.00 to 143.74
   * - southeast corner
     - ``clk``, on the south edge
     - 1
     - 149.74 to 153.74


Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clock
     - requirement
   * - ``clk``
     - 1.0 GHz, at the southeast corner. The insertion delay inside the block is at most 350 ps,
       matching the sibling texture units, and the skew at most 80 ps.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, any phase. APB transfers to the descriptors need ``clk``
       running.
   * - scan shift
     - both clocks at 10 ns

The insertion delays and skews below were measured by ``make check-clock`` on the final layout of
the second pass, with parasitics extracted from the routed wires. The mean arrival at the port
registers is the sign-off's figure for the same layout. The tree of ``clk`` has 544 buffers and
inverters and 92 clock gates over 7,453 registers and the eight SRAM clock pins, and the same trees
serve the scan shift mode.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay, limit 350 ps
     - 264.9 ps
     - 198.3 ps
     - 160.9 ps
   * - ``clk`` skew, limit 80 ps
     - 64.7 ps
     - 47.1 ps
     - 37.6 ps
   * - ``clk`` mean arrival at the port registers
     - 236.4 ps
     - 176.6 ps
     - 142.5 ps
   * - ``pclk`` insertion delay
     - 66.6 ps
     - 49.2 ps
     - 39.2 ps
   * - ``pclk`` skew
     - 1.4 ps
     - 1.3 ps
     - 1.2 ps

The port budgets below are the specification's limits. Outside delays count from the mean clock
arrival at the block's registers, and each port is modelled with a BUFx2_ASAP7_75t_L driver and a
5 fF load. The minimum outside delay is 0 on all ports. The port registers of ``clk`` lie within
10.6 ps of the mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, input and output
   * - ``req_*``, ``res_*``
     - ``clk``
     - 450 ps
   * - ``tap_*``, ``gnt_*``
     - ``clk``
     - 400 ps
   * - ``fill_*``
     - ``clk``
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns


Slack per stage
---------------

The table gives the worst slack of each stage of both pipelines in ps, from ``make check-stages`` on
the signed-off routed database of commit 8b2b7b1 (``runs/signoff-pass.rst``), with parasitics
extracted from the routed wires. Setup is taken at the slow corner and hold at the slow and the fast
corner. A stage is the group of registers that a unit's own logic ends on, and the outputs row holds
the paths to the pipeline's output ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 76.9
     - 33.7
     - 10.1
   * - address
     - ``tmu_face_select``
     - 256
     - 159.6
     - 30.6
     - 9.4
   * - address
     - ``tmu_recip``
     - 1,655
     - 42.3
     - 31.1
     - 9.3
   * - address
     - ``tmu_project``
     - 765
     - 27.0
     - 31.2
     - 9.4
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 39.9
     - 30.0
     - 9.2
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 155.7
     - 30.1
     - 9.6
   * - address
     - outputs
     - 122
     - 151.5
     - 106.3
     - 46.0
   * - filter
     - ``tmu_store_arb``
     - 456
     - 57.2
     - 33.1
     - 10.1
   * - filter
     - ``tmu_texel_store``
     - 1,481
     - 299.1
     - 31.5
     - 9.6
   * - filter
     - ``tmu_filter``
     - 2,943
     - 22.4
     - 31.1
     - 9.8
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 131.8
     - 29.0
     - 9.7
   * - filter
     - outputs
     - 67
     - 272.3
     - 54.4
     - 20.5

Every stage meets setup and hold. The tightest are the filter, the projection and the quad LOD, the
arithmetic stages that the specification names as risks. Sign-off extracts afresh and gives setup
+29.5 ps and hold +8.0 ps over both modes and all three corners. Paths through the SRAMs are
estimates, because the SRAM's timing model is typical only.

In the same sign-off all twelve bench runs passed on the synthesized and on the final netlist, with
the bench asserting the 24-cycle request-to-tap latency and the 10-cycle grant-to-result latency plus
a sample's own replays on every sample that met no stall.


Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside, so they need no
timing at the top. A pulse of any width resets its domain, so the reset nets must be free of
glitches. ``rst_n`` must be asserted together with the cache controller's reset, and the front end
must discard its outstanding requests whenever ``rst_n`` is asserted, including those accepted in
the three cycles after it falls. ``presetn`` is the APB
master's reset. Either reset can be asserted alone. ``doc/interface.rst`` gives what each does and
the cycle in which each port first accepts afterwards.


What the neighbours must keep
-----------------------------

The unit relies on the rules listed in ``doc/interface.rst``. In short, the front end sends each
quad whole and in order and takes results in request order. The controller grants in tap-request
order, offers a grant only after the fills of its lines were accepted, offers a fill that replaces a
line only after every grant reading the old line was accepted in an earlier cycle, and is reset
with ``rst_n``. The APB master allows any number of wait states.


Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, which run north to south across the whole block. The
block has one supply domain, with no power switch and no level shifter. The sign-off of the second
pass gives 50.9 mW on the workload run at the typical corner, about 73 mA per rail at 0.7 V. Of that,
42.7 mW is counted for the eight SRAMs from their typical-only model and the 2.5 mW each, so the
figure is an estimate.

The block holds its own static IR drop, from its M9 pins to all cells and SRAMs, within 3% per rail.
At the power above the same sign-off found 1.60% (11.2 mV) on each rail, worst at the SRAMs, with
ideal supplies at the M9 pins. The drop in the texture processor's grid up to our M9 pins adds to
ours, so the texture processor must keep its own share within what the chip's budget leaves after
our 3%.


Scan
----

The block has full scan in 17 chains. Chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``, each
from ``scan_in[i]`` to ``scan_out[i]``, and both clocks shift at 10 ns. ``scan_en`` selects shift
and also enables all clock gates, so all gated clocks run during shift. The chains are stitched by
location, so their order, and any inversion along them, comes with the netlist. The three cleared
stages of each reset synchronizer have asynchronous clears and are not on any chain. ``rst_n`` and
``presetn`` stay deasserted during shift and capture, and ``scan_en`` is low in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``clk``
     - 465 or 466 each, 7,447 in all
   * - 16
     - ``pclk``
     - 52

The 7,499 scan flops were counted on the final layout of the second pass, where ``make check-scan``
traced every chain in the stitched netlist and shifted a pattern through each one in the simulator,
inversions included.
