Hold repair at its cause: scan chains in clock order
====================================================

The routed layout that passed sign-off at 8b2b7b1 held 6,350 hold buffers among its 41,098 cells, and more than
half of them sat on scan inputs. The chains are stitched by location after the first global placement, before the
clock tree exists, so the next flop of a chain often hangs on another branch of the tree than the one before it.
Two such flops may be clocked alike and still fail hold, because the timer derates the clock path that they do not
share by 5%, early for the launching flop and late for the capturing one. Only the common part is given back as
reconvergence pessimism.

We now stitch the chains a second time in the clock tree stage, once the SRAM clock buffers hang on the tree and
before any repair (``flow/scan_order.tcl``, sourced by ``flow/cts.tcl``). The flops are grouped by the net on their
clock pin, which is a leaf buffer or a clock gate. Each clock chain still takes a column of equal count, cut from
the groups in order of their centres, and runs north up the west half of the column and back south down the east
half, so both ends stay near the scan pins on the south edge. Within a half the groups go in the order of the tree,
so that consecutive groups part as low in the tree as possible, and the flops of a group go by place. The 16 clk
chains and the pclk chain keep their lengths (465 or 466 flops, and 54), a synchronizer's second stage still
follows its first, and spare cells (``spare_*``) are left out by name. The procedures that both stitches use moved
into ``flow/scan.tcl``. Hold repair then runs as before, with the 8 ps margin.

Results
-------

Before is the routed database of 8b2b7b1 (a copy of the layout that passed sign-off), after is the layout that
the flow of 4c0fd0a built from synthesis to GDS at 4 threads. Hold buffers, cells and area come from
``make hold-buffers``. Power, leakage and slacks come from sign-off: before from ``signoff run --only power,slack``
on the copy, after from the whole ``make signoff`` of the new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8b2b7b1)
     - After (4c0fd0a)
   * - hold buffers on scan inputs
     - 3,457
     - 169
   * - hold buffers on SRAM inputs
     - 27
     - 53
   * - hold buffers, functional
     - 2,866
     - 2,755
   * - hold buffers, all (area, um2)
     - 6,350 (507.1)
     - 2,977 (247.4)
   * - placed cells
     - 41,098
     - 37,654
   * - standard-cell area (um2)
     - 6,187.2
     - 5,944.5
   * - standard-cell leakage (mW)
     - 0.045
     - 0.061
   * - leakage with the SRAMs (mW), estimate
     - 1.076
     - 1.092
   * - total power on the workload (mW), estimate
     - 50.96
     - 50.88
   * - setup WNS, slow, func (ps)
     - +29.5
     - +41.3
   * - hold WNS, fast (ps)
     - +8.0
     - +5.0

Power and leakage with the SRAMs are estimates, since the SRAM has a typical view only. The standard cells alone
drew 8.27 mW before and 8.18 mW after, of which the hold buffers took 0.46 and 0.33 mW.

The shifts that cross from one clock net to another tell where the scan hold buffers were. We counted them on both
routed databases by how far above the capturing flop its clock path parts from the launching flop's, in cells of
the tree (1 means both hang on leaf nets of one parent).

.. list-table::
   :header-rows: 1

   * - Shifts between flops
     - Before
     - After
   * - on one clock net
     - 2,978
     - 7,025
   * - across clock nets, parting 1 cell up
     - 800, 40 with hold buffers
     - 123, 5 with hold buffers
   * - parting 2 cells up
     - 594, 372
     - 126, 29
   * - parting 3 cells up
     - 1,296, 1,147
     - 115, 57
   * - parting 4 or more cells up
     - 1,814, 1,625
     - 93, 55

No shift within one clock net had a hold buffer, before or after. The higher two flops' clock paths part, the more
clock wire the derates count twice, and past two cells nearly every such shift needed buffers. The scan inputs
at the chains' starts keep 19 buffers on 8 of the 17 ports.

How the order was chosen
------------------------

We tried the orders on one clock tree, stitched again on the database of the clock tree stage before repair and
counted the scan inputs with a hold slack under the 8 ps margin at the fast corner (7,501 in all).

.. list-table::
   :header-rows: 1

   * - Order
     - Scan inputs under the margin
     - Shortfall, sum (ps)
   * - by location, as stitched after placement
     - 2,487
     - 13,393
   * - by clock net, groups by place, flops latest clocked first
     - 149
     - 857
   * - as above, groups within 20 um in y taken by falling arrival
     - 120
     - 653
   * - groups in the order of the tree, flops latest clocked first
     - 71
     - 434
   * - groups in the order of the tree, flops by place
     - 53
     - 396

The third order went through the whole flow once (3,138 hold buffers, 337 on scan inputs) before we found that the
parting of the clock paths, and not the arrival difference, decides a shift between nets. Within one net the flops
differ only by the leaf wire, so ordering them by arrival bought nothing and made the chain zigzag. The scan wire,
summed over the shifts as Manhattan distance between flops, grew from 21.7 mm to 31.8 mm, and the router
left no fault.

What remains
------------

Of the 169 scan input buffers, 150 sit on the 146 shifts that still cross high in the tree, where a column's groups
come from different branches, and 19 on the first flops of 8 chains, where the port's input delay counts from the
mean clock arrival and the first flop is clocked later. The functional hold buffers are almost all on copies from one
register to the next with one inverter between them (``QN`` to ``D``), whose two flops hang on different leaves.
The scan order can do nothing for those, and a tree that clusters such register pairs under one leaf would be the
next step. The SRAM inputs went from 27 to 53 buffers on a clock tree that came out a little differently, which we
did not look into further.

Standard-cell leakage rose by 0.015 mW. The repair on the global routes of the new run swapped more cells to SLVT
(8.2% of the cells against 4.4%), which outweighed the leakage of the 3,373 RVT buffers that went.

