Power grid of the 1.2 GHz grade
===============================

The grade may drop at most 1.45% per rail inside the block, against the 1.60% that release 1.1 drops at
1.0 GHz. The chip's grid above our M9 straps stays as it is and carries about 11% more current per instance at
1.2 GHz, so its share grows from 1.40% to about 1.55% of the 3% budget. The M9 straps, their positions and the
pins on them stay those of release 1.1, and signals keep to M2 to M7.

Where the drop builds up
------------------------

The grade's layout on the release grid drops 1.76% on both rails, at SRAM 5 for ``VDD`` and at SRAM 3 for
``VSS``. Sign-off feeds each rail over the whole length of its seven M9 pin shapes, so M9 itself adds nothing.
The current runs sideways along the M8 straps to the M5 to M8 stacks over the SRAMs, down the SRAMs' M5 straps
(0.12 um at a 2.7 um pitch) and into their M4 pins.

We solved the same database with the layout tool's own grid analysis, with the sheet and cut resistances that
sign-off's IR run uses and the instance powers of sign-off's power report. It reads 15.2 mV at SRAM 5 where
sign-off reads 12.3 mV, so its figures serve only for comparison. Setting one layer's resistance near zero at a
time gave each layer's part of the drop at SRAM 5.

.. list-table::
   :header-rows: 1

   * - Layer or cut
     - Drop at SRAM 5 that it takes (mV)
   * - M8, sideways from the M9 straps
     - 6.9
   * - M5 over the SRAMs
     - 4.2
   * - V5 to V7, the stacks from M5 to M8
     - 3.2
   * - M4 pins and V4
     - 0.8
   * - M9 and V8
     - 0.5
   * - M6 and M7 pads in the stacks
     - 0.4

Sign-off's own current map agrees: one M8 segment over SRAM 5 alone dropped 5.3 mV. The M8 pairs stand every
10.8 um, four of them over the 42 um of the SRAM row, so each M8 strap carries a quarter of the row's 67 mA up to
10.8 um sideways.

M8 pairs over the SRAM row, taken out again
-------------------------------------------

The first change added M8 pairs between the grid's over the SRAM row (5.4 um pitch), with a pair at each end of
the row, where the SRAMs' M5 straps hung from a single stack over 3.9 to 5.3 um. With the top end pair the layout
tool no longer added the short M5 strap that it puts where the SRAM halo cuts short the grid's M5 pair east of
the row, so a full-height M5 pair went there too. On ea8203a this brought the drop to 1.11% (``VDD``) and
1.08% (``VSS``), with the SRAMs at 5.7 mV, at the cost of 17 more tracks of global route overflow.

The grade's sign-off configuration, which arrived meanwhile, holds the M9 layer to release 1.1, and it failed
that layer on the change (at 0507e4c):

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 77 s
           fail layer/M9: 2 changes: VDD (via8_9_1600_576_5_14_114_114 new at 8.76 66.244), VSS (via8_9_1600_576_5_14_114_114 new at 6.16 65.168)

The straps themselves were unchanged, but every new M8 strap meets each M9 strap in a new M8 to M9 via, whose
M9 shape counts. So no M8 may be added or widened under the frozen M9, and the change was taken out. That leaves
the M5 straps and the stacks, about half of the drop.

M5 pairs over the SRAMs at half the pitch
-----------------------------------------

``flow/pdn.tcl`` now takes the pitch of the SRAM grid's M5 pairs from ``SRAM_M5_PITCH``, 2.7 um by default as
before, and the grade takes 1.35 um. Each SRAM then has six M5 straps of each net in place of three, each
carrying half the current, and twice the stacks at the four M8 crossings. The stacks are the ones that release
1.0 already uses (7 cuts on V5, V6 and V7, M6 pads 0.576 um tall), and no cut from M8 to M9 is added. We kept the
M5 width: wider straps or two columns of cuts would give the stacks M6 pads of widths outside M6's width table.
The layout tool's analysis read 10.6 mV at SRAM 5 and 10.3 mV at SRAM 3 with this grid, against 15.2 and 14.7 mV
on the release grid, and a trial global route on the clock tree database of ea8203a's grade stayed at 10 tracks
over the adjusted capacity, against 12.

