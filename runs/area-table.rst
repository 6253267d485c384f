Area table of release 1.2
=========================

Release 3.0 must take about 470 um2 off release 1.2's synthesized netlist, so we split release 1.2's netlist and
final layout by unit and by kind of cell, traced every hold buffer to the registers it sits between, and looked for
netlist area beyond the three planned changes (blend in row form, sample FIFO at nine entries, LOD squares one pair
per cycle). The table comes from ``make area-table`` (``checks/table.mk`` and ``scripts/area_table.tcl``, run in the
router at 4 threads on the working tree of 2caf0be, a commit of an earlier machine that was replaced before it was
kept. The scripts were committed again in 12f6c71)::

    make area-table FLOW_SETTINGS=flow/config_1_2.mk TABLE_DB=build/base/flow/final.odb \
        TABLE_NETLIST=build/base/synth/tmu.v TABLE_SPEF=build/be/signoff-1.2/parasitics/FF.spef \
        TABLE_OUT=build/table/release-1.2

The inputs are release 1.2's synthesized netlist and final database as built by ``make base-final``, with the
fast-corner extraction of its whole sign-off run. Release 2.1's final database and sign-off extraction were read the
same way with ``FLOW_SETTINGS=flow/config_2_1.mk``. Units follow the unit picture: the first two levels of the
instance path inside ``u_address`` and ``u_filter``, the first level elsewhere. Kinds come from the names the flow
gives (``hold<N>`` from hold repair; ``rebuffer<N>``, ``load_slew<N>``, ``remap<N>`` and the port buffers from the other
repairs; ``clkbuf_*`` and the SRAM clock buffers from the tree step; ``spare_*`` clusters) and from the cell type for
flops, clock gates, taps and fill. A buffer added by the flow is counted in the unit whose cells it drives, or in
``top`` where it drives several. A cell that fits no kind stops the run.

Netlist and layout by unit
--------------------------

Area is from the cells' LEF outlines, which puts the netlist at 4,865.1 um2 without SRAMs. Synthesis reports
7,616.9 um2 with the SRAMs from the Liberty areas, where each SRAM counts 343.985 um2 against the 351.12 um2 of its
LEF outline. The standard cells come to 4,865.1 um2 either way. The netlist's flops are the unscanned DFFHQN
(0.292 um2); the layout's are scan flops (0.365 um2).

Synthesized netlist, um2::

    unit                     flops     gates     logic      sram  cells um2   cells
    top                        0.0       0.0      13.1       0.0       13.1     280
    u_address                  0.0       0.0       0.7       0.0        0.7      12
    u_address.u_control       39.1       0.5      30.7       0.0       70.3     421
    u_address.u_face          37.3       0.3      45.3       0.0       82.9     602
    u_address.u_project      111.2       0.8     393.7       0.0      505.6    3652
    u_address.u_quad         518.6       7.9     540.8       0.0     1067.3    6676
    u_address.u_recip        241.4       1.3     354.0       0.0      596.7    4324
    u_address.u_taps         158.7       1.3     105.3       0.0      265.3    1752
    u_apb                     15.2       0.0       8.1       0.0       23.3     136
    u_apb_reset                1.7       0.0       0.2       0.0        1.9       9
    u_core_reset               1.7       0.0       0.2       0.0        1.9       9
    u_desc                   104.7       4.2      31.7       0.0      140.5     646
    u_desc_reset               1.7       0.0       0.2       0.0        1.9       9
    u_filter                   0.0       0.0       2.4       0.0        2.4      32
    u_filter.u_arbiter        66.2       0.5      18.7       0.0       85.4     432
    u_filter.u_blend         429.1       1.3     884.9       0.0     1315.2    8927
    u_filter.u_results       302.4       4.2      84.8       0.0      391.4    1756
    u_filter.u_store         163.6       8.1     127.4    2809.0      299.2    2009
    all                     2192.4      30.4    2642.2    2809.0     4865.1   31684