Checks
------

The whole ``make signoff`` of the new layout, with 4 threads and ``--record`` passed in ``SIGNOFF_CONFIG``, did not
pass::

    FAIL  lvs          0 of 3 items passed
            fail gds/cells: 356277 cells differ between the GDS and the database: FILLER_0_100
            (FILLER_ASAP7_75t_L) is not at its place in the GDS ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst rebuffer140/A 0.3395 ns (at most 0.32), ...
            fail slew/shift/SS: 9 pins over; worst rebuffer140/A 0.3395 ns (at most 0.32), ...
    PASS  slack        42 of 42 items passed
    FAIL  drc          1 of 3 items passed
    PASS  power        4 of 4 items passed
    SIGNOFF FAIL tmu (not signed off): 24 passed; failed: drc, lvs, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The drc and lvs checks judged the wrong GDS. The sign-off configuration names ``build/flow/final.gds``, the main
flow's, and ``-D layout`` moves only the DEF, so the GDS of the old layout was held to the new database. The
configuration was left as it is, so DRC and LVS of the new GDS were not run.

The slew fault lies on the scan-enable tree, which the new order does not touch. One RVT INVx1 (rebuffer106) drives
eight INVx4 over about 20 um, 22 fF in all, and reaches 340 ps at the slow corner against a limit of 320 ps. The
net is held constant by case analysis in both modes, so the flow times its slew at 26 ps and its repair never sizes
the driver. The placement database of this run already has that driver with eight loads, before the chains are
stitched again. Placement at 4 threads differs from the main flow's at 8, whose worst slew of the kind was 275 ps.
This is a gap of the flow that the run exposed, and it is not mended here.

Hold at sign-off came out at +5.0 ps, against +8.0 ps before. The worst path runs from the port ``fill_data[117]``
to ``u_filter.u_arbiter.held_data[117]``, through the port buffer alone, with the input delay counted from the mean
clock arrival. Sign-off takes that arrival at a register clocked at 135.4 ps, and the flow's own session at one
clocked at 140.8 ps, so the flow's repair saw the path at +14.3 ps and left it. The ten worst hold paths of the
sign-off report all start at ports (five fill_data bits, then APB inputs from +8.7 ps), so the margin of 8 ps is
missed on some port inputs only.

Setup came out at +41.3 ps at the slow corner. The wire length is 251.6 mm and the router left no fault. Because
the run failed, the figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept. The cell area moves by
3.5% from the recorded figure, so the next passing run needs ``--record``.

The project's own checks ran on the same database after sign-off and passed: the four-state runs on the RTL and the
netlist, the scan shift simulation through all 17 chains (lengths 465 or 466 on clk and 54 on pclk, and
``scan_chains.txt`` agrees with the traced chains), the clock check (insertion 271.6 ps and skew 56.7 ps at the
slow corner), SLVT at 8.6% of the logic cells, the stage slacks, and all 19 items of the floorplan check on the
routed database, scan chains, clocks, ends and balance among them. ``make equiv`` proved the final netlist equal to
the RTL (exit 0).

The hold-buffer count must be seen to fail. We ran it on the placed database, which has no hold repair yet, and on
a routed one with a name pattern that matches no cell::

    make hold-buffers HOLD_DB=build/flow/place.odb
    hold-buffers: no cell named by ^hold[0-9]+$ in build/flow/place.odb
    make hold-buffers HOLD_DB=build/scan-order/before/final.odb HOLD_PATTERN='^hold_[0-9]+$'
    hold-buffers: no cell named by ^hold_[0-9]+$ in build/scan-order/before/final.odb

Both exited with an error, and the count passes on the routed databases above.

In the release layout
---------------------

The release layout (``release.rst``) keeps this order and adds the spare cells and the scan enable's shift-mode
repair. Its whole sign-off passed. We counted its hold buffers with ``make hold-buffers`` on its routed database
and took the rest from that sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8b2b7b1)
     - Release layout (319876c)
   * - hold buffers on scan inputs
     - 3,457
     - 192
   * - hold buffers on SRAM inputs
     - 27
     - 160
   * - hold buffers, functional
     - 2,866
     - 2,694
   * - hold buffers, all (area, um2)
     - 6,350 (507.1)
     - 3,046 (253.6)
   * - placed cells
     - 41,098
     - 38,336
   * - standard-cell area (um2)
     - 6,187.2
     - 6,064.7
   * - leakage with the SRAMs (mW), estimate
     - 1.076
     - 1.075
   * - total power on the workload (mW), estimate
     - 50.96
     - 51.13
   * - setup WNS, slow, func (ps)
     - +29.5
     - +41.7
   * - hold WNS, fast (ps)
     - +8.0
     - +8.0

The three faults of the run above are gone. The sign-off configuration now takes the GDS and the synthesized
netlist as variables like the DEF, and ``make signoff`` passes all three. The scan enable is free in shift mode,
so its tree is timed there and the flow repairs it (``scan-enable.rst``), and sign-off's slew check passes. Hold
at the ports came out at +8.0 ps, the margin, on this layout.

The scan inputs keep 192 buffers, on shifts that still cross high in the tree and on the chains' first flops.
The SRAM inputs rose to 160 buffers. The flow hangs each SRAM's clock on the tree net that brings it nearest 20 ps
ahead of the registers' mean, and here it chose a net for ``u_sram_1`` that clocks it 32 ps ahead by the
placement's estimate (``cts.log``), so the SRAM's inputs need more delay than the others'. The functional buffers
remain the largest class, almost all on register-to-register copies whose flops hang on different leaves, which a
tree that clusters such pairs would cut.
