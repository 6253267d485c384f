Release 4.0, texel parity for the data-centre chip
==================================================

Release 4.0 is release 3.0 with two even-parity bits in every texel word, eight fakeram7_256x34 SRAMs, an error log
on APB at 0x60 to 0x68 and the interrupt ``irq_parity``. At every other port it is release 3.0's, cycle for cycle.
Its RTL is release 3.0's copy with the module and patches of ``parity/``, frozen at a46f826 (the RTL of 2b2cd56),
its settings are release 3.0's with those of ``flow/config_4_0.mk``, and its limits stand in
``signoff/tmu_4_0.limits.toml``. This record holds the runs that decided its floorplan, grid, clock and closure, the
failed ones included, and its figures beside release 3.0's.

.. image:: release-4.0.png
   :width: 480px
   :alt: Routed layout of release 4.0, SRAM row along the north edge

The picture is ``build/parity/flow/final.png``, drawn by ``make parity-final`` for the closing run below (at
6f855cc).

Release 3.0 kept first
----------------------

Before any change for release 4.0, ``make signoff-3.0`` (and so ``make signoff`` and ``make release``) gained
``make release-3.0-compare``, which rebuilds release 3.0's commit 3776ad4 in a folder of its own and compares its
final DEF and GDS with this checkout's (a50c3ed). It passed at once::

    release 3.0 (3776ad4) rebuilt: DEF and GDS equal to this checkout's

