Worst paths of the signed-off layout
====================================

These are the three worst setup paths at the slow corner and the three worst hold paths at the fast corner, each
to a different endpoint, of the layout that the second whole sign-off in ``signoff-pass.rst`` judged (commit
8b2b7b1, RTL of 7096a41, SIGNOFF PASS). The flow built that layout from synthesis to GDS after 7096a41, and
``build/flow/final.odb`` still held it when we ran the targets. The sign-off run started after the database was
written and judged the same DEF, byte for byte, so its extraction belongs to this layout. We read its ``SS.spef`` at
the slow corner and its ``FF.spef`` at the fast one, in mode func, with the committed ``constraints/func.sdc`` and
the clock tree taken as built.

The excerpts and the picture come from two make targets. After ``make signoff``, whose sign-off output goes to
``build/be/signoff``, they run as::

    make worst-paths PATHS_SIGNOFF=build/be/signoff
    make unit-picture

Both write into ``build/checks/paths`` unless ``PATHS_DIR`` says otherwise. ``PATHS_SIGNOFF`` names the output
folder of a whole sign-off run of the same layout, and for this record it named that of the run above. Without it the flow's own
extraction beside the database (``final.spef``) serves both corners, and the report's second line says so.
``PATHS_DB`` selects another routed database (default ``$(FLOW_DIR)/final.odb``). Each corner is timed in a session
of its own, with the parasitics read before the constraints, as sign-off does, because the port budgets take their
reference register from the clock arrivals seen when the constraints are read. The target fails when the
sign-off's extraction is older than the database, when a section or one of its three paths is missing, or when a
line of the timer's report does not parse. It failed as it should when given the extraction of an earlier
sign-off run, made before this database was written, and on a scratch copy of the script that misspelt one line
of the timer's report before parsing it.

Setup at the slow corner
------------------------

Times are in ps. "largest" lists the four largest cell or wire delays on the data path, with the cell's master and
its unit (the first two levels of the instance name inside the two pipelines, the first level elsewhere).

