Integration notes
=================

Strawberry-TMU is delivered as one flat hard macro, ``tmu``, which the texture processor places 256
times, four in each of its 64 shader clusters. Each instance faces the texture front end with its
west edge and the cache controller with its north edge, and takes its clock from the texture
processor's clock spine at its southeast corner. This page collects what the integrator needs.
The ports and the rules the neighbours must keep are in ``doc/interface.rst``.


Views
-----

The Makefile builds the views below from a clean checkout. None of them has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the full layout, M1 to M9
   * - LEF
     - outline, pins, obstructions and the M9 supply pins
   * - Liberty, SS
     - 0.63 V, 100 C, for setup
   * - Liberty, FF
     - 0.77 V, 0 C, for hold
   * - netlist
     - the final Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for the functional and scan shift modes
   * - routed database
     - for timing at the top and for ECOs

The SRAM's timing model is typical only, so the SRAM arcs in both Liberty views are estimates.


Outline and pins
----------------

The outline is fixed at RTL freeze, and the current estimate is about 171 by 118 um
(``doc/specification.rst`` derives it). The block uses all layers from M1 to M9 over its whole area,
so nothing of the texture processor routes across it. The pin sides below hold for the placement in
R0.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - edge
     - pins
     - count
     - layers
   * - west
     - ``req_*`` on the lower half, ``res_*`` on the upper half
     - 170
     - M4, M6
   * - north, east part
     - ``gnt_*`` and ``fill_*`` over the SRAM row, ``tap_*`` at its east end
     - 327
     - M5, M7
   * - south
     - ``apb_*``, ``rst_n``, ``presetn``, ``pclk``, ``scan_*``
     - 115
     - M5, M7
   * - southeast corner
     - ``clk``
     - 1
     -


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

The port budgets below are the specification's limits. Outside delays count from the mean clock
arrival at the block's registers, and each port is modelled with a BUFx2_ASAP7_75t_L driver and a
5 fF load. The minimum outside delay is 0 on all ports.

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
the routed database of the second pass in ``runs/first-route.rst`` (netlist of c8082fb), with
parasitics extracted from the routed wires. Setup is taken at the slow corner and hold at the slow
and the fast corner. A stage is the group of registers
that a unit's own logic ends on, and the outputs row holds the paths to the pipeline's output ports.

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
     - 99.9
     - 39.3
     - 13.7
   * - address
     - ``tmu_face_select``
     - 256
     - 133.1
     - 33.2
     - 10.3
   * - address
     - ``tmu_recip``
     - 1,655
     - 38.7
     - 30.7
     - 9.2
   * - address
     - ``tmu_project``
     - 765
     - 33.6
     - 32.3
     - 10.4
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 44.0
     - 29.0
     - 9.0
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 102.6
     - 32.0
     - 9.6
   * - address
     - outputs
     - 122
     - 235.6
     - 107.5
     - 52.4
   * - filter
     - ``tmu_store_arb``
     - 456
     - 72.4
     - 29.4
     - 9.6
   * - filter
     - ``tmu_texel_store``
     - 1,481
     - 228.2
     - 28.1
     - 8.9
   * - filter
     - ``tmu_filter``
     - 2,943
     - 37.0
     - 31.0
     - 8.9
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 92.2
     - 31.3
     - 11.0
   * - filter
     - outputs
     - 67
     - 307.7
     - 47.8
     - 22.8

Every stage meets setup and hold. The tightest are the projection, the filter and the reciprocal,
the arithmetic stages that the specification names as risks. Sign-off extracts afresh and found a
little more room, setup +41.3 ps and hold +8.7 ps over both modes and all three corners. Paths
through the SRAMs are estimates, because the SRAM's timing model is typical only. The database that
the Makefile builds now is the third pass, with buffered output ports. ``make check-stages`` on it
gives every stage positive slack, with 32.6 ps of setup at the projection and 8.4 ps of hold at FF
in the quad LOD as the worst. Its table replaces this one once its whole sign-off has passed.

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
block has one supply domain, with no power switch and no level shifter. We estimate about 48 mA per
rail at 0.63 V, of which 31.7 mA is the eight SRAMs at 2.5 mW each and the rest is logic, clock tree
and leakage (an estimate until the workload run gives the activity).

The block holds its own static IR drop, from its M9 pins to all cells and SRAMs, within 3% per rail.
The drop in the texture processor's grid up to our M9 pins adds to ours, so the texture processor
must keep its own share within what the chip's budget leaves after our 3%.


Scan
----

The block has full scan in 17 chains. Chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``, each
from ``scan_in[i]`` to ``scan_out[i]``, and both clocks shift at 10 ns. ``scan_en`` selects shift
and also enables all clock gates, so all gated clocks run during shift. The chains are stitched by
location, so their order, and any inversion along them, comes with the netlist. The three cleared
stages of each reset synchronizer have asynchronous clears and are not on any chain. ``rst_n`` and
``presetn`` stay deasserted during shift and capture, and ``scan_en`` is low in functional mode.