The flow scripts that release 4.0 changed (the SRAM by name, the grid's row-end pairs, the band region, the scan
enable's branch, the write-data clock delay) leave every release before it alone unless its settings turn them on.
Release 3.0's placed DEF was rebuilt byte-equal after the first of these edits, and the closing runs' compares
cover the rest.

Specification, model and RTL
----------------------------

The specification and interface came first (84cb786), with the model's parity part, ``model/tmu_parity.py``,
which passes its 45 worked cases. ``make parity-model`` drives the RTL with random parity traffic, traces the log
at every ``clk`` edge and replays it through the model. Its four runs of 100,000 cycles passed, each with about
1,700 taps in error, 130 to 150 injected fills, 140 to 170 acknowledges that left the count above 0 and 55 to 76
overflows. It fails on three altered RTL copies and an altered model.

The RTL (2b2cd56) is one new module, ``tmu_parity_log``, and patches on release 3.0's top, APB slave, descriptor
table, filter path, SRAM wrapper and texel store. Synthesis gave 25,562 cells and 6,812.8 um2 by its own count,
6,889.4 um2 with the SRAMs at their LEF outline (release 3.0: 24,583 cells, 6,530.9 um2), with 10 ps to spare by
its estimate of the layout.

.. list-table:: Netlist area by unit, um2, SRAMs at their LEF outline (``make parity-tables``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - release 3.0
     - release 4.0
     - change
   * - ``u_filter.u_store`` (SRAMs, write data, lanes, check)
     - 3,062.7
     - 3,354.4
     - +291.6
   * - ``u_parity_log``
     - 0.0
     - 43.3
     - +43.3
   * - ``u_apb``
     - 23.4
     - 34.8
     - +11.4
   * - ``u_desc``
     - 140.3
     - 149.6
     - +9.3
   * - other units
     - 3,304.5
     - 3,307.3
     - +2.8
   * - all
     - 6,530.9
     - 6,889.4
     - +358.5

Of the store's growth, 191.5 um2 is the wider SRAMs. Flops grew by 83.3 um2 (286 registers: lane parity bits and
slots, the error vector, the log), logic by 83.4 um2.

Floorplan and grid
------------------

The floorplan script sized the outline from the frozen netlist at 54% and 1.45: core 142.776 x 98.280 um, die
147.096 x 102.600 um (15,092.1 um2, ceiling 16,000), with the derivation in the specification's section "Release
4.0". The pins are release 3.0's, respaced for the new die, with ``irq_parity`` after the APB group on the south
edge (``parity/pins_4_0.txt``, ``make parity-pin-list``).

The grid was judged at the first placement with the flow's own static IR analysis (``make parity-ir``), which
spreads the 40 mW ceiling over the cells by area with 2.5 mW in each SRAM, at the typical corner, and fails above
1.50% on either rail. These trials ran at four threads in a folder of their own.

.. list-table:: IR drop at the first placement (flow's analysis, estimate), VDD / VSS
   :header-rows: 1
   :widths: 55 25 20

   * - grid and placement
     - drop
     - check
   * - release 3.0's own grid and placement
     - 1.64% / 1.87%
     - fails
   * - release 4.0, release 3.0's grid
     - 2.29% / 2.54%
     - fails
   * - with the parity check and log in the band under the SRAM row
     - 2.25% / 2.49%
     - fails
   * - and M5 pairs beside both ends of the row
     - 1.53% / 1.73%
     - fails
   * - and M8 pairs under the row and along the top edge (committed)
     - 0.97% / 1.33%
     - passes

With the end pairs alone, the worst point moved under the middle of the row, where the core's M5 straps stop at
the SRAMs' halo about 9 um above the nearest M8 pair, and the top rows of the strip east of the row came next. With
only the pair under the row, ``VSS`` stayed at 1.57% there. Without the band, the drop barely moved (1.55% and
1.73%) but setup at placement went to -3.0 ps, so the band stays for timing as well. The new M8 pairs add cuts to
M9, which release 4.0's own straps take.

First placement and tree
------------------------

The first placement met setup with ideal clocks (+5.6 ps, hold -5.0 ps before repair). After the tree, setup was
+27.7 ps and hold +8.1 ps, with an insertion of 279.8 ps and a skew of 48.3 ps at SS by the own check (release
3.0: 264.9 and 58.1). The hold buffers by class, on the final database, beside release 3.0's:

.. list-table:: Hold buffers by end pin (``make parity-tables``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - end pin
     - release 3.0
     - release 4.0
     - change
   * - SRAM address
     - 75
     - 9
     - -66
   * - SRAM write data
     - 162
     - 235
     - +73
   * - functional
     - 1,591
     - 1,564
     - -27
   * - scan input
     - 156
     - 155
     - -1
   * - shared
     - 6
     - 2
     - -4
   * - all
     - 1,990
     - 1,965
     - -25

The SRAM inputs take 244 buffers, against release 3.0's 237. Traced to their launching registers, almost all sit
after the write-data registers that SRAMs k and k + 4 share: at FF those registers are clocked at 133.3 ps and the
SRAMs at 128.7 ps, 4.6 ps earlier, while an SRAM holds its write data for 50 ps after its clock at every corner.
The 34-bit words add 34 write-data pins. Three trials cut at that cause, each a whole flow at eight threads in a
folder of its own:

.. list-table:: SRAM inputs' hold buffers, trials
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - trial
     - SRAM inputs
     - all hold buffers
     - skew at SS, own check
     - setup after routing
   * - committed: the tree's clock for both
     - 244
     - 1,965
     - 48.3 ps
     - +30.8 ps
   * - SRAMs aimed 30 ps ahead (``SRAM_CLOCK_LEAD = 30``)
     - 243
     - 2,078
     - 49.5 ps
     - +32.4 ps
   * - one BUFx2 behind each write-data clock leaf (``SRAM_DATA_CLOCK_DELAY``)
     - 130
     - 2,012
     - 64.4 ps
     - +25.2 ps
   * - two BUFx2
     - 92
     - 2,041
     - 86.9 ps, fails
     - +26.6 ps
   * - three BUFx2
     - 59
     - 2,091
     - 103.5 ps, fails
     - +32.0 ps

Aimed earlier, the SRAMs came only 12.4 ps ahead of the write-data registers, since the tree offers few taps near
the pin channels, and the count did not move. Clocking the write-data registers later removed the buffers from
the SRAM inputs but moved them onto the paths into those registers, so the block took more in all, and beyond one
stage the registers became the latest sinks of the tree and broke the specification's 80 ps skew. Release 4.0
therefore keeps the tree's clock. The delay stays in the flow as a setting that is off.

First routed layout, shift-mode slack failed
--------------------------------------------

``make signoff-4.0`` on the first routed layout (d16b9f7), with release 3.0's bench as the copy's bench, passed 27
checks and failed three::

    FAIL  slack        41 of 42 items passed, 125 s
            fail setup/shift/SS: -0.013987 ns (at least 0), scan_en to u_apb.hold_index[1]$_DFFE_PP_/SE;
                 6 of 18635 endpoints miss, by 0.02727 ns in all
    ERROR goals        5 of 7 items passed, 0 s
            error bench_min_parity_detected_pct: this run measured no figure bench_min_parity_detected_pct; ...
    ERROR record       0 of 1 items passed, 0 s

The goals waited for the own bench, and the record for the closing run. The shift-mode path runs from ``scan_en``,
whose 400 ps budget counts from the core clock's mean arrival, into a ``pclk`` register within the crossings'
bound of one core period. It went through eight buffers of the enable's tree, 318 ps from the port's buffer, since
the ``pclk`` registers hung deep in the core's tree. The flow's own shift check read -121 ps after the tree and
-10.5 ps after the repair on the routed database. The ``pclk`` registers' enables now hang from a buffer of their
own, driven by the port's buffer and placed among them before the timing-driven placement
(``flow/scan_enable_branch.tcl``, ``SCAN_ENABLE_PCLK_BRANCH``). Sign-off's slack check then passed, with the worst
enable path +6.8 ps at SS in shift mode, on a clock gate of the quad LOD. The frozen check and the floorplan check
also showed that ``irq_parity`` needs a place in both: the frozen check names ``rst_n``, the next pin east of
``irq_parity``, whose place in the order is unchanged, and the floorplan check now places ``irq_`` pins with the
APB group.

Lockstep on the own bench failed
--------------------------------

The next ``make signoff-4.0`` (ce19262, own bench not yet committed) passed every sign-off check but the record,
while ``make check-lockstep-4.0`` failed on the own bench's apb run::

    LOCKSTEP MISMATCH at 6468.000 ns: apb_prdata is 'hf06 in the old copy and 'h1 in the new copy

A read of ``PAR_CONTROL`` completed on release 4.0 at 6427 ns, and the bench started a descriptor read at once.
Release 4.0's synchronized acknowledge was still high from the parity transfer, so it launched the read a ``pclk``
cycle later than release 3.0, which had never seen that transfer. The read data were equal, and only the cycle of
the completion differed. The wrapper now keeps the APB outputs apart from a parity transfer until both slaves are
idle and complete together, holds release 3.0's copy off a transfer it has already served, and still compares the
late completion's read data and error with release 3.0's. In the closing run the own bench's apb run had 47 such
windows and 12 completions whose cycle was not compared, the others none. The wrapper fails on a copy whose
descriptor read returns a wrong bit after a parity transfer, on one whose completions come a cycle late, and on one
whose texel changes when a tap is in error.

Closing run
-----------

With the own bench (6c554ee) and the lockstep's window for parity transfers (6f855cc), ``make signoff-4.0
SIGNOFF_FLAGS=--record`` at 6f855cc, on the layout of the freeze, gave SIGNOFF PASS and wrote release 4.0's rows of
``signoff.csv``, committed as cc6ee0e::

    PASS  frozen       3 of 3 items passed, 105 s
            note: ports: frozen.except allows 1 changes
            note: pin_order: frozen.except allows 2 changes
    PASS  slack        42 of 42 items passed, 123 s
    PASS  coverage     4 of 4 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 578 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... bench_parity_false_errors=0 bench_cycles=8068 bench_parity_detected_pct=100 synth_cells=25554
      die_area_um2=15092 ... power_mw=37.902 period_ns=1 setup_slack_ns=0.006804 hold_slack_ns=0.008889 ...
    SIGNOFF PASS tmu-4.0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff-4.0 exit status 0, 777 s

Its own checks passed on the same database: four-state runs on the RTL and netlist (``irq_parity`` checked too),
scan shift through all 17 chains, clock insertion 279.8 ps and skew 48.3 ps at SS, SLVT 5.5%, every stage, the
floorplan check, the proof of the routed netlist, release 3.0's bench on release 4.0's RTL (twelve runs),
the descriptor reset and shared-slot benches and the ring bound's proof on release 4.0's copy, the lockstep against
release 3.0 (twelve locked-bench runs, five own cases and twelve own-bench runs), the parity model's check, the pin
list and the area tables.

.. list-table:: Release 4.0 against release 3.0, whole sign-offs
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 3.0
     - release 4.0
     - change
   * - setup slack, func, SS
     - +43.1 ps
     - +40.5 ps
     - -2.6 ps
   * - setup slack, shift, SS
     - +20.3 ps
     - +6.8 ps
     - -13.5 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.9 ps
     - +0.2 ps
   * - die
     - 14,383.8 um2
     - 15,092.1 um2
     - +708.3 um2
   * - cells after synthesis, placed
     - 24,575, 28,873
     - 25,554, 29,755
     - +979, +882
   * - flops
     - 5,736
     - 6,022
     - +286
   * - power on the workload (estimate)
     - 37.59 mW
     - 37.90 mW
     - +0.31 mW
   * - of it in the SRAMs
     - 30.91 mW
     - 30.91 mW
     - 0
   * - clock, sequential, combinational
     - 1.45, 2.77, 2.46 mW
     - 1.52, 2.94, 2.53 mW
     - +0.07, +0.17, +0.07 mW
   * - IR drop, VDD / VSS (estimate)
     - 1.51% / 1.54%
     - 0.88% / 0.97%
     - -0.63 / -0.57 points
   * - IR drop at release 3.0's worst point, 7.6 um west of the row in the top rows
     - 1.51% / 1.54%
     - 0.77% / 0.85%
     - -0.74 / -0.69 points
   * - mean ``clk`` arrival at SS
     - 231.6 ps
     - 243.5 ps
     - +11.9 ps
   * - parity figures of the bench
     - none
     - 100% detected, 0 false
     -

Sign-off's own clock figures at SS, which its record rows do not keep, come from ``make signoff-4.0`` of c02dede
on a replaced machine, with an empty ``build/``. Its record check passed against the rows of cc6ee0e, so it rebuilt
the closing run's layout::

    SIGNOFF PASS tmu-4.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff-4.0 exit status 0, 881 s
    clock_latency_ns 0.24354   clock_skew_ns 0.031523   (report.json, figures)

Sign-off's mean latency and register skew are 243.5 and 31.5 ps (release 3.0: 231.6 and 29.1). The own clock check
in the same run gave 279.8 ps insertion and 48.3 ps skew at SS, the 8 SRAMs behind clock gates included.

The IR figures at the same point come from ``scripts/ir_point.py`` on both sign-off runs' node voltages::

    python3 scripts/ir_point.py build/be/signoff-3.0 18.0 97.7
    python3 scripts/ir_point.py build/be/signoff-4.0 16.84 99.86

The power split (``make power-split`` against release 3.0's run) puts the 0.31 mW in the registers (+0.17 mW, 286
more), the clock tree (+0.07 mW) and logic (+0.07 mW). The SRAMs' figure is sign-off's 2.5 mW each, the same.

The bench's parity figures came from the six runs that inject (sizes, apb, reset_core, reset_apb, random and
store_cases, 65,662 taps in error in the last), each 100% detected, and every run counted 0 taps that read no bad
word. Coverage reached 99.89% of lines and 99.55% of branches, and the mutant draw caught 29 of 30 and 20 of 20.
The survivor, entry 9 of the descriptor table out of its reset, is caught by our descriptor reset bench
(``tests/mutants/README.rst``). A first draw with release 3.0's bench also left mutants 5 and 22 in the log, which
the own bench catches.

Seven layouts from a clean checkout
-----------------------------------

``make signoff`` from a clean checkout of 76e7c73 beside the project, so that the lock was compared, rebuilt the
seven layouts and ran every sign-off, own check and compare in 6,659 s with exit status 0::

    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0 (319876c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.1 (98d8782) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 2.0 (41aa715) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 2.1 (89fcc8c) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.2 (861e99d) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-3.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 3.0 (3776ad4) rebuilt: DEF and GDS equal to this checkout's
    SIGNOFF PASS tmu-4.0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all seven, release 4.0's with the rows of cc6ee0e, so the clean checkout's layout gave
the recorded figures again, and its final DEF and picture are byte-equal to the closing run's. Releases 1.0 to 3.0
rebuilt equal to their release commits with the flow scripts that release 4.0 changed. Both ring-bound proofs
passed (release 3.0's and release 4.0's copies), and every own check passed on every layout. This was not the
release run: it held the sign-offs to the ordinary bars, not ``--release``, and built no views.

Views
-----

``make views`` built release 4.0's views and passed every view check on them (``build/views-4.0``): 616 LEF pins,
the GDS inside the LEF's pins and obstructions on all nine layers, the Liberty at SS and FF within 2.0 ps of the
flat block at every port, and a trial top routing to its pins. The LEF pin check against release 3.0's views::

    lef-pin-order: build/views-4.0/tmu.lef has the 615 pins of build/views-3.0/tmu.lef (names, direction, use,
      layers and shape sizes) in the same order along each edge (west 170, east 0, south 116, north 327), and adds
      irq_parity; block 147.096 x 102.6 um, was 143.208 x 100.44 um

What was not run
----------------

- The release run of the seven layouts (``make release`` from a clean checkout), which holds every sign-off at the
  release bars and builds and checks every view, has not been made.
- Sign-off's own DRC ran on 36 of the die's 165 windows. Sixteen more draws reached 127, each without a marker
  outside the rules that stock blocks break too (``drc-draws.rst``), and 38 stay unchecked, 29 of them over the
  SRAM row.
- The scan enable keeps +6.8 ps in shift mode, against release 3.0's +20.3 ps.
