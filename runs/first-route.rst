First route and sign-off
========================

This is the first pass of the netlist of c8082fb past placement: clock tree with timing repair, global and
detailed routing, repair on the routed database, fill and the GDS, with ``make final gds``. It was signed off
whole, in both modes at the slow, typical and fast corners, twice: once as it first came out, and once after the
fixes below. A third pass buffered the output ports too and was signed off for slack and electrical rules. The outline is the one of the synthesis margin run, now frozen in ``flow/config.mk`` (core 151.416 by
104.220 um).

Clock tree and the SRAMs
------------------------

The tree builder gives macros a tree of their own, so the SRAM clock pins are taken off the clock before the tree
is built and hung on the register tree afterwards. Each pin lies at the top of its pin channel, about 43 um above
the nearest row, so where the SRAMs join the tree decides their clock. We tried four ways, judged after repair at
the placement estimates.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM arrival, slow (ps)
     - Hold WNS before repair, fast (ps)
     - Hold buffers
     - Cell area (um2)
   * - pins on the nearest leaf net, four to a leaf
     - 466, registers about 250
     - -142.8
     - 6,718
     - not kept
   * - a buffer for each pair, on the feed of the nearest leaf
     - 396, registers about 250
     - -99.6
     - 6,391
     - 6,237
   * - a BUFx12 for each SRAM, on the feed of the nearest leaf
     - 223 to 257, mean 290
     - about -60
     - 4,623
     - 6,069
   * - a BUFx12 for each SRAM, on the tree net that brings it 20 ps ahead of the mean
     - 259 to 289, mean 290
     - about -60
     - 4,731
     - 6,075

A leaf that drives 20 registers and then 45 um of wire to two SRAM pins of 25 fF each clocks the SRAMs 100 ps
after their write data registers, and the SRAMs ask for 50 ps of hold. One strong buffer for each SRAM, placed at
the channel's mouth, takes the wire's delay down to about 40 ps, and the flow now picks its feed from the tree
nets within 40 um by their arrival, so that the SRAMs are clocked about 20 ps ahead of the registers around them.
The remaining hold buffers are mostly on scan inputs, where the next flop of a chain is clocked later than the one
before it.

Routing
-------

The first detailed route stopped at once, because the router found no access point for the SRAM pins (the first
was ``u_filter.u_store.u_sram_0.u_macro/rd_out[0]``): all 600 pins of the blocks lay on no track of their layer.
The router's lines are in ``tools/log_excerpts.rst``.

The SRAM pins are squares of 24 nm on M4, and the row stands flush with the north core edge, which is 24 nm off
the kit's M4 grid. The floorplan now lays the M4 tracks at their usual pitch with an offset taken from the SRAM
pins. Global routing then ended with 9 gcell edges over the adjusted capacity, all with free tracks, so no
overflow, and detailed routing with no violation after five passes.

Sign-off of the first pass
--------------------------

``signoff run`` with ``-D layout=build/flow/final.def`` (and a copy of the configuration that names the GDS) gave::

    FAIL  drc          3 of 4 items passed, 1299 s
            fail rule/M6.W.2: 73 of 'Max. vertical width of M6 : 640nm' at (24.06, 14.96) in tmu, ...
    FAIL  electrical   10 of 13 items passed, 398 s
            fail slew/func/SS: 10 pins over; worst rebuffer82/A 0.3585 ns (at most 0.32), ...
            fail port_buffers: 94 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    PASS  slack        42 of 42 items passed, 400 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tmu (not signed off): 26 passed; failed: drc, electrical, record

Every marker of M6.W.2 sits where an M5 strap crosses an M8 strap. The via stack between them leaves an M6 pad as
tall as the M8 strap, 0.8 um, against M6's widest shape of 0.64 um. The M8 straps are now 0.576 um wide. The slew
misses are ten inverters that repair put on one high-fanout net, 12% over the limit at the slow corner after
extraction while the flow's estimate met it, so each repair now keeps 20% of the slew limit and 10% of the load
limit in hand. The 94 ports were inputs that went straight into logic, and placement now buffers every input port.
The record item asks for a run with ``--record``, which the second run was.

Results
-------

Slacks in ps. The flow's figures are its own extraction at the end of each stage; sign-off extracts afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup WNS after the tree / global route / detailed route, slow
     - +28.8 / +24.5 / +33.1
     - +29.6 / +29.1 / +33.6
   * - hold WNS at the same points, fast
     - +8.0 / +8.0 / +1.5
     - +8.0 / +8.3 / +7.3
   * - repair on the routed database
     - 650 hold buffers, 205 cells resized
     - 598 hold buffers, 138 cells resized
   * - sign-off setup / hold WNS, all modes and corners
     - +41.6 / +6.5
     - +41.3 / +8.7
   * - clock insertion / skew, slow, own check
     - 281.9 / 68.0
     - 264.9 / 64.7
   * - trunk to the first branch, slow, own check
     - 82.8
     - 102.0
   * - clock insertion / skew, fast, own check
     - 165.0 / 34.5
     - 160.9 / 37.6
   * - SLVT share
     - 4.2%
     - 3.8%
   * - cell area by sign-off, without fill and taps (um2)
     - 6,148.8
     - 6,160.6
   * - static IR drop, worse rail
     - 1.21%
     - 1.60%
   * - DRC markers outside the stock classes
     - 73 (M6.W.2, 36 of 176 windows)
     - 0

Both passes met check-stages, check-scan (all 17 chains shifted on the stitched netlist), check-vt and
check-floorplan. The floorplan check reads ``route.odb``: on the filled database it counts the filler cells into
the utilization and reports 91.4%.

Sign-off of the second pass
---------------------------

The second pass (``--record``, which wrote ``runs/signoff.csv``) cleared the DRC and slew misses::

    PASS  drc          3 of 3 items passed, 952 s
    FAIL  electrical   12 of 13 items passed, 222 s
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10],
            scan_out[16], scan_out[3], scan_out[4] and 5 more
    PASS  slack        42 of 42 items passed, 224 s
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL tmu (not signed off): 27 passed; failed: electrical

Ten chains end on a flop whose output also feeds its own logic, so the scan output port hangs on a net with logic
on it. Placement now buffers the output ports as well as the inputs. The third pass, signed off with ``--only
slack,electrical``, passed both groups (13 of 13 and 42 of 42 items), with setup +40.3 ps and hold +8.5 ps. Its
decks, power and function checks were not run on that layout. The same layout, rebuilt in ``build/flow`` from the
committed flow, passed placement, routing, electrical and slack in a run with ``--only``. Its whole run is still
to be done.

.. image:: first-route.png
   :alt: Routed layout of the second pass
