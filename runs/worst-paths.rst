Worst paths of the release layout
=================================

These are the three worst setup paths at the slow corner and the three worst hold paths at the fast corner, each
to a different endpoint, in mode func, of the release layout: the routed layout that the flow builds from commit
319876c, whose whole sign-off passed (``release.rst``). We read the sign-off run's own extraction, its ``SS.spef`` at
the slow corner and its ``FF.spef`` at the fast one, with the committed ``constraints/func.sdc`` and the clock tree
taken as built. The same record for the layout of 8b2b7b1 stands in this file's history (43f544f).

The excerpts and the picture come from two make targets. After ``make signoff``, whose sign-off output goes to
``build/be/signoff``, they run as::

    make worst-paths PATHS_SIGNOFF=build/be/signoff
    make unit-picture

Both write into ``build/checks/paths`` unless ``PATHS_DIR`` says otherwise. ``PATHS_SIGNOFF`` names the output
folder of a whole sign-off run of the same layout. Without it the flow's own extraction beside the database
(``final.spef``) serves both corners, and the report's second line says so. Each corner is timed in a session of
its own, with the parasitics read before the constraints, as sign-off does. The target fails when the sign-off's
extraction is older than the database, when a section or one of its three paths is missing, or when a line of the
timer's report does not parse. It failed as it should when given the extraction of an earlier sign-off run, made
before its database was written, and on a scratch copy of the script that misspelt one line of the timer's report
before parsing it.

Setup at the slow corner
------------------------

Times are in ps. "largest" lists the four largest cell or wire delays on the data path, with the cell's master and
its unit.

