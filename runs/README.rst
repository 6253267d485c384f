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
   * - `Clock tree, SRAMs on leaf nets <first-route.rst>`_
     - c8082fb
     - clock tree
     - +29.1
     - 0
     - -142.8
     - n/a
     - not routed
     - not kept
   * - `First route <first-route.rst>`_
     - c8082fb
     - detailed route, stopped on SRAM pins off the M4 tracks
     - n/a
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
   * - `First pass, signed off <first-route.rst>`_
     - c8082fb
     - GDS
     - +41.6
     - 0
     - +6.5
     - 0
     - 73
     - 6,149
   * - `Second pass, signed off <first-route.rst>`_
     - c8082fb
     - GDS
     - +41.3
     - 0
     - +8.7
     - 0
     - 0
     - 6,161
   * - `Third pass, output ports buffered <first-route.rst>`_
     - c8082fb
     - GDS, slack and electrical signed off
     - +40.3
     - 0
     - +8.5
     - 0
     - not run
     - 6,191
   * - `Whole sign-off of the third pass <signoff-pass.rst>`_
     - c8082fb (layout of bbe6dbc)
     - GDS, SIGNOFF PASS
     - +40.3
     - 0
     - +8.5
     - 0
     - 0
     - 6,137
   * - `APB slave change, whole sign-off <signoff-pass.rst>`_
     - 7096a41 (layout of 8b2b7b1)
     - GDS, SIGNOFF PASS
     - +29.5
     - 0
     - +8.0
     - 0
     - 0
     - 6,187
   * - `Scan chains in clock order, whole sign-off <hold-repair.rst>`_
     - 7096a41 (layout of 4c0fd0a)
     - GDS, SIGNOFF FAIL (DRC and LVS read the old GDS, scan-enable slew)
     - +41.3
     - 0
     - +5.0
     - 0
     - not run on this GDS
     - 5,945
   * - `Spare cells, whole sign-off <spare-cells.rst>`_
     - 7096a41 (flow of 39ff298 with spares)
     - GDS, SIGNOFF PASS
     - +42.8
     - 0
     - +8.0
     - 0
     - 0
     - 6,208
   * - `Spare cells on the scan reorder, whole sign-off <spare-cells.rst>`_
     - 7096a41 (flow of 7b3e37f with spares)
     - GDS, SIGNOFF FAIL (record only, as without spares)
     - +10.0
     - 0
     - +8.0
     - 0
     - 0
     - 6,065
   * - `Scan enable timed in shift, timing only <scan-enable.rst>`_
     - 7096a41 (flow of 7062c0c)
     - GDS, timing checks pass
     - +12.3 (shift)
     - 0
     - +8.5
     - 0
     - not run
     - 6,259 (flow)
   * - `Release layout, whole sign-off <release.rst>`_
     - 7096a41 (layout of e55da42)
     - GDS, SIGNOFF PASS, figures recorded
     - +41.7 (func), +10.0 (shift)
     - 0
     - +8.0
     - 0
     - 0
     - 6,065
   * - `Release layout, release bars <release.rst>`_
     - 7096a41 (layout of 319876c)
     - GDS, SIGNOFF PASS at the release bars
     - +41.7 (func), +10.0 (shift)
     - 0
     - +8.0
     - 0
     - 0
     - 6,065
   * - `Release 1.1, metal only <release-1.1.rst>`_
     - 7096a41 with the release 1.1 patch (layout of 857c379)
     - GDS; equiv, rtl, frozen, structure, crossings, slack, electrical, routing and placement pass
     - +41.7 (func), +9.6 (shift)
     - 0
     - +8.7
     - 0
     - not run
     - 6,065
   * - `Release 1.1 layout, whole sign-off <release-1.1.rst>`_
     - 7096a41 with the release 1.1 patch (layout of 99d3381)
     - GDS, SIGNOFF PASS, figures recorded as tmu-1.1
     - +41.7 (func), +9.6 (shift)
     - 0
     - +8.7
     - 0
     - 0
     - 6,065
   * - `Release 1.1 and 1.0, release bars <release-1.1.rst>`_
     - 7096a41, and its copy with the release 1.1 patch (layouts of 06718f8 and 98d8782)
     - GDS, both SIGNOFF PASS at the release bars, views of both
     - +41.7 (func), +9.6 (shift) for 1.1
     - 0
     - +8.7 for 1.1
     - 0
     - 0
     - 6,065
   * - `Grade, release grid <grade-power-grid.rst>`_
     - ea8203a, built with the release grid
     - GDS; IR drop 1.76% on both rails (power and ir only)
     - +20.2 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - not run
     - 6,177 (flow)
   * - `Grade, M8 pairs over the SRAM row <grade-power-grid.rst>`_
     - ea8203a with the M8 pairs, taken out again
     - GDS; IR drop 1.11% and 1.08%; frozen M9 fails (0507e4c)
     - +21.2 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - not run
     - 6,181 (flow)
   * - `Grade, first placement <grade-first-placement.rst>`_
     - b0d707f, the grade's copy of the release 1.1 RTL at 833 ps, all three thresholds
     - placement
     - -45.5
     - -87.5
     - not recorded
     - not recorded
     - not routed
     - not recorded
   * - `Grade, LVT as the base threshold <grade-closure.rst>`_
     - 4881254 (synthesis with LVT and SLVT only)
     - GDS (flow only); placement -44.4
     - +19.0 (flow)
     - 0
     - +8.3 (flow)
     - not recorded
     - not run
     - 6,169 (flow)
   * - `Grade, scan enable in shift mode, before the fix <grade-closure.rst>`_
     - b0d707f
     - GDS; sign-off timing fails shift setup
     - -121.9 (shift), +10.3 (func)
     - -10,820 (shift)
     - +8.7
     - not recorded
     - not run
     - 6,206 (flow)
   * - `Grade, scan enable repaired after the tree <grade-closure.rst>`_
     - ea8203a
     - GDS; sign-off timing
     - +20.7 (shift), +26.7 (func)
     - 0
     - +8.0
     - not recorded
     - not run
     - not recorded
   * - `Grade, pins of release 1.1 <grade-closure.rst>`_
     - 8481c8b
     - GDS; sign-off frozen and timing pass
     - +19.5 (func)
     - 0
     - +8.4
     - not recorded
     - not run
     - not recorded
   * - `Grade, M5 pairs over the SRAMs at 1.35 um <grade-power-grid.rst>`_
     - b894b91
     - GDS; IR drop 1.35% on both rails; frozen M9 passes
     - +23.2 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - not run
     - 6,115 (flow)
   * - `Grade, layout without root delay <grade-closure.rst>`_
     - b894b91 (pins and grid)
     - GDS; own arrival check fails (-11.3 and -14.2 ps at SS). The whole sign-off wrote its figures, but its
       verdict was lost with the machine it ran on
     - +23.0 (worse mode)
     - 0
     - +8.5
     - 0
     - not kept
     - 6,061
   * - `Grade, clock root delay trials <grade-closure.rst>`_
     - 24b87ef, BUFx4 and BUFx2 at 4 threads
     - GDS; own arrival check: BUFx4 fails (+11.2 ps), BUFx2 passes
     - +25.6 (flow, BUFx2)
     - 0
     - +9.0 (flow, BUFx2)
     - not recorded
     - not run
     - not recorded
   * - `Release 2.0, the 1.2 GHz grade <release-2.0.rst>`_
     - 24b87ef (figures in 41aa715)
     - GDS; SIGNOFF PASS, then SIGNOFF PASS at the release bars for all three layouts from a clean checkout of
       41aa715; own checks, views
     - +30.2 (func), +13.0 (shift)
     - 0
     - +8.9
     - 0
     - 0
     - 6,051
   * - `Release 2.1, gates moved to the channel mouths at the tree <power-first-tree.rst>`_
     - the SRAM gate patch of 84a8a07, the tree step placing the gates (not committed)
     - GDS; sign-off fails setup in shift at SS (-63.1 ps, 313 endpoints, scan enable into the gates); 42.78 mW
     - +0.1 (func), -63.1 (shift)
     - -6.418 ns (shift)
     - +8.3
     - 14 tracks, 0 edges short
     - 0
     - 6,045
   * - `Release 2.1, gates held at the mouths <power-first-tree.rst>`_
     - 84a8a07
     - GDS; every sign-off check but the record passes; 42.95 mW
     - +11.5 (func), +0.3 (shift)
     - 0
     - +8.3
     - 15 tracks, 0 edges short
     - 0
     - 6,088
   * - `Release 2.1, descriptor entries gated <power-split.rst>`_
     - eeeb411 (figures in e8dbe47)
     - GDS; SIGNOFF PASS; 42.18 mW
     - +27.9 (func), +12.5 (shift)
     - 0
     - +8.3
     - 13 tracks, 0 edges short
     - 0
     - 6,005
   * - `Release 2.1, power recovery of the grade <release-2.1.rst>`_
     - eeeb411 (figures in e8dbe47, release commit 89fcc8c)
     - GDS; SIGNOFF PASS, then SIGNOFF PASS at the release bars for all four layouts from a clean checkout of
       89fcc8c; own checks, views; 42.18 mW
     - +27.9 (func), +12.5 (shift)
     - 0
     - +8.3
     - 13 tracks, 0 edges short
     - 0
     - 6,005
   * - `Release 1.2, first tree with release 1.0's settings <base-first-tree.rst>`_
     - d4bc461's RTL and settings without the shift repair after the tree
     - clock tree; scan enable -129.3 in shift at SS (230 endpoints); arrival within 2.3 of release 1.0's tree
     - +20.7
     - 0
     - +8.1
     - not routed
     - not routed
     - 5,963
   * - `Release 1.2, shift repair after the tree <base-first-tree.rst>`_
     - d4bc461
     - clock tree; scan enable -60.5 in shift at SS (129 endpoints)
     - +35.3
     - 0
     - +8.6
     - not routed
     - not routed
     - 5,986
   * - `Release 1.2, power recovery of the 1.0 GHz part <release-1.2.rst>`_
     - d4bc461 (figures in 43770e3, release commit 861e99d)
     - GDS; SIGNOFF PASS, then SIGNOFF PASS at the release bars for all five layouts from a clean checkout of
       861e99d; own checks, views; 38.60 mW
     - +32.1 (func), +7.1 (shift)
     - 0
     - +8.5
     - 16 tracks, 0 edges short
     - 0
     - 5,995
   * - `Sixteen more DRC draws of releases 2.1 and 1.2 <drc-draws.rst>`_
     - 89fcc8c and 861e99d
     - DRC only; seeds 2 to 17 on each final layout, 136 and 135 of 176 windows checked with the default draw
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0
     - unchanged
   * - `Release 3.0, first placement <area-first-tree.rst>`_
     - 591b943
     - placement
     - -22.3
     - -32.8
     - -7.8
     - not recorded
     - not routed
     - 4,398
   * - `Release 3.0, first tree <area-first-tree.rst>`_
     - 591b943, release 1.2's SRAM aim (407492a)
     - clock tree; aimed at their own input registers instead, the SRAMs left 90.1 ps of skew at SS when routed
     - +31.1
     - 0
     - +8.1
     - not recorded
     - not routed
     - 4,552
   * - `Release 3.0, first routed layout <release-3.0.rst>`_
     - 55449b0, netlist equal to 591b943's (layout of 407492a)
     - GDS; SIGNOFF FAIL on ir (2.91% on VDD, 3.23% on VSS, limit 1.60%) and record; 37.52 mW
     - +6.7 (worse mode)
     - 0
     - +8.4
     - not kept
     - 0
     - 4,564
   * - `Release 3.0, area recovery of the 1.0 GHz part <release-3.0.rst>`_
     - 3776ad4, netlist equal to 591b943's (layout first built from the inputs of 5417a42)
     - GDS; SIGNOFF PASS, figures recorded as tmu-3.0; own checks; IR drop 1.51% and 1.54%; 37.59 mW; die
       14,383.8 um2; ``make release`` from a clean checkout of 3776ad4, SIGNOFF PASS for all six layouts with the
       recorded figures, exit status 0 in 109 min
     - +43.1 (func), +20.3 (shift)
     - 0
     - +8.7
     - 13 tracks, 0 edges short
     - 0
     - 4,590
   * - `Release 4.0, first placement and grid trials <release-4.0.rst>`_
     - 2b2cd56, frozen at a46f826
     - placement; the flow's IR analysis 0.97% and 1.33% with the committed grid, against 1.53% to 2.54% with less
       (trials at four threads)
     - +5.6 (ideal clocks)
     - 0
     - -5.0
     - not recorded
     - not routed
     - 4,592
   * - `Release 4.0, SRAM inputs' hold buffers, five trials <release-4.0.rst>`_
     - 2b2cd56
     - GDS each; 243 to 59 hold buffers on the SRAM inputs against 244, 1,965 to 2,091 in all, skew over 80 ps with
       two and three delay buffers; the committed tree kept
     - +25.2 to +32.4
     - 0
     - +8.2 to +9.0
     - not recorded
     - not judged
     - not recorded
   * - `Release 4.0, first routed layout <release-4.0.rst>`_
     - d16b9f7 (RTL of 2b2cd56)
     - GDS; SIGNOFF FAIL on slack (shift, -14.0 ps on scan_en to u_apb.hold_index[1]), goals (no own bench yet) and
       record; 37.92 mW
     - -14.0 (shift); func not kept
     - -0.027 (shift)
     - +8.2
     - 5 edges over the adjusted capacity, all with free tracks
     - 0
     - 4,805.6
   * - `Release 4.0, lockstep on the own bench <release-4.0.rst>`_
     - ce19262 (layout of a46f826)
     - GDS; sign-off passed but record; own check failed: lockstep on the own bench's apb run at 6,468 ns
     - +40.5 (func), +6.8 (shift)
     - 0
     - +8.9
     - 4 edges over the adjusted capacity, all with free tracks
     - 0
     - 4,749.6
   * - `Release 4.0, texel parity for the data-centre chip <release-4.0.rst>`_
     - 6f855cc, record committed as cc6ee0e (layout of a46f826)
     - GDS; SIGNOFF PASS, figures recorded as tmu-4.0; own checks; IR drop 0.88% and 0.97%; 37.90 mW; die
       15,092.1 um2; ``make signoff`` of the seven layouts from a clean checkout of 76e7c73, SIGNOFF PASS for all
       seven with the recorded figures, exit status 0 in 6,659 s; the release run not yet made
     - +40.5 (func), +6.8 (shift)
     - 0
     - +8.9
     - 4 edges over the adjusted capacity, all with free tracks
     - 0
     - 4,749.6
   * - `Release 4.0, sign-off again on a replaced machine <release-4.0.rst>`_
     - c02dede (layout of a46f826)
     - GDS; SIGNOFF PASS, 30 passed with the record compared; sign-off's mean latency 243.5 ps and register skew
       31.5 ps at SS; exit status 0 in 881 s
     - +40.5 (func), +6.8 (shift)
     - 0
     - +8.9
     - not read again
     - 0
     - 4,749.6

Up to placement the overflow in the table is the global placer's. From the clock tree on it is the global router's,
over the tracks that detailed routing can use, and slacks after routing are sign-off's. DRC counts the markers of
the kit's deck outside the classes that stock blocks break too. From the first route on the outline is frozen at a
core of 151.416 by 104.220 um, except in release 3.0's rows, whose core is its own, 138.888 by 96.120 um, and release
4.0's, 142.776 by 98.280 um.

Release 3.0's commits before 3776ad4 that its rows name (591b943, 407492a, 55449b0 and 5417a42) were made on an
earlier machine that was replaced before they were kept, so they are not in this repository's history. Their files,
as they stood at the last of them, were committed again as d68cbf8 to 3776ad4.

A trial global route of the placement of c8082fb, on M2 to M7 and outside the flow, ended with no overflow after
five rounds of rip-up, with 12.7% of the tracks used (M4 18.7%, M6 20.6%, the pin channels included).
