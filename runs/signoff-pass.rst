Whole sign-off, passed
======================

Two whole runs of ``make signoff`` gave SIGNOFF PASS, both in both modes (func and shift) at the slow, typical and
fast corners, on the frozen outline (die 155.736 by 108.540 um, core 151.416 by 104.220 um).

The first ran on the layout of commit bbe6dbc, whose RTL is that of c8082fb. While studying a surviving mutant of
the APB start logic, a bench scenario then showed that a presetn pulse shorter than the slave's reset latency let
an abandoned handshake complete the master's next transfer, so an error transfer ended with pslverr low. The RTL
was changed in 7096a41 (an owner flag per handshake), the reset_apb run got the case in 8b2b7b1 (it fails 19 pulse
positions of a 28-position sweep on the old slave), and the flow rebuilt the layout from synthesis in about two
minutes. The second run judged that layout at commit 8b2b7b1 and is the sign-off of the block.

Sign-off report
---------------

The second run, ``make signoff`` at 8b2b7b1, 21 minutes with 8 threads::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes say what it left out or estimated. The SRAM has a typical timing view only and no layout, so paths
through it, power and IR drop are estimates and the deck sees it as a black box. The DRC deck ran on 36 of the die's
176 windows, and 10,843 markers lie in the 14 rules that stock blocks break too. ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins. The rtl check proved all but 1,181 of 23,097 compare points
(the projection's partial products among them), which rest on random cycles; ``make equiv`` proves the placed
netlist equal to the RTL in full. The shift mode's reset crossing is listed with a reason and not verified.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bbe6dbc
     - 8b2b7b1
   * - cells after synthesis / placed cells
     - 32,095 / 40,142
     - 32,289 / 41,098
   * - setup WNS, slow, func (ps)
     - +40.3
     - +29.5
   * - setup WNS, slow, shift (ps)
     - +298.4
     - +327.5
   * - hold WNS, fast (ps)
     - +8.5
     - +8.0
   * - clock latency / skew / clock slew (ps)
     - 246 / 30 / 31
     - 253 / 30 / 33
   * - port register skew (ps)
     - 13.0
     - 7.2
   * - power on the workload (mW), estimate
     - 50.9
     - 51.0
   * - static IR drop, worse rail
     - 1.60%
     - 1.60%
   * - utilization
     - 57.0%
     - 57.4%
   * - coverage, lines / branches
     - 99.87% / 99.49%
     - 99.88% / 99.49%
   * - mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%

The bench figures are the same in both runs and on the netlists: throughput 100.00%, request to tap 24 cycles and
grant to result 12 cycles. The gate-level runs of the final netlist print the same lines (``FIGURE req_to_tap_cycles
24``, ``FIGURE gnt_to_res_cycles 12``) and assert the exact latency on every uncontended sample.

The project's own checks ran after the second run, on the same database, and passed. The clock check measured
insertion 285.9 ps and skew 30.4 ps at the slow corner (trunk 82.1 ps to the first branch), 210.3 and 20.4 at the
typical one, and 168.4 and 16.9 at the fast one. SLVT is 4.6% of the logic cells. The scan shift simulation passed
through all 17 chains (7,501 flops, 465 or 466 on each clk chain, 54 on pclk), and the floorplan check passed every
item. Worst setup slack per stage, from ``make check-stages``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - address outputs
     - 151.5
     - 46.0
   * - tmu_addr_ctrl
     - 76.9
     - 10.1
   * - tmu_face_select
     - 159.6
     - 9.4
   * - tmu_recip
     - 42.3
     - 9.3
   * - tmu_project
     - 27.0
     - 9.4
   * - tmu_quad_lod
     - 39.9
     - 9.2
   * - tmu_tap_gen
     - 155.7
     - 9.6
   * - filter outputs
     - 272.3
     - 20.5
   * - tmu_store_arb
     - 57.2
     - 10.1
   * - tmu_texel_store
     - 299.1
     - 9.6
   * - tmu_filter
     - 22.4
     - 9.8
   * - tmu_result_fifo
     - 131.8
     - 9.7

.. image:: signoff-pass.png
   :alt: Routed layout of 8b2b7b1
