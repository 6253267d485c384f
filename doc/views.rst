Hand-off views
==============

The texture processor receives the routed block as a set of views, which ``make views`` builds from
a routed database and checks before hand-off. Every view comes from the same layout, so the GDS, the
LEF, the netlist and the models describe one block.


Building the views
------------------

``make views`` takes the final layout of the flow from ``build/flow`` and writes the views into
``build/views``. Each step is redone only when the layout or its own scripts and constraints change.
Four variables steer it.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - variable
     - default
     - use
   * - ``VIEWS_LAYOUT``
     - ``$(FLOW_DIR)``
     - Folder of the routed database (``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``). Pointed at a copy outside the flow's folder, make leaves the flow alone and
       only builds the views.
   * - ``VIEWS_DIR``
     - ``build/views``
     - Folder of the views, logs and ``check.rpt``.
   * - ``VIEWS_THREADS``
     - 4
     - Threads of each step.
   * - ``VIEWS_PORT_LOAD``
     - 5
     - Load in fF on every output when a model is compared with the flat block.

For example, with a copy of the final layout in ``build/views/flow``::

    make views VIEWS_LAYOUT=build/views/flow VIEWS_DIR=build/views VIEWS_THREADS=4

The scripts find every pin, net, layer and port by query, so they take any routed database of the
block, such as one rebuilt with spare cells or a new scan order. From scratch the run takes about two
and a half minutes at four threads, of which the GDS check takes a little over one.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - view
     - file
     - built by
     - checked by
   * - GDS
     - ``tmu.gds``
     - copy of the flow's GDS
     - GDS against LEF
   * - routed database
     - ``tmu.def``, ``tmu.odb``
     - copies of the final layout
     - the DEF is the reference of the LEF and model read-back
   * - netlist
     - ``tmu.v``
     - copy of the final netlist
     - port count against the LEF, flat timing of the ports and SDC
   * - SPEF
     - ``tmu.spef``
     - copy of the flow's extraction
     - flat timing of the ports and SDC
   * - LEF
     - ``tmu.lef``
     - ``flow/views_lef.tcl``
     - read-back against the DEF, trial top, GDS against LEF
   * - Liberty, SS and FF
     - ``tmu_ss.lib``, ``tmu_ff.lib``
     - ``flow/views.tcl``, one session a corner
     - read-back, port timing against the flat block
   * - SDC
     - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - ``flow/views_sdc.tcl``
     - slack of the committed constraints


Checks
------

The last step runs every check, even after one has failed, and fails if any did. ``check.rpt``
collects their result lines. The figures below come from the routed database in ``build/flow``,
taken through ``make views`` from a copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - result
   * - LEF read back by the open timer
     - 155.736 by 108.540 um, 615 pins (613 signal bits, ``VDD``, ``VSS``) with the routed shapes,
       789 obstructions, the 34 supply straps above M7 covered, R0 the only orientation
   * - models read back
     - 1,182 arcs in each, on every pin except the 24 that the netlist leaves unread or ties low,
       area 16,903.6 um2, the FF model below the SS model in every table
   * - trial top
     - places the LEF and routes to 15 pins on its three pin rows with no routing fault
   * - GDS against LEF
     - 1,253,201 shapes on M1 to M9 inside the obstructions and pins, nothing but the pins' own
       shapes in the 109 open areas around the 613 signal pins
   * - SS model against the flat block
     - every port within 0.69 ps, limit 2 ps
   * - FF model against the flat block
     - every port within 0.31 ps, limit 2 ps
   * - flat SDC
     - exactly the slack of the committed constraints, setup 22.380 ps (func) and 318.478 ps
       (shift) at SS, hold 6.785 ps in both at FF

The GDS check (``flow/views_gds.py``) reads the GDS and the LEF with KLayout and takes each routing
layer of the kit in turn. Every shape of the GDS on that layer must lie inside the LEF's obstructions
or on its pins, and the GDS must not reach beyond the LEF's outline. Each LEF pin must have metal
under it, and each pin label of the GDS must sit on the pin of its name. Inside the open area that
the LEF leaves around the pins, each piece of metal must touch exactly one pin and stay within that
pin's shapes. A layer that the LEF does not describe must have no shapes in the GDS.