::

    setup, slow corner, mode func: the 3 worst paths to distinct endpoints, times in ps

    path 1   slack 36.8   arrival 1157.1   required 1193.8
      from      u_address.u_recip.out_recip[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_address.u_project.stage1_sc_high[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 283.0, capture clock clk at 238.0 (group clk)
      depth     21 cells, 865.1 in cells, 9.2 in wires
      largest   cell   97.1  u_address.u_project._5344_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   83.2  u_address.u_project._4971_                           AO222x2_ASAP7_75t_R    u_address.u_project
                cell   62.1  u_address.u_project._4973_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   59.4  u_address.u_recip.out_recip[17]$_DFF_P_              SDFHx4_ASAP7_75t_L     u_address.u_recip

    path 2   slack 38.8   arrival 1160.6   required 1199.4
      from      u_address.u_recip.out_recip[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_address.u_project.stage1_sc_high[35]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 283.0, capture clock clk at 243.9 (group clk)
      depth     20 cells, 868.3 in cells, 9.4 in wires
      largest   cell   97.1  u_address.u_project._5344_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   83.2  u_address.u_project._4971_                           AO222x2_ASAP7_75t_R    u_address.u_project
                cell   62.1  u_address.u_project._4973_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   59.4  u_address.u_recip.out_recip[17]$_DFF_P_              SDFHx4_ASAP7_75t_L     u_address.u_recip

    path 3   slack 40.9   arrival 1159.2   required 1200.1
      from      u_address.u_recip.out_recip[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_address.u_project.stage1_sc_high[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 283.0, capture clock clk at 238.0 (group clk)
      depth     20 cells, 867.4 in cells, 9.0 in wires
      largest   cell   97.1  u_address.u_project._5344_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   83.2  u_address.u_project._4971_                           AO222x2_ASAP7_75t_R    u_address.u_project
                cell   62.1  u_address.u_project._4973_                           FAx1_ASAP7_75t_R       u_address.u_project
                cell   59.4  u_address.u_recip.out_recip[17]$_DFF_P_              SDFHx4_ASAP7_75t_L     u_address.u_recip

All three run from the reciprocal's output register into the first stage of the projection, through a
multiplier cone of 20 to 21 cells (FAx1 adders and an AO222 select), so logic depth sets them and wires add 9 ps.
They also lose 45 ps to skew: the launching register hangs 283 ps down the tree, the capturing ones 238 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - What limits it
     - What we would try next
   * - 1, projection stage 1 bit 31
     - 865 ps in 21 cells of the scale multiply, a reciprocal register that drives many loads (59 ps from clock
       to output on an SDFHx4), and 45 ps of negative skew between the reciprocal's and the projection's branches
     - useful skew, a buffer on the projection's stage 1 leaf nets if the stage after them has the time to give,
       or a copy of the reciprocal's output register for each half of the multiplier
   * - 2, projection stage 1 bit 35
     - the same cone and clocks as path 1
     - the fix of path 1
   * - 3, projection stage 1 bit 30
     - the same cone and clocks as path 1
     - the fix of path 1

Hold at the fast corner
-----------------------

::

    hold, fast corner, mode func: the 3 worst paths to distinct endpoints, times in ps

    path 1   slack 8.0   arrival 57.9   required 49.9
      from      apb_pwdata[8] (input port clocked by pclk)
      to        u_apb.hold_data[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
      clocks    launch clock pclk at 33.8, capture clock pclk at 39.3 (group pclk)
      depth     2 cells, 23.1 in cells, 0.2 in wires, input delay 0.0
      largest   cell   12.1  u_apb._086_                                          AO32x1_ASAP7_75t_R     u_apb
                cell   11.0  input1412                                            BUFx2_ASAP7_75t_R      top
                port    0.8  apb_pwdata[8]                                        in                     port
                wire    0.1  wire to input1412/A                                  BUFx2_ASAP7_75t_R      top

    path 2   slack 8.5   arrival 58.3   required 49.9
      from      apb_pwrite (input port clocked by pclk)
      to        u_apb.hold_write$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
      clocks    launch clock pclk at 33.8, capture clock pclk at 39.2 (group pclk)
      depth     2 cells, 23.5 in cells, 0.2 in wires, input delay 0.0
      largest   cell   12.1  u_apb._140_                                          AO32x1_ASAP7_75t_R     u_apb
                cell   11.4  input1414                                            BUFx2_ASAP7_75t_R      top
                port    0.8  apb_pwrite                                           in                     port
                wire    0.1  wire to input1414/A                                  BUFx2_ASAP7_75t_R      top

    path 3   slack 8.5   arrival 58.0   required 49.5
      from      apb_pwdata[7] (input port clocked by pclk)
      to        u_apb.hold_data[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
      clocks    launch clock pclk at 33.8, capture clock pclk at 38.8 (group pclk)
      depth     2 cells, 23.2 in cells, 0.2 in wires, input delay 0.0
      largest   cell   12.1  u_apb._085_                                          AO32x1_ASAP7_75t_R     u_apb
                cell   11.1  input1411                                            BUFx2_ASAP7_75t_R      top
                port    0.8  apb_pwdata[7]                                        in                     port
                wire    0.1  wire to input1411/A                                  BUFx2_ASAP7_75t_R      top

.. list-table::
   :header-rows: 1

   * - Path
     - What limits it
     - What we would try next
   * - 1, APB write data bit 8
     - an input buffer and one AO32 (23 ps) against 5.5 ps of skew to the port's reference register, 10 ps of
       uncertainty and the flop's hold time. It has no hold buffer, since the flow saw it at its repair margin
       of 8 ps.
     - nothing is needed. A hold buffer on each APB input if the APB minimum input delay is ever made negative.
   * - 2, APB write enable
     - the same as path 1
     - the same as path 1
   * - 3, APB write data bit 7
     - the same as path 1
     - the same as path 1

Agreement with sign-off
-----------------------

The targets time the database in the layout tool, while sign-off times its own export in OpenROAD, and the two
timers give slightly different cell delays on this layout. The hold paths agree with sign-off's report to the
tenth of a ps. The setup endpoints are the same, but the layout tool reads them about 5 ps worse, and it picks bit
17 of the reciprocal as the worst startpoint where sign-off picks bits 15 and 14.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - This report (ps)
     - Sign-off's report (ps)
   * - setup, ``u_project.stage1_sc_high[31]``
     - 36.8
     - 41.7
   * - setup, ``u_project.stage1_sc_high[35]``
     - 38.8
     - 43.8
   * - setup, ``u_project.stage1_sc_high[30]``
     - 40.9
     - 43.5
   * - hold, ``u_apb.hold_data[8]``
     - 8.0
     - 8.0
   * - hold, ``u_apb.hold_write``
     - 8.5
     - 8.5
   * - hold, ``u_apb.hold_data[7]``
     - 8.5
     - 8.5

The open timer cannot read the layout tool's database, whose schema is newer, so the targets stay in the layout
tool.

Units on the layout
-------------------

The unit picture (left) is drawn from the DEF that the flow writes beside the database, one colour for each unit.
Clock tree buffers, hold and repair buffers, spare cells and fill and taps are in greys, and the SRAMs are
outlined. The legend gives each unit's cell count. The 30 cells of the reset synchronizers are drawn one micron
larger all round so that they can be seen. The routed picture (right) is the one that ``make final`` writes for
the same layout.

.. list-table::

   * - .. image:: worst-paths-units.png
          :width: 480px
          :alt: Placement of the release layout by unit
     - .. image:: release.png
          :width: 360px
          :alt: Routed release layout

The address pipeline fills the south half from the request pins on the west edge eastward: face selection and
the reciprocal by the west pins, the projection in the middle, and the quad LOD in a column along the east edge.
The blend unit takes the band under the SRAM row, the texel store hugs the row and its pin channels, the result
FIFO stands by the result pins on the west edge, and the descriptors and the APB slave sit in the southwest corner
by the APB pins. The three worst setup paths cross from the reciprocal (green) into the projection (light green)
beside it, so the floorplan puts no distance on them.

What was not run
----------------

Only mode func was reported, and the typical corner was not. The shift mode's paths (the scan enable's worst is in
``scan-enable.rst``), setup at the fast corner and hold at the slow one are not in the excerpts. None of the six
paths passes through an SRAM, so none rests on the SRAM's typical-only timing view.
