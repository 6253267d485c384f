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
10.8 um, four of them over the 42 um of the SRAM row. Each M8 strap thus carries a quarter of the row's 67 mA
up to 10.8 um sideways, and the SRAMs' M5 straps hang from a single stack over their lowest 4.6 to 5.3 um and
their highest 3.9 to 4.6 um.

Change
------

``flow/pdn.tcl`` adds M8 pairs over the SRAM row at the pitch ``SRAM_ROW_M8_PITCH``, with the row's extent
taken from the SRAM instances. The new pairs stand between the grid's, and an end pair goes at the row's bottom
and top edges wherever the grid leaves the SRAMs' M5 straps hanging for more than half that pitch. They run
across the core like the grid's own straps. The grade takes 5.4 um, so the row has nine pairs in place of four.
Every stack is the one that release 1.0 already uses (7 cuts on V5, V6 and V7, M6 pads 0.576 um tall), and no
pair covers only part of an M5 strap's end, so no new via or M6 pad shape appears.

Where the SRAM halo cuts short the grid's M5 pair next to the row's east end, the layout tool adds a short M5
strap from the top M8 strap to the core's edge. With the top end pair it no longer did, and the rows of the strip
east of the row were fed from x 143 um alone: at d7cc1cf the first version of the change read 8.57 mV at
``input1890`` (133.30, 104.49), which the release grid held at 4.3 mV. So ``SRAM_ROW_EAST_M5`` adds a full-height
M5 pair 0.5 um east of that halo (x 133.6 um).

The defaults (10.8 um and 0) add nothing. We kept the stacks and the SRAMs' M5 straps as they were. Wider M5
straps or two columns of cuts would give the stacks M6 pads of widths outside M6's width table, and M7 straps
would take vertical tracks over the row where the north pins' nets cross it. Before the flow was run, the same
analysis compared three layouts of the pairs. A pitch of 5.4 um without end pairs left SRAM 5 at 9.1 mV and
SRAM 3 (``VSS``) at 10.5 mV, and the end pairs brought both to 6.7 mV. A pitch of 3.6 um reached 4.8 mV, but a
trial global route on the clock tree database then ran 61 tracks over the adjusted capacity, against 15 on the
release grid and 27 at 5.4 um with end pairs.

Results
-------

Each layout was built by ``make grade-final THREADS=4`` and measured by ``signoff run --only power,ir -j 4``,
with a sign-off configuration outside the repository that includes the grade's limits, the shared settings and
the grade's function mode. The release grid at d7cc1cf was built with ``SRAM_ROW_M8_PITCH=10.8`` on the command
line. Overflow is the first global route's, in tracks over the adjusted capacity, where every such edge kept
free tracks (after the repair on the global routes: 12, 29, 11, 30 and 21). Violations are the detailed router's
at the end of the route and repair stages. The slacks are the layout tool's at the end of the flow, since
sign-off's timing was not run on these layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0d707f, release grid
     - b0d707f, M8 only
     - d7cc1cf, release grid
     - d7cc1cf, M8 only
     - c186984, M8 and east M5
   * - drop ``VDD``
     - 1.76% (12.30 mV)
     - 1.06% (7.41 mV)
     - 1.76% (12.30 mV)
     - 1.22% (8.57 mV)
     - 1.11% (7.80 mV)
   * - worst ``VDD`` instance
     - ``u_filter.u_store.u_sram_5.u_macro``
     - ``clkbuf_0_u_filter_u_arbiter__0007_``
     - ``u_filter.u_store.u_sram_5.u_macro``
     - ``input1890``
     - ``sram_clock_buffer_4``
   * - drop ``VSS``
     - 1.76% (12.33 mV)
     - 1.20% (8.40 mV)
     - 1.76% (12.33 mV)
     - 1.21% (8.45 mV)
     - 1.08% (7.56 mV)
   * - worst ``VSS`` instance
     - ``u_filter.u_store.u_sram_3.u_macro``
     - ``clkbuf_0_u_filter_u_arbiter__0007_``
     - ``u_filter.u_store.u_sram_3.u_macro``
     - ``u_filter.u_store.u_sram_5._076_``
     - ``sram_clock_buffer_4``
   * - worst SRAM, ``VDD`` and ``VSS`` (mV)
     - 12.30, 12.33
     - 5.74, 5.77
     - 12.30, 12.33
     - 5.74, 5.77
     - 5.74, 5.77
   * - power (mW)
     - 57.06
     - 57.05
     - 57.22
     - 57.23
     - 57.23
   * - overflow (tracks)
     - 15
     - 34
     - 12
     - 34
     - 29
   * - router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup and hold WNS (ps)
     - +9.5, +8.7
     - +9.7, +7.7
     - +20.2, +8.5
     - -4.0, +8.6
     - +21.2, +8.6

b0d707f is the grade before its later flow settings (LVT and SLVT, the scan enable's repair with the tree),
and its M8 only column is the change of d7cc1cf applied to it. The power comes from the workload at 0.833 ns,
with 2.5 mW added to each SRAM's typical-only model, so the power and the drops are estimates. The SRAMs draw
47.0 mW of it.

With both changes the rails read 1.11% and 1.08% at c186984, 0.34% under the limit, and the SRAMs stand at
5.7 mV. The worst place is now the SRAM clock buffer 4 just below the row (93.64, 62.91), a BUFx12 in the rows
under the SRAM halo, where the grid's M5 straps end. It read 7.36 mV and 7.71 mV on the release grid at d7cc1cf,
so the change left it as it was. More M5 in those rows would be the next step if the limit needs more margin.

The grid takes routing room at the west edge of the SRAM row, where the overflow grew by 17 to 19 tracks and
the tightest area stays (x 37.6 um). The detailed router finished clean on every layout. The -4.0 ps of the
first version at d7cc1cf was one endpoint, ``gnt_slot[11]`` into ``u_filter.u_arbiter.gnt_ready`` through two
hold buffers of the repair on the routed database, and it did not recur at c186984.

Release 1.0
-----------

With the defaults ``flow/pdn.tcl`` runs the same commands as before. The M8 straps' pitch and offset now come
from two variables of the same values, and the two new blocks are skipped.

At c186984 ``make gds THREADS=4`` built the release layout again from the floorplan on, since the stage's stamp
changed with the script. Its DEF is byte for byte the one that the flow built before the change and the one
rebuilt from the release commit 319876c, and its GDS is equal by ``strmcmp``. The release 1.1 layout starts from
that database and was not rebuilt.

Not run
-------

Only the power and ir groups of sign-off ran on these layouts. Timing, DRC and LVS of the new grid, and the
whole sign-off of the grade, are left to the grade's own sign-off configuration.
