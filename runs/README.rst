Runs
====

Each run that decided something has a record beside this table. Slacks are in ps at the slow corner (setup) and the
fast corner (hold). Before the clock tree the clocks are ideal and hold is not yet repaired. Area is the standard-cell
area, without the SRAMs. The core is 150.55 by 103.68 um in the first placement and 151.42 by 104.22 um after the
synthesis margin.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `First placement <first-placement.rst>`_
     - 919b06f
     - placement
     - +13.7
     - 0
     - -11.0
     - 0.099
     - not routed
     - 5,528
   * - `Floorplan check on a bad input <floorplan-check.rst>`_
     - 919b06f
     - placement, one SRAM flipped
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - `Synthesis margin <synthesis-margin.rst>`_
     - 919b06f
     - placement
     - +27.7
     - 0
     - -10.2
     - 0.099
     - not routed
     - 5,604
   * - Current RTL, with the synthesis margin
     - c8082fb
     - placement
     - +29.2
     - 0
     - -10.8
     - 0.099
     - not routed
     - 5,604

The overflow in the table is the global placer's. A trial global route of the placement of c8082fb, on M2 to M7 and
outside the flow, ended with no overflow after five rounds of rip-up, with 12.7% of the tracks used (M4 18.7%, M6
20.6%, the pin channels included).
