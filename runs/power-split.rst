Release 2.1: where the power goes, and the descriptor entries
=============================================================

Each figure here is from a whole sign-off on the workload at 833 ps, at the typical corner, with the
specification's 2.5 mW added to each SRAM. ``make power-split`` breaks a run into parts from sign-off's instance
list (``power/instances.tsv``) and the workload's activity, and puts sign-off's figures beside a reference run's.
The SRAMs' own figures rest on their typical-only model, so every total is an estimate. The activity comes from
the workload run without cell delays, so the clock gates' glitches are not counted.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - ``power_mw``
   * - release 2.0
     - the grade's final layout, no SRAM clock gates (whole sign-off of 41aa715)
     - 57.07
   * - first routed layout
     - SRAM clock gates, gates moved to the channel mouths at the tree (``runs/power-first-tree.rst``)
     - 42.78
   * - SRAM gates
     - SRAM clock gates held at the mouths from placement, ``make power-final`` of 84a8a07
     - 42.95
   * - SRAM and descriptor gates
     - the same with ``power/descriptor_clock_gates.patch``
     - 42.18

Sign-off's power figures
------------------------

.. list-table:: Sign-off's figures, mW
   :header-rows: 1

   * - figure
     - release 2.0
     - SRAM gates
     - SRAM and descriptor gates
   * - ``power_mw``
     - 57.07
     - 42.95
     - 42.18
   * - ``clock_power_mw``
     - 2.23
     - 2.14
     - 1.99
   * - ``sequential_power_mw``
     - 4.53
     - 4.52
     - 4.04
   * - ``combinational_power_mw``
     - 3.31
     - 3.46
     - 3.33
   * - ``macro_power_mw``
     - 47.02
     - 32.82
     - 32.82
   * - ``leakage_power_mw``
     - 1.10
     - 1.12
     - 1.09

The SRAMs
---------

The SRAM model charges its clock pin on every clock edge, enabled or not, so most of release 2.0's power went to
the SRAMs' clock pins, and the gates save that charge on the edges in which an SRAM is not enabled. A real memory's
clock power may differ.

Each SRAM's enabled share is the share of the workload's time in which its ``ce_in`` is high, and its clocked
share is its clock pin's edges against ``clk``'s, both from sign-off's activity. Without gates each SRAM is
clocked in every cycle. With them it is clocked exactly when it is enabled. The two shares differ by 0.1% on two
SRAMs only because the workload window starts and ends mid-cycle. The power includes the 2.5 mW of the
specification.

.. list-table:: SRAM power, mW, and share of the workload's cycles
   :header-rows: 1

   * - SRAM
     - enabled
     - release 2.0
     - release 2.1
   * - ``u_sram_0``
     - 50.2%
     - 5.881
     - 4.270
   * - ``u_sram_1``
     - 43.9%
     - 5.876
     - 4.064
   * - ``u_sram_2``
     - 43.7%
     - 5.870
     - 4.051
   * - ``u_sram_3``
     - 43.0%
     - 5.870
     - 4.030
   * - ``u_sram_4``
     - 50.7%
     - 5.878
     - 4.282
   * - ``u_sram_5``
     - 43.4%
     - 5.876
     - 4.046
   * - ``u_sram_6``
     - 42.8%
     - 5.883
     - 4.035
   * - ``u_sram_7``
     - 43.1%
     - 5.884
     - 4.046
   * - all eight
     - 45.1% on average
     - 47.02
     - 32.82

The SRAM row saves 14.2 mW, a little more than the plan's 12.9 mW for half the cycles enabled, because the
workload enables each SRAM in 43 to 51% of its cycles. The eight gates draw 0.013 mW, and the channel buffers
behind them 0.09 mW against 0.20 mW on the ungated tree.

The logic's own share
---------------------

