Release 3.0: first placement and clock tree
===========================================

These are the first layout runs of release 3.0, from the netlist of its RTL freeze (commit 591b943, with the
blend's units in files of their own and the ring bound as a plain assertion at 55449b0; both leave the netlist
byte-equal). Both commits, and 407492a below, were made on an earlier machine that was replaced before they were
kept, so they are not in this repository's history. Their files were committed again in 3776ad4 and the commits
before it. The flow is release 1.2's with the settings of ``flow/config_3_0.mk``: the frozen core of release
3.0, its own pin list, and the tap generator's region. Every run here used 8 threads. Figures are the layout
tool's, in ps at the slow corner for setup and the fast corner for hold, unless a line names the project's own
check. Release 1.2's columns come from ``build/base`` built from the same scripts, which rebuild release 1.2
byte-equal to its release commit (``make release-1.2-compare``).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 3.0
   * - cells, registers after synthesis
     - 31,692, 7,510
     - 24,583, 5,745
   * - synthesis's own estimate of the layout at 1,000 ps
     - met, 10 ps to spare
     - met, 1 ps to spare
   * - die
     - 155.736 x 108.540 um, 16,903.6 um2
     - 143.208 x 100.440 um, 14,383.8 um2
   * - setup after placement, ideal clocks (worst, total)
     - +6.7, 0.0
     - -22.3, -32.8
   * - hold after placement, before repair
     - -10.5
     - -7.8
   * - cells after placement, SLVT share, utilization with taps and SRAMs
     - 36,218, 7.8%, 54.1%
     - 28,068, 7.8%, 54.0%

The placement missed setup by 22.3 ps with ideal clocks, where release 1.2's met it by 6.7 ps. The tree step's
repair with the built tree closed it (below), so no setting was changed for placement.

The SRAMs' clock aim
--------------------

Release 1.2's area table traced its SRAM-input hold buffers to the tree's aim: each SRAM is aimed 20 ps ahead of
the ungated registers' mean at SS, while the hold of its inputs is set by the gated bank registers at FF. The tree
step can now aim each SRAM at the earliest fast-corner clock of the registers that drive its inputs instead
(``SRAM_CLOCK_AIM = banks``, off for every other release). Three trees were built on the same placement, and the
first and last were routed.

.. list-table:: Trees on release 3.0's first placement
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2's aim
     - banks, feeds within 40 um
     - banks, feeds within 120 um
   * - SRAM clocks at FF
     - 247 to 292 at SS (the aim is read at SS)
     - 118 to 164, aims 117 to 125
     - 121 to 143, aims 117 to 125
   * - setup, hold after the tree step
     - +31.1, +8.1
     - +32.6, +8.0
     - +24.0, +8.1
   * - insertion, skew at SS, own check (placement estimates)
     - 291.9, 43.9
     - 306.2, 90.0 (fails, limit 80)
     - not read
   * - hold buffers on SRAM inputs, scan inputs, functional, all
     - 218, 51, 1,072, 1,341
     - 252, 74, 1,262, 1,588
     - 133, 80, 1,250, 1,463
   * - routed: setup, hold (final stage)
     - +32.5, +8.4
     - not routed
     - +31.8, +7.9
   * - routed: hold buffers on SRAM inputs, all
     - 219, 1,976
     - not routed
     - 134, 2,017
   * - routed: insertion, skew at SS, own check
     - 253.2, 44.8
     - not routed
     - 267.6, 90.1 (fails, limit 80)

Aimed at their own input registers, the SRAMs took 39% fewer hold buffers on their inputs, but came up to 120 ps
ahead of the latest registers, which breaks the specification's 80 ps skew with the SRAMs in, and the block as a
whole took more hold buffers, not fewer. Within 40 um of the channel mouths no tree net was early enough for seven
of the eight SRAMs. Release 3.0 therefore keeps release 1.2's aim, and the setting stays off. Its SRAM inputs take
219 hold buffers in the routed layout against release 1.2's 165 at its first tree, and the whole block 1,976
against release 1.2's 3,022 in its final layout. The smaller tree clocks the bank registers 137 to 145 ps after
the clock pin at FF, which leaves the SRAM channel's gate, buffer and 45 um of wire less room ahead of them than
in release 1.2; that is the cause left standing.