Final layout, um2 (fill 5,563.2 um2 not shown in the cells column)::

    unit                     flops     gates     logic      hold    repair     clock      taps    spares      fill      sram  cells um2   cells
    physical                   0.0       0.0       0.0       0.0       0.0       0.0      54.2      47.6    5563.2       0.0      101.8    2286
    top                        0.0       0.0      11.6       0.1      91.4       6.5       0.0       0.0       0.0       0.0      109.6    1093
    u_address                  0.0       0.0       0.7       0.0       0.0       0.0       0.0       0.0       0.0       0.0        0.7      12
    u_address.u_control       49.5       0.6      30.8      29.4       9.3       1.3       0.0       0.0       0.0       0.0      120.9     876
    u_address.u_face          46.8       0.3      45.5       0.5       1.6       1.3       0.0       0.0       0.0       0.0       95.9     645
    u_address.u_project      139.0       0.9     394.1       8.4       3.9       3.0       0.0       0.0       0.0       0.0      549.1    3838
    u_address.u_quad         649.0       8.7     543.5      12.3      20.5      17.4       0.0       0.0       0.0       0.0     1251.6    7133
    u_address.u_recip        303.6       1.4     354.6      60.0       7.0       8.5       0.0       0.0       0.0       0.0      735.1    5214
    u_address.u_taps         198.4       1.4     105.4       3.7       2.3       4.7       0.0       0.0       0.0       0.0      316.1    1861
    u_apb                     19.1       0.0       8.0       1.2       2.9       0.3       0.0       0.0       0.0       0.0       31.6     189
    u_apb_reset                1.9       0.0       0.2       0.0       0.1       0.0       0.0       0.0       0.0       0.0        2.2      11
    u_core_reset               1.9       0.0       0.2       0.0       0.1       0.0       0.0       0.0       0.0       0.0        2.2      11
    u_desc                   130.9       4.6      31.9       0.9       1.6       2.4       0.0       0.0       0.0       0.0      172.4     686
    u_desc_reset               1.9       0.0       0.2       0.0       0.0       0.0       0.0       0.0       0.0       0.0        2.1      10
    u_filter                   0.0       0.0       2.4       0.0       0.0       0.0       0.0       0.0       0.0       0.0        2.4      32
    u_filter.u_arbiter        82.9       0.6      18.6      42.4      15.6       2.3       0.0       0.0       0.0       0.0      162.3    1160
    u_filter.u_blend         537.8       1.4     884.7      10.9      16.7      12.4       0.0       0.0       0.0       0.0     1463.8    9381
    u_filter.u_results       378.0       4.8      85.9       0.7       8.7      11.4       0.0       0.0       0.0       0.0      489.4    1939
    u_filter.u_store         206.2       8.5     130.0      76.0       9.8       9.1       0.0       0.0       0.0    2809.0      439.5    3144
    all                     2746.7      33.1    2648.4     246.7     191.4      80.6      54.2      47.6    5563.2    2809.0     6048.7   39521

The layout's standard cells less taps come to 5,994.5 um2, as sign-off counts them. The filter blend (1,463.8 um2)
and the quad LOD (1,251.6 um2) are the largest units, then the reciprocal (735.1 um2). Hold buffers take 246.7 um2,
repair buffers 191.4 um2 and the clock tree 80.6 um2.

Hold buffers by launching and capturing unit
--------------------------------------------

Each run of hold buffers is followed from the register, SRAM or port that drives it (through repair buffers) to the
pins it feeds. Where a run starts at logic, the launching register is the start of the shortest path through the
run's first buffer at the fast corner. Release 1.2 has 3,022 hold buffers in 1,816 runs (release 2.1 has 2,514 in
1,435).