::

    setup, slow corner, mode func: the 3 worst paths to distinct endpoints, times in ps

    path 1   slack 29.4   arrival 1162.9   required 1192.3
      from      u_filter.u_blend.filled_texels[54]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_filter.u_blend.product_high[199]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 280.0, capture clock clk at 229.0 (group clk)
      depth     23 cells, 877.4 in cells, 5.3 in wires
      largest   cell  114.5  u_filter.u_blend.filled_texels[54]$_DFF_P_           SDFHx2_ASAP7_75t_L     u_filter.u_blend
                cell   61.1  u_filter.u_blend._14877_                             FAx1_ASAP7_75t_L       u_filter.u_blend
                cell   53.2  u_filter.u_blend._14874_                             AO21x1_ASAP7_75t_SL    u_filter.u_blend
                cell   46.5  u_filter.u_blend._14983_                             XNOR2x2_ASAP7_75t_L    u_filter.u_blend

    path 2   slack 37.1   arrival 1168.4   required 1205.5
      from      u_address.u_project.stage2_tc_shift[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_address.u_project.out_v[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 275.9, capture clock clk at 238.9 (group clk)
      depth     25 cells, 888.3 in cells, 4.2 in wires
      largest   cell  111.3  u_address.u_project.stage2_tc_shift[0]$_DFF_P_       SDFHx2_ASAP7_75t_L     u_address.u_project
                cell   86.0  u_address.u_project._4207_                           AO33x2_ASAP7_75t_R     u_address.u_project
                cell   61.5  u_address.u_project._4174_                           INVx1_ASAP7_75t_SL     u_address.u_project
                cell   56.1  u_address.u_project._4213_                           XOR2x2_ASAP7_75t_R     u_address.u_project

    path 3   slack 37.1   arrival 1148.4   required 1185.5
      from      u_filter.u_blend.filled_texels[54]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      to        u_filter.u_blend.product_high[198]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 280.0, capture clock clk at 229.0 (group clk)
      depth     24 cells, 862.9 in cells, 5.2 in wires
      largest   cell  114.5  u_filter.u_blend.filled_texels[54]$_DFF_P_           SDFHx2_ASAP7_75t_L     u_filter.u_blend
                cell   61.1  u_filter.u_blend._14877_                             FAx1_ASAP7_75t_L       u_filter.u_blend
                cell   53.2  u_filter.u_blend._14874_                             AO21x1_ASAP7_75t_SL    u_filter.u_blend
                cell   43.9  u_filter.u_blend._14897_                             FAx1_ASAP7_75t_L       u_filter.u_blend

Both blend paths run through the same product cone of the blend multiply (23 and 24 cells), so logic depth sets
them, not wires (5 ps). They also lose 51 ps to skew, less 10 ps of pessimism removal, because the launching register sits
behind the filled-texel clock gate (four buffers above the gate and three below it) and the capturing one behind
the product gate, one level shorter.

.. list-table::
   :header-rows: 1

   * - Path
     - What limits it
     - What we would try next
   * - 1, blend product bit 199
     - 23 cells of the multiply's adders (877 ps), a texel register with 23 loads and 114.5 ps clock-to-output,
       and 51 ps of negative skew between the two gated branches
     - delay the product gate's leaf nets by a buffer (useful skew), or duplicate the texel register to halve its
       load
   * - 2, projection output bit 16
     - the shift amount ``stage2_tc_shift[0]`` drives 21 loads and its inverter 17 more, so the shifter's select
       takes 259 ps before 22 more cells, mostly adders, and the stage 2 gate's branch is 37 ps later than the
       stage 3 gate's
     - duplicate the shift-amount register for each half of the shifter, or decode the amount one stage earlier
   * - 3, blend product bit 198
     - the same cone and clocks as path 1, one bit lower
     - the fix of path 1

Hold at the fast corner
-----------------------

::

    hold, fast corner, mode func: the 3 worst paths to distinct endpoints, times in ps

    path 1   slack 7.7   arrival 182.5   required 174.8
      from      scan_in[8] (input port clocked by clk)
      to        u_address.u_recip.stage3_side[83]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      clocks    launch clock clk at 141.0, capture clock clk at 158.8 (group clk)
      depth     2 cells, 34.9 in cells, 5.8 in wires, input delay 0.0
      largest   cell   17.8  hold4412                                             BUFx2_ASAP7_75t_R      top
                cell   17.1  input1781                                            BUFx2_ASAP7_75t_R      top
                wire    5.7  wire to hold4412/A                                   BUFx2_ASAP7_75t_R      top
                port    0.8  scan_in[8]                                           in                     port

    path 2   slack 8.0   arrival 62.7   required 54.7
      from      apb_pwdata[2] (input port clocked by pclk)
      to        u_apb.hold_data[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
      clocks    launch clock pclk at 33.0, capture clock pclk at 39.0 (group pclk)
      depth     2 cells, 28.7 in cells, 0.2 in wires, input delay 0.0
      largest   cell   16.1  input1448                                            BUFx4_ASAP7_75t_R      top
                cell   12.6  u_apb._080_                                          AO32x1_ASAP7_75t_R     u_apb
                port    0.8  apb_pwdata[2]                                        in                     port
                wire    0.1  wire to input1448/A                                  BUFx4_ASAP7_75t_R      top

    path 3   slack 8.0   arrival 62.7   required 54.7
      from      apb_pwdata[3] (input port clocked by pclk)
      to        u_apb.hold_data[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
      clocks    launch clock pclk at 33.0, capture clock pclk at 38.9 (group pclk)
      depth     2 cells, 28.7 in cells, 0.2 in wires, input delay 0.0
      largest   cell   16.1  input1449                                            BUFx4_ASAP7_75t_R      top
                cell   12.6  u_apb._081_                                          AO32x1_ASAP7_75t_R     u_apb
                port    0.8  apb_pwdata[3]                                        in                     port
                wire    0.1  wire to input1449/A                                  BUFx4_ASAP7_75t_R      top

.. list-table::
   :header-rows: 1

   * - Path
     - What limits it
     - What we would try next
   * - 1, scan input of chain 8
     - a hold path on the SI pin of the chain's first register, timed in func mode too. The port's minimum input
       delay is 0 against the mean-arrival register (141.0 ps), while this register is clocked at 158.8 ps behind
       the reciprocal's stage 3 gate. The flow's repair added one buffer (``hold4412``) and stopped above its
       margin.
     - nothing is needed. A delay cell in place of ``hold4412`` would add margin if the scan-in budget shrinks.
   * - 2, APB write data bit 2
     - an input buffer and one AO32 (28.7 ps) against 6 ps of skew, 10 ps of uncertainty and 5.8 ps of hold time.
       It has no hold buffer, since the flow saw it above its repair margin of 8 ps.
     - nothing is needed. A hold buffer on each ``apb_pwdata`` input if the APB minimum input delay is ever made
       negative.
   * - 3, APB write data bit 3
     - the same as path 2
     - the same as path 2

Agreement with sign-off
-----------------------

The targets time the database in the layout tool, while sign-off times its own export in OpenROAD. The two timers
give slightly different cell delays. The sign-off's mean-arrival procedure also has a simpler branch for the
layout tool, which picks another reference register for the port budgets, with an early arrival at the fast
corner 0.6 ps below that of sign-off's choice. The figures therefore agree with sign-off's reports within 1 ps,
and the order of the hold paths through ports differs. Sign-off's worst hold path (8.0 ps) is the APB path listed
second here.

.. list-table::
   :header-rows: 1

   * - Path
     - This report (ps)
     - Sign-off's report (ps)
   * - setup 1, blend product bit 199
     - 29.4
     - 29.5
   * - setup 2, projection output bit 16
     - 37.1
     - 37.9
   * - setup 3, blend product bit 198
     - 37.1
     - 37.2
   * - hold 1, scan input of chain 8
     - 7.7
     - 8.3
   * - hold 2, APB write data bit 2
     - 8.0
     - 8.0
   * - hold 3, APB write data bit 3
     - 8.0
     - 8.0

OpenROAD, given the same DEF, libraries, extraction and constraints, gave 37.93 ps for setup path 2, as sign-off
did. The layout tool gave 37.08 ps.

Units on the layout
-------------------

The unit picture (left) is drawn from the DEF that the flow writes beside the database, one colour for each unit.
Clock tree buffers, hold and repair buffers, spare cells (none in this layout) and fill and taps are in greys,
and the SRAMs are outlined. The
legend gives each unit's cell count. The 30 cells of the reset synchronizers are drawn one micron larger all round
so that they can be seen. The routed picture (right) is the one in ``signoff-pass.rst``, which ``make final``
writes for the same layout.

.. list-table::

   * - .. image:: worst-paths-units.png
          :width: 480px
          :alt: Placement of 8b2b7b1 by unit
     - .. image:: signoff-pass.png
          :width: 360px
          :alt: Routed layout of 8b2b7b1

The address pipeline fills the south half from the request pins on the west edge eastward, with the quad LOD in
a column along the east edge. The blend unit takes the band under the SRAM row, the texel store hugs the row and
its pin channels, the result FIFO stands by the result pins on the west edge, and the descriptors and the APB
slave sit in the southwest corner by the APB pins. About a third of the 6,350 hold buffers lie in the band of
the SRAM row.

What was not run
----------------

Only mode func was reported, and the typical corner was not. The shift mode's paths, setup at the fast corner and
hold at the slow one are not in the excerpts. None of the six paths passes through an SRAM, so none rests on the
SRAM's typical-only timing view.
