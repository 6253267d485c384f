Spare cells
===========

The block is placed 256 times, so a late fix must be possible by changing metal alone, without a new
placement. For that the layout carries 429 spare cells in 33 small clusters spread over the core. A
spare sits unused with its inputs held low and its outputs open until an ECO wires it into the
logic. The flow creates them in the place stage (``flow/spare_cells.tcl``, settings ``SPARE_*`` in
``flow/config.mk``) and keeps them through repair, the clock tree, routing, the ECO step and fill.


Mix
---

Every cluster holds the same thirteen cells. The gates are RVT, like most of the block's logic, so
they cost little leakage. The flop is ``SDFHx1`` in LVT, the scan flop of the block's registers. The kit has no two-input mux, so a mux is built from the AO22 and one of the inverters, which
drives the select's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - cell
     - per cluster
     - in the block
     - typical use
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 66
     - gating a term, an inverter with its inputs joined
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 66
     - gating a term, an inverter with its inputs joined
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 66
     - polarity fix, mux select complement
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 33
     - splitting a load, delay on a hold path
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 33
     - two-input mux with an inverter
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 33
     - inverting mux, AND-OR term
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 33
     - adding an enable or a set term
   * - ``OA21x2_ASAP7_75t_R``
     - 1
     - 33
     - adding a clear term
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 33
     - a register, already on the clock tree
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 33
     - holds every input of the cluster low
   * - all
     - 13
     - 429
     - 1.443 um2 a cluster, 47.6 um2 in all


Placement
---------

The cluster centres lie on a grid of 8 columns by 6 rows over the core, at a pitch of 18.93 um by
17.37 um. A cluster is left out where its cells, with a margin of 2 um, would reach the SRAM row, its
halo, its pin channels or the edge of the core. This leaves 15 of the 48 grid points empty, all
under the SRAM row. The coordinates below are the centres in die coordinates (the core starts at
2.16 um), and each cell shows the cluster that stands there.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - row (y um)
     - 0 (11.62)
     - 1 (30.55)
     - 2 (49.48)
     - 3 (68.41)
     - 4 (87.34)
     - 5 (106.26)
     - 6 (125.19)
     - 7 (144.12)
   * - 5 (97.70)
     - cluster
     - cluster
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - cluster
   * - 4 (80.33)
     - cluster
     - cluster
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - cluster
   * - 3 (62.96)
     - cluster
     - cluster
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - SRAM
     - cluster
   * - 2 (45.59)
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
   * - 1 (28.22)
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
   * - 0 (10.85)
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster
     - cluster

So 19 clusters stand in the address pipeline's region, 13 in the filter's and one in the APB box.
No point of the core outside the SRAM row is further than about 27 um (Manhattan) from a cluster's
centre, the farthest lying just under the row. The cells of a cluster are laid out on two rows of
about 2.7 um and legalized once with the rest of the placement, after which a cluster spans at most
about 5 um by five rows. From then on they are fixed (FIRM), so no later legalization moves them.

Each name starts with ``spare_``, followed by the column and the row of the grid. A gate or flop
adds its function in lower case and its index in the cluster (``spare_3_1_nand2_0``,
``spare_3_1_nand2_1``, ``spare_3_1_sdfh_0``), the tie cell is ``spare_3_1_tie`` and the net that
holds the inputs low is ``spare_3_1_low``. The scan stitch, its reorder after the clock tree and the
scan checks all skip this prefix. ``doc/spare_cells.csv`` lists every spare with its cell, place and
orientation. The place stage writes it, and ``make spare-list`` copies it here.


Ties and clock
--------------

One ``TIELOx1`` in each cluster drives every input of the cluster's gates, and the flop's D, SI and
SE. All outputs are left unconnected. Low inputs hold every gate in a static state, so the gates
draw only leakage, while the flop's clock pin switches with ``clk``.

The flop's clock pin is on ``clk``, and the tree builder takes it as a sink like any register. We
chose this because an ECO that needs a register then finds one on the balanced tree, and can use it
without touching the tree's wires or buffers. A flop with its clock tied low would need a clock wire
from a leaf net, which changes that net's load and skew. Sign-off accepts either. With one spare flop
clocked by its tie net, its ``constrained`` check still passed, though the timer's ``check_setup``
listed the pin as unclocked and our own clock check requires every register to hang on a clock
(``runs/spare-cells.rst``). The 33 spare flops are clock sinks beside the block's 7,501 scan flops.