We saw it fail on three bad inputs, made and checked by the commands below, where ``LAYOUT`` is
the layout command that ``tools/tools.mk`` names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - the abstract before the notches were cleared (the LEF writer of commit 39ff298)
     - 85 pieces of M4 and 440 of M5 outside the obstructions and pins. The own wire of 515 pins
       lay open beyond its pin shape, and 58 pieces of metal in the notches touched no pin
   * - the GDS with one M5 rectangle added beside ``tap_valid``
     - 2 failures, the rectangle outside the obstructions and pins, and foreign metal in the open
       area around ``tap_valid`` and 121 neighbouring pins
   * - the LEF with the M3 obstruction cut to the lower half of the die
     - 30,183 pieces of M3 outside the obstructions, exit 1

::

    mkdir -p build/views/bad
    git show 39ff298:flow/views_lef.tcl > build/views/bad/views_lef.tcl
    VIEWS_DIR=build/views/bad FLOW_DIR=build/views/flow THREADS=4 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        MAX_ROUTING_LAYER=M7 $LAYOUT build/views/bad/views_lef.tcl
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_LEF=build/views/bad/tmu.lef \
        klayout -zz -r flow/views_gds.py
    $PYTHON_EXE -c 'import pya; layout = pya.Layout(); layout.read("build/views/tmu.gds");
        layout.top_cell().shapes(layout.layer(50, 0)).insert(pya.DBox(137.040, 108.44, 137.064, 108.54));
        layout.write("build/views/bad/tmu_extra.gds")'
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_GDS=build/views/bad/tmu_extra.gds \
        klayout -zz -r flow/views_gds.py
    awk '/^    LAYER M3 ;/ {print; getline; sub(/108.54 ;/, "54.27 ;")} {print}' build/views/tmu.lef \
        > build/views/bad/tmu_trimmed.lef
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_LEF=build/views/bad/tmu_trimmed.lef \
        klayout -zz -r flow/views_gds.py


Abstract and pin notches
------------------------

M1 to M7 are closed over the whole die except a notch around each pin, as wide as the layer's
spacing to wide metal. The first GDS check showed that the notches were not clean. A wire that leaves
a pin on its own layer runs on through the notch beyond the pin shape, and on M4 and M5 the vias and
wire ends of nets that turn near the edge reach into the notches of their neighbours. The top would
not have seen that metal. The LEF writer now takes every wire and via of the layout and obstructs the
part of it that lies in a notch, outside the pin shapes. On the final layout that added 116
obstructions on M4 and 534 on M5, and the open area around each pin now holds nothing but pin
shapes.


Orientation and pin sides
-------------------------

The LEF has no ``SYMMETRY`` statement, so the block is placed in R0 only, and the read-back check
fails on any other symmetry. The pin sides, the clock corner and the supply straps in the section
Outline and pins hold for R0. We do not offer mirrored copies, for two reasons. A copy mirrored
about the y axis puts the M9 straps at other x positions (``VDD`` at 146.176 um from the west edge
and every 21.6 um westwards, against 7.96 um and every 21.6 um eastwards in R0), so the top's grid
would differ between copies. The die is not a whole number of M4 and M5 track pitches high and wide,
so a mirrored copy's pins fall off the top's tracks unless it is placed off the grid of the unmirrored
ones. Neither case was checked. A top that needs mirrored copies must ask for them, and the LEF,
the trial top and these notes then gain the other orientations.


Timing models and on-chip variation
-----------------------------------

Each model is written at one corner, in a session with only that corner's Liberty, from
``constraints/views.sdc``, which holds the clocks, the 5% derates of ``constraints/clocks.sdc``
(10% for the SRAM) and the block's exceptions, and no port budget or driving cell. The derates
reach the model's arcs as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - arc
     - block's derates
     - the top
   * - setup and hold
     - included, late on the data path and early on the capture clock
     - must not derate them again (no ``-cell_check`` derate on the block)
   * - clock to output, early and late tables
     - not included
     - derates them with its own 5% cell-delay derate
   * - clock tree path (``clk`` and ``pclk`` latency)
     - not included
     - reads them as the insertion delay without variation, as the integration notes give it

The setup and hold arcs have to carry the derates, because the late data path and the early capture
clock cannot be told apart once they are one number. The clock-to-output arcs are a plain sum of the
clock tree, the register and the output path, and all of these take the same derate at the top, so
the top's ordinary ``set_timing_derate -cell_delay`` on every cell restores the block's variation
exactly, early for hold and late for setup. A top that runs with the specification's 5% on every
cell and net therefore needs no exception for the block. A top that uses another derate must set
0.95 and 1.05 on the block's instances. Each model states the rule in its library comment.

