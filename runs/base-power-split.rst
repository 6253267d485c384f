Release 1.2: power of the first routed layout
=============================================

The first routed layout of release 1.2 passed the whole sign-off, so its power is also the release's. The figures
below are sign-off's, on the workload at 1.0 ns and the typical corner, from ``make signoff-1.2`` beside release 1.1's
whole sign-off (``make signoff-1.1``). ``make power-split`` divides them by part from the same runs::

    make power-split POWER_SPLIT_DB=build/base/flow/final.odb POWER_SPLIT_RUN=build/be/signoff-1.2 \
      POWER_SPLIT_REF_RUN=build/be/signoff-1.1 CHECKS_DIR=build/base/checks

The activity comes from a run without cell delays, so glitches are not counted, and the SRAMs' figures rest on the
kit's typical-only model and the specification's 2.5 mW each. All of it is an estimate.

Sign-off's figures
------------------

.. list-table:: Power on the workload, mW
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - ``power_mw``
     - 51.13
     - 38.60
     - -12.53
   * - ``clock_power_mw``
     - 1.84
     - 1.54
     - -0.31
   * - ``sequential_power_mw``
     - 3.82
     - 3.39
     - -0.43
   * - ``combinational_power_mw``
     - 2.76
     - 2.76
     - -0.01
   * - ``macro_power_mw``
     - 42.70
     - 30.91
     - -11.79
   * - ``leakage_power_mw``
     - 1.07
     - 1.08
     - +0.00

The plan estimated about 38.5 mW: 20.0 mW of the specification's SRAM figure, about 10.7 mW on the SRAMs' pins and
about 7.8 mW for the rest. The layout gave 20.0, 10.9 and 7.7 mW.

By part
-------

.. list-table:: The block by part, mW
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2
   * - the specification's SRAM figure
     - 20.000
     - 20.000
   * - SRAM pins (instance list)
     - 22.702
     - 10.915
   * - SRAM channel buffers
     - 0.166
     - 0.075
   * - SRAM clock gates
     - none
     - 0.011
   * - clock tree buffers
     - 1.582
     - 1.347
   * - registers behind clock gates
     - 3.137
     - 3.121
   * - registers with an enable, ungated
     - 0.510
     - 0.106
   * - other ungated registers
     - 0.171
     - 0.167
   * - register clock gates
     - 0.095
     - 0.104
   * - hold buffers
     - 0.353
     - 0.345
   * - other logic
     - 2.412
     - 2.413
   * - total
     - 51.128
     - 38.602

The SRAMs' pins drew 11.8 mW less. The 320 descriptor-entry registers moved from the ungated registers with an
enable to the gated ones, and the tree lost 21 buffers. The register clock gates of ``clk`` now hold 7,294 registers
(release 1.1: 6,974), clocked in 18.5% of the workload's cycles, weighted by registers.

The SRAMs
---------

Each SRAM is now clocked exactly in the cycles in which it is enabled. Release 1.1 clocked all eight in every cycle.

.. list-table:: SRAM pins, mW, and the share of the workload's cycles
   :header-rows: 1

   * - SRAM
     - enabled
     - release 1.1, clocked 100%
     - release 1.2
   * - ``u_sram_0``
     - 48.4%
     - 5.340
     - 3.948
   * - ``u_sram_1``
     - 43.2%
     - 5.336
     - 3.808
   * - ``u_sram_2``
     - 42.4%
     - 5.331
     - 3.780
   * - ``u_sram_3``
     - 42.7%
     - 5.331
     - 3.787
   * - ``u_sram_4``
     - 53.0%
     - 5.338
     - 4.073
   * - ``u_sram_5``
     - 44.5%
     - 5.337
     - 3.841
   * - ``u_sram_6``
     - 44.6%
     - 5.343
     - 3.848
   * - ``u_sram_7``
     - 43.9%
     - 5.344
     - 3.831

Hold buffers
------------

``make hold-buffers`` counts the hold buffers of each final database by the class of path they sit on.

.. list-table:: Hold buffers by path class, final layouts
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - release 2.1
   * - scan input (ends on SI)
     - 192
     - 192
     - 239
   * - SRAM input
     - 160
     - 165
     - 75
   * - functional
     - 2,694
     - 2,665
     - 2,200
   * - all
     - 3,046
     - 3,022
     - 2,514

Release 1.2's SRAM inputs need five buffers more than release 1.1's, where release 2.1 needed 37 fewer than release
2.0. Both trees aim the SRAMs 20 ps ahead of the registers' mean. Release 1.0's tree, which release 1.1 kept, landed
them between 32 ps ahead and 6 ps behind that mean, and release 1.2's tree between 12 and 21 ps ahead, so the
SRAMs gained no lead on the whole and the count stayed. Why release 2.1's SRAM inputs need half as many as release
1.2's was not traced. The hold buffers of all classes draw 0.35 mW.
