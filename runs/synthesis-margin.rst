Synthesis margin for the clock tree
===================================

The first placement met the clock with ideal clocks, but by only 13.7 ps, on arithmetic stages of 23 to 32 cells.
Synthesis spends all spare time on area, so a netlist that meets the clock by its own estimate arrives at placement
with almost nothing left, and the clock tree's skew and its 5% derates will take more than that. Two settings could
buy room. A higher effort builds the same logic smaller, and a late derate that only synthesis sees makes it build
the paths between registers shorter. We judged both by placement, on the same RTL (commit 919b06f).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells after synthesis
     - Placement WNS (ps)
     - Cell area after placement (um2)
   * - medium effort
     - 31,503
     - +13.7
     - 5,528
   * - high effort
     - 30,446
     - +10.4
     - 5,434
   * - medium, 5% further derate
     - 31,721
     - +21.7
     - 5,543
   * - medium, 10% further derate
     - 32,233
     - +27.7
     - 5,604

High effort saved 3% of the cells and lost slack, as expected from a tool that trades spare time for area. The
further derate gained 14 ps at 10% for 1.4% more cell area, and the flow now builds with it
(``SYNTH_EXTRA_DERATE`` in ``flow/config.mk``). The outline follows the netlist and grew to 151.42 by 104.22 um, still at
54.0% starting utilization::

    stage place: setup WNS 27.7 ps, TNS 0.0 ps (slow, ideal clocks); hold WNS -10.2 ps (fast)
    cells 35389 (SLVT 7.4%), cell area 5604.4 um2, utilization 53.3% (cells, taps and SRAMs)

The worst stage is now the first multiply of the projection, from the reciprocal's output register::

    27.7  24 cells  u_address.u_recip.out_recip[3] -> u_address.u_project.stage1_sc_low[25]
    36.7  26 cells  u_address.u_recip.stage3_first[2] -> u_address.u_recip.stage4_product_low[24]

Synthesis reports that this stage keeps only 8 ps at the 10% derate, so a larger derate would buy little there. If
the clock tree takes more than the 28 ps, the projection's first multiply is the stage to split in the RTL, with part
of its partial-product sum moved into the shift stage behind it (124 ps to spare at the first placement), which keeps
the latency at 24 cycles.

.. image:: synthesis-margin.png
   :alt: Placed layout after the synthesis margin