The check builds a top that holds the model, with every pin of the block on a port of its own,
applies 5% on every cell and net, and times every port against the flat block from the netlist and
SPEF views at the same corner with the same constraints. Both sides give every data port a delay of
zero on each clock and every output 5 fF, leave out the clock uncertainty and make the paths between
``clk`` and ``pclk`` false, because the models hold arcs within one clock only. A port fails when its
setup or hold slack on the model differs from the flat block's by more than 2 ps. The table gives the
largest difference of model less flat slack per interface.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - ports
     - count
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``req_*`` inputs
     - 103
     - -0.28 ps
     - 0.00 ps
     - -0.12 ps
     - 0.00 ps
   * - ``gnt_*`` inputs
     - 65
     - -0.20 ps
     - 0.00 ps
     - -0.10 ps
     - 0.00 ps
   * - ``fill_*`` inputs
     - 138
     - 0.00 ps
     - +0.01 ps
     - +0.01 ps
     - 0.00 ps
   * - ``apb_*`` inputs
     - 43
     - +0.01 ps
     - 0.00 ps
     - +0.01 ps
     - 0.00 ps
   * - ``tap_*`` outputs
     - 121
     - -0.60 ps
     - -0.69 ps
     - -0.31 ps
     - -0.28 ps
   * - ``res_*`` outputs
     - 65
     - -0.37 ps
     - -0.50 ps
     - -0.21 ps
     - -0.20 ps
   * - ``apb_*`` outputs
     - 34
     - -0.18 ps
     - -0.19 ps
     - -0.07 ps
     - -0.05 ps
   * - ``scan_*`` inputs and outputs
     - 35
     - -0.39 ps
     - -0.45 ps
     - -0.20 ps
     - -0.20 ps

The ready and valid ports that face the other way (``req_ready``, ``res_ready``, ``tap_ready``,
``gnt_ready``, ``fill_ready``) lie within 0.38 ps. The check
fails as it should when the rule is broken. With the top's derate set to 1.0 on the block, as a top
would do that took the model for fully derated, 456 port figures failed at each corner. The outputs
read up to 31.4 ps more setup slack and 29.7 ps more hold slack than the flat block at SS, and 15.8 ps
more hold slack at FF, which would hide hold misses at the top. We made that top from a copy of the
check::

    sed 's/^set_timing_derate -late -net_delay 1.05$/&\nset_timing_derate -early -cell_delay 1.0 [get_cells block]\nset_timing_derate -late -cell_delay 1.0 [get_cells block]/' \
        flow/views_timing.tcl > build/views/bad/views_timing_exempt.tcl
    VIEWS_DIR=build/views FLOW_DIR=build/views/flow THREADS=2 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        VIEW_CORNER=ss VIEW_LOAD=5 $LAYOUT build/views/bad/views_timing_exempt.tcl

``rst_n`` and ``presetn`` are left out of the comparison. Inside the block they are bound by their
own exceptions, which the model does not keep, and they need no timing at the top.


What is not checked
-------------------

- The SRAM has no layout in the kit, so its eight instances are empty cells in the GDS and the GDS
  check cannot see their metal. Their pins and obstructions reach M4 and lie under the LEF's closed
  M1 to M4.
- The cut layers are not compared, because the abstract describes none.
- The notch check joins metal on one layer only. Metal of a pin's own net that reaches the notch
  through another layer counts as foreign, which is the safe side, and the LEF writer obstructs it.
- The models are compared with the flat block at one load (5 fF) and zero input slew. The other
  table points are not.
- The models leave out the exceptions between ``clk`` and ``pclk`` that are given with ``-to``, so
  paths between the clocks through the ports are not in them. The comparison makes those paths
  false on both sides.
- Timed by the open timer, the flat netlist gives up to 14.5 ps other slack than in the flow's timer
  on some ``gnt_*`` and ``fill_*`` inputs, 13 ps of it in one AO32 cell on the ``fill_valid`` path.
  The comparison runs both sides in the flow's timer, where the models match, and the cause of the
  difference is not known.
- The SRAM arcs in both models rest on its typical view and are estimates.
- ``tmu.odb`` is a plain copy of the final database and is not read back.
- The trial top routes R0 only, to 15 pins.