The tree with release 1.2's aim
-------------------------------

.. list-table:: Tree, placement estimates
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 3.0
   * - ungated registers' mean at SS, SRAM aim
     - 297.7, 277.7
     - 269.7, 249.7
   * - insertion, skew at SS, own check
     - 317.4, 40.6
     - 291.9, 43.9
   * - insertion, skew at FF, own check
     - 191.3, 25.2
     - 184.1, 29.6
   * - setup, hold after the tree step
     - +35.3, +8.6
     - +31.1, +8.1
   * - hold buffers on SRAM inputs, scan inputs, functional, all
     - 165, 86, 1,904, 2,155
     - 218, 51, 1,072, 1,341

.. list-table:: Worst slack per stage at the tree, ps (``make check-stages``, placement estimates)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - stage
     - 1.2 setup SS
     - 3.0 setup SS
     - 1.2 hold FF
     - 3.0 hold FF
     - 1.2 endpoints
     - 3.0 endpoints
   * - address control
     - 112.3
     - 100.4
     - 12.1
     - 7.7
     - 270
     - 270
   * - face select
     - 207.2
     - 182.8
     - 9.0
     - 10.8
     - 256
     - 256
   * - reciprocal
     - 40.6
     - 39.4
     - 8.8
     - 9.4
     - 1,655
     - 1,655
   * - projection
     - 37.3
     - 31.1
     - 10.5
     - 9.1
     - 765
     - 693
   * - quad LOD
     - 40.2
     - 75.9
     - 8.6
     - 8.1
     - 3,570
     - 1,909
   * - tap generator
     - 170.5
     - 182.2
     - 8.6
     - 8.2
     - 1,093
     - 1,015
   * - store arbiter
     - 36.1
     - 98.3
     - 9.1
     - 6.8
     - 456
     - 456
   * - texel store
     - 236.4
     - 191.0
     - 9.2
     - 8.5
     - 1,489
     - 1,229
   * - blend
     - 35.3
     - 40.0
     - 10.9
     - 9.1
     - 2,943
     - 1,487
   * - result FIFO
     - 85.4
     - 133.1
     - 11.2
     - 8.2
     - 2,090
     - 2,090

The blend in row form keeps its stage positive at the tree (+40.0 against +35.3), and the quad LOD's paths gained
35.7 ps. The projection, now decoding its masks from the shifts, lost 6.2 ps and stays among the three tightest
stages.

The scan enable at the tree
---------------------------

``make shift-enable`` reads the scan enable's one-period bound in shift mode at SS. With the shift repair after
the tree (``CTS_SHIFT_REPAIR = 1``, as release 1.2), release 3.0's tree reads -62.4 ps with 558 of 5,843
endpoints below zero, worst at ``u_filter.u_store.g_lane[0].u_lane_gate`` SE, where release 1.2's read -60.5 ps
with 129 of 7,617. The last stage on the routed database repairs shift again, and release 1.2 ended at +7.1 ps
in its whole sign-off; release 3.0's routed figure is in its sign-off record.

Runs
----

The trees were built by ``make area-cts`` and by the same make stages on copies of its placement in scratch
folders, with ``SRAM_CLOCK_AIM`` and ``SRAM_CLOCK_REACH`` given on make's command line; the two routed runs by
``make area-final`` and the same stages. The figures come from the stage reports and from::

    make check-clock check-stages shift-enable hold-buffers FLOW_SETTINGS=flow/config_3_0.mk \
        CLOCK_DB=TREE.odb STAGE_DB=TREE.odb SHIFT_ENABLE_DB=TREE.odb HOLD_DB=TREE.odb