How the flow keeps them
-----------------------

The gates and tie cells, and the tie nets, carry ``dont_touch``, so repair neither resizes, buffers
nor removes them. The flops do not, because the tree builder stops (ODB-0370) on a flop that it may
not reconnect. Repair leaves them alone anyway, since their data pins are constant and their outputs
drive nothing.

The spares are created after the scan chains are stitched, and the reorder after the clock tree
skips them, so no chain takes them. The floorplan check reports them apart (``scan-spares``) and
fails a spare flop whose SI or SE is not held low by a tie cell. The scan chain trace leaves them out
of its count.

Each stage's summary report ends with a line such as ``spare cells 429 of 429 in place``. The place
stage records every spare's cell and place in ``spare_cells.csv`` in the flow's folder, and every
later report compares the database with that record. A spare that is missing, moved or swapped for
another cell stops the stage with an error. Both checks were seen to fail on a damaged copy
(``runs/spare-cells.rst``).


Cost
----

We measured the cost by running the same flow twice from the same netlist, once as committed and once with
every cluster left out (``SPARE_MARGIN=1000`` on make's command line). The figures are the flow's own, from
the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - cells, fill left out
     - 39,556
     - 40,201, of which 429 spares
   * - cell area
     - 6,045.1 um2
     - 6,118.8 um2, of which 47.6 um2 spares
   * - utilization (cells, taps and SRAMs)
     - 56.1%
     - 56.6%
   * - setup slack, slow corner
     - +27.9 ps
     - +31.7 ps
   * - hold slack, fast corner
     - +7.9 ps
     - +8.0 ps

The spares are 1.1% of the cells and 0.8% of the cell area. The rest of the layout differs by 216 cells and
26 um2, which is the scatter of repair between two placements rather than a cost of the spares.

Whole sign-offs of layouts with spares, and what they gave, are recorded in ``runs/spare-cells.rst``.

The spare flops' clock arrives between 265.5 and 276.0 ps at the slow corner, inside the spread of the
other registers (up to 287.7 ps). In one earlier layout a spare flop was the latest sink, 4.9 ps after the
latest register, which the insertion and skew limits still absorbed.


Metal-only ECO with a spare
---------------------------

An ECO changes only wires and vias, and keeps every cell where it is, fill included. In OpenROAD
terms a round on a copy of the final database goes as follows.

#. Read the database and the sign-off parasitics (``read_spef -corner`` for each corner), and pick the
   spares nearest to the logic that changes.
#. Clear ``dont_touch`` on each chosen spare and on its cluster's tie net (``setDoNotTouch 0``). The
   database refuses to connect a pin to a net that carries it (ODB-0373).
#. ``global_route -start_incremental``.
#. Disconnect the spare's inputs from the tie net and connect them to the new nets, connect its
   output to the loads, and take those loads off their old nets. An unused input stays on the tie
   net only where low is neutral, as in an OR term. Otherwise it is joined to a used input, as for a
   NAND2 that serves as an inverter. A spare flop's clock pin stays where it is.
#. ``odb::dbWire_destroy`` on the wire of every net whose pins changed, the tie net included.
#. ``global_route -end_incremental``, then ``detailed_route``.
#. Extract, time and run sign-off as for any layout, with a ``[frozen]`` table that keeps the base
   layers, so that sign-off proves no cell moved.

The tie cell stays in place even when no pin is left on it, because removing it would change the
base layers. The router may move neighbouring wires, so an ECO can change more metal than the nets it
touches.

We ran one such round on a copy of a final layout, outside the repository. The BUFx4 of the south-west
cluster (``spare_0_0_buf_0``) was put between an APB slave net and one of its loads, 6.5 um away, which
keeps the function. Incremental global routing and detailed routing took a few seconds and left no
violation. The flow's slack stayed the same, the equivalence check proved the patched netlist equal to the
RTL, and sign-off's ``frozen`` check, kept to the base layers, ports, pins and outline, passed with no cell
added, removed, resized or moved and three nets rerouted. Its LVS and DRC passed on the patched GDS.