.. list-table:: Largest groups of hold buffers
   :header-rows: 1

   * - launch
     - capture
     - release 1.2
     - release 2.1
   * - ``u_filter.u_store``
     - ``u_filter.u_store``
     - 868
     - 895
   * - ``u_address.u_recip``
     - ``u_address.u_recip``
     - 527
     - 142
   * - input ports
     - ``u_filter.u_arbiter``
     - 489
     - 431
   * - input ports
     - ``u_address.u_control``
     - 321
     - 342
   * - ``u_address.u_face``
     - ``u_address.u_recip``
     - 191
     - 19
   * - ``u_address.u_quad``
     - ``u_address.u_quad``
     - 147
     - 264

By end pin, release 1.2's buffers are 2,660 functional, 194 on scan inputs, 166 on SRAM inputs and 2 on runs that end
on both. The count differs from ``make hold-buffers`` (165 on SRAM inputs) because that script puts runs with
mixed ends among the functional ones and does not follow runs through repair buffers. A quarter of all hold buffers
(810) sit behind the request, grant and fill input ports, whose minimum input delays leave hold short at the fast
corner.

SRAM-input hold buffers, release 1.2 against release 2.1
--------------------------------------------------------

.. list-table:: Runs ending on SRAM pins, clock arrivals (early, rising) at the fast corner from sign-off's extraction, ps
   :header-rows: 1

   * - pin class
     - 1.2 buffers
     - 2.1 buffers
     - 1.2 launch / SRAM clock
     - 2.1 launch / SRAM clock
   * - address
     - 46 (24 runs)
     - 22 (16 runs)
     - 138.1 / 133.0
     - 143.4 / 132.2
   * - write data
     - 112 (54 runs)
     - 42 (23 runs)
     - 140.9 / 132.3
     - 142.4 / 130.3
   * - enables
     - 8 (5 runs)
     - 11 (6 runs)
     - 142.3 / 132.8
     - 145.4 / 134.5

All of them are launched inside ``u_filter.u_store`` by the bank address, write-data and enable registers, which
sit behind their own clock gates (``u_address_gate`` and ``u_data_gate`` per bank). In release 2.1 the SRAMs are
clocked 11 to 12 ps before those registers at the fast corner; in release 1.2 only 5 to 10 ps, and only 8.6 ps for
the write data, which is where the extra 70 buffers are. The SRAM clocks themselves arrive alike (130 to 135 ps in
both). The difference is in the launching registers, whose gated branches arrive 1.5 to 5 ps earlier in release 1.2.

The settings that touch this are the same in both. Each has ``SRAM_CLOCK_GATES = 1``, ``SRAM_CLOCK_LEAD = 20`` and
``SRAM_CLOCK_REACH = 40``, and the tree step aimed both at 20 ps before the mean of the ungated registers (297.7 and
299.3 ps at SS with placement estimates, from ``cts.log``). Release 1.2 put its SRAMs 0 to 8 ps after that aim,
release 2.1 from 6 ps before to 24 ps after it. The other differences (release 2.1's 833 ps period, LVT and SLVT
only at synthesis, half the M5 pitch over the SRAMs) do not act on these short paths directly. The cause is that the
aim reads the mean of the ungated registers at SS, while hold on the SRAM inputs is set by the gated bank registers at
FF, which the aim never sees. How early those branches land is left to the tree builder, and it differs from one
layout to the next.

For release 3.0 we propose that the tree step aim each SRAM against the early arrival of its own bank's address,
write-data and enable registers at the fast corner, with the lead kept at 20 ps, instead of the ungated registers'
mean at SS. This takes a change to the SRAM clock loop in ``flow/cts.tcl`` behind a setting. Sharing the write-data
registers between bank pairs (item 2 below) would also halve the write-data endpoints. Neither was tried here, and
the read paths' setup slack with an earlier SRAM clock is unchecked.

Netlist area beyond the planned changes
---------------------------------------

