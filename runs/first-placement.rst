First placement
===============

This is the first run of the whole RTL (commit 919b06f) through synthesis, floorplan, scan and placement, with
``make place``. It set the bank count, the outline and the regions, and it showed where the pipelines have the
least room before the clock tree is built.

Synthesis and bank count
------------------------

Synthesis at the slow corner gave 31,503 cells with ``BANKS`` at 8 and 31,316 with ``BANKS`` at 4, so the bank
count moves 0.6% of the cells. The plan's 48,000 cells is nearer to 8 banks, which stays the default. Both pipelines
met the 1 GHz clock by synthesis's own estimate.

.. list-table:: Cells by unit after synthesis, 8 banks
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_address`` (own logic 13)
     - 17,025
   * - ``u_address.u_quad``
     - 6,423
   * - ``u_address.u_recip``
     - 4,232
   * - ``u_address.u_project``
     - 3,597
   * - ``u_address.u_taps``
     - 1,768
   * - ``u_address.u_face``
     - 605
   * - ``u_address.u_control``
     - 387
   * - ``u_filter`` (own logic 26)
     - 12,794
   * - ``u_filter.u_blend``
     - 8,623
   * - ``u_filter.u_store`` (with the eight SRAMs)
     - 1,950
   * - ``u_filter.u_results``
     - 1,760
   * - ``u_filter.u_arbiter``
     - 435
   * - ``u_desc``
     - 1,225
   * - ``u_apb``
     - 121
   * - reset synchronizers
     - 27
   * - top level (output inverters, ties)
     - 311
   * - total
     - 31,503

Every flop of the kit that stores the RTL's value has only an inverted output, so each output port gets an inverter
at the top level. The design has 7,492 registers, of which 7,483 become scan flops and 9 are the asynchronous stages of
the three reset synchronizers.

Outline
-------

The outline is sized from the netlist as it will stand after the scan swap, and from what the later steps add::

    cells 5363.6 um2 after the scan swap (7483 flops), macros 2809.0 um2
    added 211.2 um2: 1720 hold buffers, 374 scan-enable buffers, 467 clock buffers
    core 150.552 x 103.680 um, aspect 1.452, die 154.872 x 108.000 um
    starting utilization 54.1% with 1847 taps and what the flow adds, 52.7% without the additions

The SRAM row runs from x 36.8 to 131.1 um along the north edge and leaves a strip of 21.6 um at the east end under
the tap pins. The regions of the first placement came out as follows, and the timing-driven placement that follows
without regions kept most cells where they were.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Region (um2)
     - Cells in region, first placement
     - Cells in region, after placement
   * - filter path
     - 2,291
     - 4,902
     - 99.3%
     - 98.1%
   * - address path
     - 2,821
     - 6,012
     - 99.2%
     - 92.6%
   * - APB and descriptors
     - 252
     - 539
     - 100.0%
     - 81.3%

Placement
---------

Scan gave 16 chains of 464 or 465 flops on ``clk`` and one of 52 on ``pclk``. The placed design has 34,823 cells,
7.4% of them SLVT, at 53.4% utilization. Timing is taken at the slow corner with ideal clocks, with the scan flops,
the clock gates, 5% derates and the 30 ps setup uncertainty::

    stage place: setup WNS 13.7 ps, TNS 0.0 ps (slow, ideal clocks); hold WNS -11.0 ps (fast)
    cells 34823 (SLVT 7.4%), cell area 5527.6 um2, utilization 53.4% (cells, taps and SRAMs)

No path misses, so no RTL change is needed at this stage. The stages with the least slack are all arithmetic, with
23 to 32 cells in a row and almost no wire:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Path
   * - 13.7
     - 27
     - ``u_recip.stage1_mantissa`` to ``stage2_linear``
   * - 15.5
     - 32
     - ``u_project.stage1_tc_high`` to ``stage2_tc_top``
   * - 24.7
     - 17
     - ``u_recip.stage3_mantissa`` to ``stage4_product_low``
   * - 25.9
     - 24
     - ``u_recip.out_recip`` to ``u_project.stage1_sc_low``
   * - 30.0
     - 25
     - ``u_blend.filled_texels`` to ``product_high``

The same pipelines have stages with far more room: in the reciprocal the table stage (``stage1_curve``,
``stage1_slope``, ``stage1_start``) has 141 to 168 ps and the last stage (``out_recip``) 187 ps, and in the
projection the shift stage has 124 ps. The clock tree will take part of the margin of the tight stages, so these are
the first places to move logic if they miss after it.

Hold at the fast corner misses by 11 ps on input ports, whose minimum delay is 0, and on the first flop of some
chains. Hold is repaired after the clock tree, so this is expected here.

Not checked here
----------------

Clock latency and skew, hold repair, routing and extracted parasitics come with the later stages. The early sign-off
run, with the port entries that the configuration still lacks, passed its constraint and tap checks.

.. image:: first-placement.png
   :alt: Placed layout, with the SRAM row along the north edge
