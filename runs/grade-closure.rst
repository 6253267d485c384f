1.2 GHz grade: closure
======================

This record follows the grade from its first placement (``runs/grade-first-placement.rst``) to the layout that
was signed off. Each section is one class of fix, in the order of the plan, with the runs that decided it. Slacks
are in ps. Up to the routed layout they are the layout tool's, at the slow corner for setup and the fast one for
hold, with ideal clocks at placement. Sign-off's figures are marked as such.

LVT as the base threshold
-------------------------

The first run let synthesis choose among LVT, RVT and SLVT (commit b0d707f). The second left RVT out of synthesis,
so that LVT is the base and SLVT goes on the worst cones (``SYNTH_VTS = LVT SLVT``). Both ran the release flow to
the GDS in folders of their own. The second is the grade's setting from 4881254 on.

.. list-table:: The two syntheses through the flow
   :header-rows: 1

   * - Figure
     - LVT, RVT and SLVT
     - LVT and SLVT
   * - cells after synthesis
     - 33,950
     - 32,591
   * - synthesis's worst slack by ideal clocks and fan-out wires
     - -70.7
     - -82.6
   * - placement, worst and total setup slack
     - -45.5, -87.5
     - -44.4, -279.3
   * - placement, failing stages
     - tap outputs -45.5, projection -7.3
     - reciprocal -44.4, filter -8.4, projection -4.2
   * - clock tree stage, setup and hold
     - +15.1, +8.1
     - +13.0, +8.2
   * - routed and repaired, setup and hold
     - +9.5, +8.7
     - +19.0, +8.3
   * - cells and cell area, routed
     - 41,280, 6,206 um2
     - 40,536, 6,169 um2
   * - SLVT share, routed
     - 8.2%
     - 9.0%

With LVT as the base the placement has more failing endpoints, but the repair after the clock tree and on the
routed database has more to work with, and the routed layout keeps twice the setup slack with 744 fewer cells.
The layout tool's repair still swaps cells with slack to spare down to RVT, so about half of the routed logic is
RVT again. Only synthesis leaves RVT out.

Control stages
--------------

The store arbiter, address control, tap generator, result FIFO and face select have no repair of their own. At
placement none of them fails with LVT as the base (address control +11.8, arbiter +7.5, tap generator +65.2,
result FIFO +59.4, face select +81.4). Face select, which review case G5 put at about -2 ps, keeps more than 80 ps
at every stage. The tap outputs, which failed by 45.5 ps in the first placement, pass from the second placement
on (+14.3), and the repair after the clock tree takes every stage above zero. No control stage needed SLVT or
sizing beyond what the flow's repair does.

Useful skew and the floorplan
-----------------------------

Neither was needed. After the tree (``make check-stages-compare`` on the clock tree stage's databases of the
grade and release 1.0) the projection, whose paths start at the reciprocal's output and which the plan named for
useful skew, has +36.1 ps, the reciprocal +31.1, the quad LOD +35.6 and the filter +25.7. The tightest stage is
the store arbiter at +7.6, and no stage is negative once the tree is built. The floorplan is release 1.0's (the same
regions, SRAM row and outline), with release 1.1's pins, below. No RTL change was made: ``grade/`` holds no patch.

Scan enable in shift mode
-------------------------

The first routed pass of the first synthesis met function at sign-off but missed shift mode (``signoff run
--only timing``, scratch configuration, layout of b0d707f):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/shift/SS: -0.12189 ns (at least 0), scan_en to u_apb.apb_prdata[2]$_DFFE_PP_/SE;
         276 of 23012 endpoints miss, by 10.82 ns in all

The enable's input budget of 400 ps counts from the core clock's mean arrival (264 ps there), and its paths into
the ``pclk`` registers are bounded by the crossings' 1 ns. The enable tree that the shift repair at placement had
built ran through nine repeaters to the APB slave, 413 ps in all, where 292 ps were left. That repair ran with
ideal clocks, so it saw none of the 264 ps of insertion delay. Release 1.0 met the same bound by +10.0 ps.

The fix repairs the enable in shift mode once more after the tree is built (``CTS_SHIFT_REPAIR = 1``, off for the
release layouts), before function's own setup repair, so that function is repaired on the final enable tree.

.. list-table:: Shift-mode repair after the tree, sign-off's timing checks
   :header-rows: 1

   * - Run
     - shift setup at SS
     - function setup at SS
     - hold at FF
   * - first synthesis, no repair after the tree (b0d707f)
     - -121.9
     - +10.3
     - +8.7
   * - first synthesis, with it (4881254 settings)
     - +56.8
     - +30.6
     - +8.1
   * - LVT base, with it, before function's repair (ea8203a)
     - +20.7
     - +26.7
     - +8.0

With the shift repair after function's setup repair (4881254), function came out of the tree stage at -29.9 ps
and was mended only on the routed database. Run first, it leaves the tree stage at +15.8 ps (ea8203a).

Pins of release 1.1
-------------------