We searched the synthesized netlist for flops that are never read, flops with the same data and clock, flops with
constant data, and cells larger than their smallest drive. We then read the RTL behind the largest register groups.
Synthesis keeps every register (the synthesis script sets its register policy to keep), so the netlist shows these
as the RTL wrote them. Estimates count 0.292 um2 for each flop at synthesis (0.365 um2 once scan-swapped) and ignore
small logic changes. None of them has been synthesized or proved.

.. list-table:: Ranked items, estimated netlist area
   :header-rows: 1

   * - unit, module
     - what
     - um2
     - risk
   * - ``u_address.u_quad``, ``tmu_quad_lod``
     - With one pair formed as each position arrives, only position 0 (u, v, face: 39 flops) needs keeping. Positions
       1 and 2 (78 flops) and the launch copies of all three (117 flops) go. This is part of the planned LOD change but
       not in its estimate.
     - about 55
     - medium, the same cycle-by-cycle check as the LOD change
   * - ``u_filter.u_store``, ``tmu_texel_store``
     - The write-data registers of banks ``k`` and ``k+4`` hold the same fill texel slice, and a fill writes only
       one of each pair (line bit). One register and one clock gate per pair saves 128 flops and 4 gates.
     - about 38
     - medium. The unwritten SRAM's ``wd_in`` now changes, so the equivalence check at the SRAM pins needs the write
       enable as a condition. Write-data wires get longer.
   * - ``u_address.u_recip`` and ``u_project``, ``tmu_recip`` and ``tmu_project``
     - The alignment shifts depend only on the three exponents and the face size, so they can be formed before the
       reciprocal and carried as two 5-bit shifts and two hidden bits (12 bits) instead of 24 bits of exponents
       through 5 reciprocal stages and the face output (72 flops). Stage 2's masks can be decoded from its shifts
       (36 flops), and ``stage1_size`` and ``stage2_size`` repeat the side's size (8 flops).
     - about 34
     - low to medium. Adds a subtract and compare to the face select's last stage. Register matching is lost for
       these registers.
   * - ``u_address.u_taps``, ``tmu_tap_gen``
     - ``stage2_lane_last`` and ``stage2_lane_face`` are four copies of 10 and 3 bits (39 extra flops)
     - about 11
     - medium. The copies were made to split the fan-out to the four lanes, so timing at stage 3 decides.
   * - ``u_address.u_quad``, ``tmu_quad_lod``
     - ``move_width`` registers ``256 << launch_size`` in 19 bits (8 constant). Carrying the 4-bit size saves 15
       flops. Eight constant bits of ``outer_u`` and ``outer_v`` and the constant hidden bit of
       ``out_ma_mantissa`` add 9.
     - about 7
     - low

Together these come to about 145 um2 at synthesis. That is just under the 150 um2 asked for, and about 180 um2 at
scan-flop area. We found nothing else of size. No flop is left unread, and only 20 have constant data. Cells above
their smallest drive add 5.1 um2 over the whole netlist, so synthesis does not oversize. The 71 groups of
duplicated flops are the blend's weight copies (already in the blend change), the tap lane copies above, and single
stall and synchronizer copies. Reading the descriptor fields at the LOD stage instead of carrying them (about 180
flops) would change which entry a quad uses when a descriptor is written in flight, which the interface
specification fixes, so it is left out. The result FIFO stays, as planned.

The script fails
----------------

A missing database and an instance of no known kind each stop the run with exit status 2 from make::

    make area-table ... TABLE_DB=build/base/flow/missing.odb
    area-table: no file build/base/flow/missing.odb
    make area-table ... TABLE_NETLIST=build/table/bad_tmu.v   (one top-level cell renamed stray_0622)
    area-table: cannot classify stray_0622 (INVx1_ASAP7_75t_R)

What was not done
-----------------

The ranked items are estimates from register counts and the RTL. None was written, synthesized or timed. The
proposed change to the SRAM clock aim was not tried. The hold-buffer runs are followed through repair buffers but
not through logic. A run's launching register is the start of its shortest path at the fast corner only.