Results
-------

Each layout was built by ``make grade-final THREADS=4`` and measured by ``signoff run --only power,ir``,
with a sign-off configuration outside the repository that includes the grade's limits, the shared settings and
the grade's function mode. The release grid on ea8203a was built with the default on the command line. Overflow
is the first global route's, in tracks over the adjusted capacity, where every such edge kept free tracks.
Violations are the detailed router's at the end of the route and repair stages. The slacks are the layout tool's
at the end of the flow, since sign-off's timing was not run on these layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0d707f, release grid
     - ea8203a, release grid
     - ea8203a, M8 pairs
     - b894b91, M5 pairs
   * - drop ``VDD``
     - 1.76% (12.30 mV)
     - 1.76% (12.30 mV)
     - 1.11% (7.80 mV)
     - 1.35% (9.48 mV)
   * - worst ``VDD`` instance
     - ``u_filter.u_store.u_sram_5.u_macro``
     - ``u_filter.u_store.u_sram_5.u_macro``
     - ``sram_clock_buffer_4``
     - ``u_filter.u_store.u_sram_5.u_macro``
   * - drop ``VSS``
     - 1.76% (12.33 mV)
     - 1.76% (12.33 mV)
     - 1.08% (7.56 mV)
     - 1.35% (9.44 mV)
   * - worst ``VSS`` instance
     - ``u_filter.u_store.u_sram_3.u_macro``
     - ``u_filter.u_store.u_sram_3.u_macro``
     - ``sram_clock_buffer_4``
     - ``u_filter.u_store.u_sram_3.u_macro``
   * - power (mW)
     - 57.06
     - 57.22
     - 57.23
     - 57.10
   * - overflow (tracks)
     - 15
     - 12
     - 29
     - 12
   * - router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup and hold WNS (ps)
     - +9.5, +8.7
     - +20.2, +8.5
     - +21.2, +8.6
     - +23.2, +8.8
   * - frozen M9
     - not run
     - not run
     - fails (0507e4c)
     - passes

b0d707f is the grade before its later flow settings (LVT and SLVT, the scan enable's repair with the tree), and
b894b91 adds release 1.1's pins (8481c8b). The power comes from the workload at 0.833 ns, with 2.5 mW added to
each SRAM's typical-only model, so the power and the drops are estimates. The SRAMs draw 47.0 mW of it.

At b894b91 both rails pass, 1.35% against the limit of 1.45%, so the grade keeps 0.10% (0.7 mV) in hand. The
SRAMs are still the worst place, 9.5 mV where the release grid had 12.3 mV, a cut of 23%. Next come the SRAM
clock buffers in the rows just below the SRAM halo (``sram_clock_buffer_4``, 7.6 mV and 8.6 mV). The overflow,
the router and the slacks are as on the release grid. If the grade needs more margin, M5 pairs at 0.9 um over
the SRAMs are the next step within the frozen M9, at the price of more M5 tracks over the row.

Release 1.0
-----------

With the defaults ``flow/pdn.tcl`` runs the same commands as before: the SRAM grid's M5 pitch comes from a
variable of the same value.

At b894b91 ``make gds THREADS=4`` built the release layout again from the floorplan on, since the stage's stamp
changed with the script. Its DEF is byte for byte the one that the flow built before the change and the one
rebuilt from the release commit 319876c, and its GDS is equal to the latter by ``strmcmp``. The same held for the
M8 pairs at their defaults. The release 1.1 layout starts from that database and was not rebuilt.

Not run
-------

Only the power, ir and frozen groups of sign-off ran on these layouts. Timing, DRC and LVS with the denser M5,
and the grade's whole sign-off, were not run.