The first grade layouts placed their pins from the data flow, as release 1.0 did, and the grade's netlist moved
them: the grade's frozen check failed on 316 pin shapes and 329 places in the pin order. From 8481c8b the
floorplan places every signal pin where release 1.1 has it (``PIN_LIST = grade/pins_1_1.txt``, written from
release 1.1's final DEF by ``grade/pin_list.py``, which ``make grade-pin-list`` checks). With those pins the
placement starts 3 ps better (-41.1) and the routed layout ends at +19.1 and +8.8, and the frozen check passes
ports, pins, pin order, outline and the M9 layer (``signoff run --only frozen,timing``, setup +19.5 and hold +8.4
at sign-off).

Power grid
----------

``runs/grade-power-grid.rst`` has the grid's runs. The grade's layout drew 57.2 mW and dropped 1.76% on the release
grid. M5 pairs over the SRAMs at half the release pitch (``SRAM_M5_PITCH = 1.35``, b894b91) bring it to 1.35% on
both rails with the M9 straps and every cut under them unchanged.

Clock arrival against release 1.1
---------------------------------

With release 1.1's pins and the new grid the routed layout met every sign-off check, but the own arrival check
(``make check-arrival``, the grade's final database against release 1.1's) failed at the slow corner: the grade's
``clk`` tree arrived 11.3 ps before release 1.1's at the budget reference and 14.2 ps before it over the 576 port
registers, where the limit is 10 ps. The neighbours' port budgets count from that arrival, so an earlier tree
hands its lateness to them (review case G3). ``pclk`` was within 2 ps.

The grade's tree is built by the same rules as release 1.0's, over another netlist and placement; which of the
differences makes it earlier was not isolated. A buffer between the ``clk`` pin and the tree's root delays every sink
alike (``CLOCK_ROOT_DELAY``, 24b87ef). Three cells were tried from the same placement at four threads:

.. list-table:: Root delay trials, own arrival check, ``clk``, difference to release 1.1 in ps
   :header-rows: 1

   * - Root delay
     - budget reference, SS
     - port registers, SS
     - budget reference, FF
     - port registers, FF
     - flow's final setup and hold
   * - none
     - -11.3 (fails)
     - -14.2 (fails)
     - within 10
     - within 10
     - +23.2, +8.8
   * - BUFx4_ASAP7_75t_L
     - +11.2 (fails)
     - +8.5
     - not judged
     - not judged
     - not judged
   * - BUFx2_ASAP7_75t_L
     - +5.5
     - +2.8
     - +3.0
     - +1.2
     - +25.6, +9.0

The BUFx4 carried its own large input load and a longer wire from the pin to the root into the tree and arrived too
late; the BUFx2 lands within 6 ps at both corners and is the grade's setting. A trial with BUFx4_ASAP7_75t_SL was
cut off by a restart of the machine before it ended and was not repeated, since the BUFx2 passed.

The layout built at 8 threads with the root delay (the grade's official build, ``make grade-final`` at 24b87ef)
reads, in the own arrival check:

.. code-block:: text

   clk   budget reference  -               251.7     257.2       +5.5  pass
   clk   port registers    576/576         252.9     255.8       +2.8  pass
   pclk  budget reference  -                62.1      60.5       -1.6  pass
   pclk  port registers    50/50            62.2      60.5       -1.7  pass
   check-arrival slow: pass, every difference within 10 ps
   clk   budget reference  -               148.4     151.5       +3.0  pass
   clk   port registers    576/576         149.3     150.5       +1.2  pass
   pclk  budget reference  -                36.7      35.7       -1.0  pass
   pclk  port registers    50/50            36.7      35.7       -1.1  pass
   check-arrival fast: pass, every difference within 10 ps

Hold buffers
------------

Hold is repaired at its cause as in release 1.0: the scan chains are ordered by clock arrival, and the port
registers sit at their pins. ``make hold-buffers`` on the final databases counts:

.. list-table:: Hold buffers by the class of path they end on
   :header-rows: 1

   * - Class
     - release 1.0 (319876c)
     - grade (24b87ef)
   * - scan input (ends on SI)
     - 192
     - 197
   * - SRAM input
     - 160
     - 112
   * - functional
     - 2,694
     - 2,233
   * - all (two are counted in two classes)
     - 3,046
     - 2,542
   * - standard cells, all
     - 38,336
     - 38,054

The grade has 504 fewer hold buffers than release 1.0, most of them in the functional class. Its ``clk`` tree has
less skew (54.9 ps against 60.9 ps at SS in the own clock check), which is a likely cause; the count was not broken
down further by path. A grade layout before release 1.1's pins and the new grid had 3,146 (282 on SRAM inputs and
225 on scan inputs), so the figure moves by a few hundred between layouts of the same netlist.

Final layout
------------

The grade's official build (``make grade-final`` at 8 threads, inputs of 24b87ef) ends the flow at +25.6 ps of
setup and +9.0 ps of hold by the layout tool's count, with 38,054 logic cells and 6,050.9 um2 of cell area. Its
whole sign-off gave SIGNOFF PASS: setup +30.2 ps in function mode and +13.0 ps in shift mode at SS, hold +8.9 ps at
FF, IR drop 1.355% and 1.349%. ``release-2.0.rst`` records it with the own checks, the views and the worst
paths. Worst slack per stage on its database (``make check-stages``, flow extraction), in ps:

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - address
     - outputs
     - +103.2
     - +97.2
     - +48.8
   * - address
     - address control
     - +29.8
     - +38.8
     - +13.5
   * - address
     - face select
     - +51.1
     - +37.5
     - +12.6
   * - address
     - reciprocal
     - +32.0
     - +32.9
     - +9.7
   * - address
     - projection
     - +26.2
     - +37.4
     - +12.7
   * - address
     - quad LOD
     - +35.4
     - +34.3
     - +11.2
   * - address
     - tap generator
     - +82.7
     - +33.6
     - +11.1
   * - filter
     - outputs
     - +89.9
     - +74.6
     - +29.3
   * - filter
     - store arbiter
     - +30.6
     - +33.9
     - +11.1
   * - filter
     - texel store
     - +169.5
     - +30.1
     - +10.1
   * - filter
     - filter
     - +25.6
     - +34.3
     - +11.0
   * - filter
     - result FIFO
     - +36.2
     - +35.7
     - +11.7

No stage is negative at any corner, and the tightest are the filter, the projection, the address control and the
store arbiter, within 6 ps of one another.