.. list-table:: Parts of the block, mW (``make power-split``)
   :header-rows: 1

   * - part
     - release 2.0
     - SRAM gates
     - SRAM and descriptor gates
   * - clock tree buffers
     - 1.913 (572)
     - 1.930 (563)
     - 1.763 (546)
   * - registers behind clock gates
     - 3.721 (6,974)
     - 3.714 (6,974)
     - 3.714 (7,294)
   * - registers with an enable, on the ungated tree
     - 0.606 (440)
     - 0.606 (440)
     - 0.125 (120)
   * - other registers on the ungated tree
     - 0.199 (129)
     - 0.199 (129)
     - 0.198 (129)
   * - register clock gates
     - 0.114 (92)
     - 0.113 (92)
     - 0.125 (108)
   * - hold buffers
     - 0.344 (2,542)
     - 0.347 (2,533)
     - 0.360 (2,514)
   * - other logic
     - 2.964
     - 3.118
     - 2.969

Cell counts are in parentheses. Each part was read for what it could give:

- The existing clock gates are efficient. Their 6,974 registers are clocked in 19.2% of the workload's cycles,
  weighted by registers, so a finer enable would find little.
- Registers left on the ungated tree: 440 registers with an enable and 129 without. Of the 440, 320 are the
  sixteen descriptor entries, which are written only over APB and cleared only by the APB reset, yet clocked in
  every cycle, for 0.48 mW. Each entry now has a clock gate (the project's wrapper), enabled by its write strobe
  or the reset, with its test enable on ``scan_en`` (``power/descriptor_clock_gates.patch``). The other 120 are
  spread over the read copy, the quad registers and the result FIFO, 0.13 mW in all, and were left as they are.
- The tree's buffers, 1.9 mW, are what the tree needs for its 80 ps skew and 350 ps insertion limits. Fewer
  sinks on the ungated tree took 17 buffers and 0.17 mW off it, with no change to the tree step.
- The hold buffers draw 0.35 mW, 0.8% of the block, so they were left alone.

The hold buffers by the kind of path they delay (``make hold-buffers``) show that the SRAMs kept their lead on the
registers. Their inputs need fewer buffers than in release 2.0:

.. list-table:: Hold buffers by path class
   :header-rows: 1

   * - class
     - release 2.0
     - SRAM gates
     - SRAM and descriptor gates
   * - scan inputs (ending on SI)
     - 197
     - 209
     - 239
   * - SRAM inputs
     - 112
     - 68
     - 75
   * - functional
     - 2,233
     - 2,256
     - 2,200
   * - all
     - 2,542
     - 2,533
     - 2,514

With the descriptor gates the power fell by 0.77 mW: 0.48 mW in the entries, 0.17 mW in the tree and 0.15 mW in
the logic, where the entries' enable multiplexers went (synthesis gave 32,223 cells against 32,776). Setup slack
at SS rose from +11.5 to +27.9 ps in function mode and from +0.3 to +12.5 ps in shift mode, and the IR drop of the worse rail fell
from 1.21% to 1.12%. Release 2.1 keeps both patches.

What the mutant check found
---------------------------

The whole sign-off of the layout with both patches passed its mutant check (28 of 30 over all modules), with two
survivors. Survivor 7 takes the reset term out of entry 9's gate enable, so that an APB reset leaves entry 9 as it
was. The bench never writes entry 9 with a non-zero value before an APB reset, so it cannot see this, and the same
holds for entry 9's reset in the earlier releases. ``make check-desc-reset`` now writes every entry, resets the
table and checks that all of them read 0. It fails on a copy of the table that leaves entry 9 out of the reset, as
survivor 7 does, and ``make signoff-2.1`` and CI run it. Survivor 10 holds ``issue_taps[3]`` of the texel store at
1, so lane 3 loads the crossbar in every read slot of a grant. We first expected this to change no output, since an
SRAM that is not read holds its word. It does change ``res_rgba`` when tap 3 shares its slot with a lower tap and a
tap between them reads another word of the same SRAM, which the interface allows. ``make check-shared-slots`` sends
such grants and catches it (``tests/mutants/README.rst``), and ``make signoff-2.1`` and CI run it.
