Further DRC draws
=================

Release 2.1
-----------

Sign-off's DRC runs the deck on 36 of the die's 176 windows, and ``--seed`` draws others. We ran sixteen more
draws on release 2.1's final layout, with seeds 2 to 17, two at a time and at two threads each. Each run had the
inputs that ``make signoff-2.1`` gives the whole sign-off and an output folder of its own::

    signoff run signoff/tmu_2_1.toml --only drc --seed N -j 2 -D source=build/power/source \
      -D layout=build/power/flow/final.def -D gds=build/power/flow/final.gds -D synth=build/power/synth/tmu.v \
      -D start=build/grade/flow/final.def --out FOLDER

The default draw is the whole sign-off in the record "Release 2.1, power recovery of the 1.2 GHz grade", section
"Whole sign-off". The final DEF is byte for byte the one that a build of the release commit 89fcc8c gives. Its GDS
was written again from that DEF just before the draws, and the layout compare found no difference between it and
the GDS of that build. The 165 window clips that a later draw took at the same place as the default draw have the
same shapes as the default draw's.

Every draw passed the drc check with 3 of 3 items, and none had a marker outside the rules that stock blocks break
too. Each took 19 to 27 minutes.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC check
     - Markers, all in stock rules
     - Rules with markers
     - Windows not in an earlier draw
   * - default
     - pass
     - 12,218
     - 13
     - 36
   * - seed 2
     - pass
     - 12,703
     - 13
     - 26
   * - seed 3
     - pass
     - 11,990
     - 13
     - 18
   * - seed 4
     - pass
     - 11,477
     - 14
     - 11
   * - seed 5
     - pass
     - 12,475
     - 13
     - 9
   * - seed 6
     - pass
     - 12,934
     - 12
     - 4
   * - seed 7
     - pass
     - 12,626
     - 13
     - 4
   * - seed 8
     - pass
     - 11,269
     - 12
     - 7
   * - seed 9
     - pass
     - 11,003
     - 15
     - 4
   * - seed 10
     - pass
     - 12,209
     - 15
     - 5
   * - seed 11
     - pass
     - 11,856
     - 15
     - 1
   * - seed 12
     - pass
     - 12,995
     - 13
     - 4
   * - seed 13
     - pass
     - 12,212
     - 14
     - 1
   * - seed 14
     - pass
     - 12,212
     - 15
     - 3
   * - seed 15
     - pass
     - 12,168
     - 14
     - 3
   * - seed 16
     - pass
     - 11,863
     - 15
     - 0
   * - seed 17
     - pass
     - 12,972
     - 13
     - 0

``make drc-windows`` places the windows of each run on the die's grid of 16 by 11 from the clipped GDS that the
run keeps, and counts those that no earlier run checked. It used to place a window by the middle of its via-4
shapes, and so put one window of seed 8 one column too far west, at (14, 2), where the default draw had already
been. That window lies on the east edge, at (15, 2), and its via-4 shapes are only those that cross its west edge.
The script now places a window in the grid square that holds most of the centres of its cuts on every via layer,
which puts it at (15, 2) and leaves every other window of the seventeen runs where it was. Before the change the
target printed 6 new windows for seed 8, and 123 and 135 for the last two rows below. Release 1.0's draws in
``release.rst`` were counted with the old script and their folders are gone, so their 125 and 137 were not
counted again.

.. list-table::
   :header-rows: 1

   * - Runs
     - Windows checked, together
     - Before the change to the script
   * - sign-off run (default draw)
     - 36
     - 36
   * - with seeds 2 to 5
     - 100
     - 100
   * - with seeds 6 to 10
     - 124
     - 123
   * - with seeds 11 to 17
     - 136
     - 135

Seeds 16 and 17 drew no window that was new. The markers of each draw, by rule, are listed below from the run's
``drc/violations.txt``. A window that several draws checked counts in each of them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Default
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
     - Seed 8
     - Seed 9
   * - GATE.S.1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 86
     - 90
     - 38
     - 56
     - 38
     - 92
     - 92
     - 58
     - 48
   * - LIG.S.4-5
     - 2,242
     - 2,198
     - 2,118
     - 2,080
     - 2,040
     - 2,334
     - 2,068
     - 2,168
     - 1,831
   * - LIG.SDT.S.8
     - 0
     - 0
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 3
   * - M1.S.2
     - 2,307
     - 2,304
     - 2,206
     - 2,164
     - 2,115
     - 2,425
     - 2,173
     - 2,225
     - 1,961
   * - M4.S.3
     - 9
     - 10
     - 7
     - 6
     - 7
     - 8
     - 16
     - 10
     - 15
   * - M4.S.4
     - 1
     - 2
     - 3
     - 0
     - 3
     - 0
     - 4
     - 0
     - 3
   * - M4.S.5
     - 606
     - 762
     - 744
     - 630
     - 654
     - 780
     - 710
     - 620
     - 586
   * - M5.S.5
     - 126
     - 168
     - 86
     - 80
     - 130
     - 98
     - 136
     - 80
     - 98
   * - M8.S.8
     - 9
     - 10
     - 8
     - 9
     - 10
     - 9
     - 9
     - 9
     - 9
   * - V0.S.1
     - 43
     - 45
     - 28
     - 60
     - 42
     - 58
     - 56
     - 30
     - 51
   * - V1.S.4
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
     - 0
     - 6
   * - V2.M3.AUX.2
     - 1,110
     - 1,048
     - 1,135
     - 1,179
     - 984
     - 1,177
     - 1,099
     - 1,081
     - 1,066
   * - V4.M5.AUX.2
     - 2,518
     - 2,467
     - 2,504
     - 2,417
     - 2,885
     - 2,737
     - 2,686
     - 2,370
     - 2,497
   * - V5.M6.AUX.2
     - 2,693
     - 3,114
     - 2,651
     - 2,340
     - 2,967
     - 2,721
     - 3,048
     - 2,183
     - 2,365
   * - V7.M8.AUX.2
     - 468
     - 485
     - 462
     - 447
     - 600
     - 495
     - 529
     - 435
     - 464
   * - All
     - 12,218
     - 12,703
     - 11,990
     - 11,477
     - 12,475
     - 12,934
     - 12,626
     - 11,269
     - 11,003


.. list-table::
   :header-rows: 1

   * - Rule
     - Seed 10
     - Seed 11
     - Seed 12
     - Seed 13
     - Seed 14
     - Seed 15
     - Seed 16
     - Seed 17
   * - GATE.S.1
     - 11
     - 0
     - 0
     - 11
     - 0
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 66
     - 60
     - 36
     - 46
     - 72
     - 64
     - 52
     - 38
   * - LIG.S.4-5
     - 1,935
     - 2,001
     - 1,890
     - 2,189
     - 2,088
     - 1,980
     - 1,968
     - 2,201
   * - LIG.SDT.S.8
     - 9
     - 6
     - 0
     - 0
     - 3
     - 3
     - 6
     - 0
   * - M1.S.2
     - 2,026
     - 2,065
     - 1,965
     - 2,270
     - 2,173
     - 2,060
     - 2,088
     - 2,305
   * - M4.S.3
     - 10
     - 15
     - 8
     - 8
     - 11
     - 6
     - 9
     - 8
   * - M4.S.4
     - 0
     - 3
     - 2
     - 2
     - 1
     - 0
     - 1
     - 2
   * - M4.S.5
     - 638
     - 716
     - 690
     - 658
     - 596
     - 620
     - 624
     - 794
   * - M5.S.5
     - 118
     - 158
     - 152
     - 120
     - 138
     - 104
     - 106
     - 184
   * - M8.S.8
     - 9
     - 8
     - 9
     - 9
     - 9
     - 8
     - 9
     - 9
   * - V0.S.1
     - 63
     - 46
     - 40
     - 31
     - 51
     - 44
     - 53
     - 37
   * - V1.S.4
     - 18
     - 12
     - 0
     - 0
     - 6
     - 6
     - 12
     - 0
   * - V2.M3.AUX.2
     - 975
     - 1,077
     - 1,096
     - 1,083
     - 1,056
     - 975
     - 1,107
     - 1,060
   * - V4.M5.AUX.2
     - 2,953
     - 2,272
     - 3,230
     - 2,616
     - 2,679
     - 2,893
     - 2,656
     - 2,500
   * - V5.M6.AUX.2
     - 2,748
     - 2,968
     - 3,235
     - 2,697
     - 2,805
     - 2,766
     - 2,686
     - 3,313
   * - V7.M8.AUX.2
     - 630
     - 449
     - 642
     - 472
     - 524
     - 639
     - 486
     - 521
   * - All
     - 12,209
     - 11,856
     - 12,995
     - 12,212
     - 12,212
     - 12,168
     - 11,863
     - 12,972

Three rules show up only in windows that the default draw did not reach. GATE.S.1 has 11 markers in window
(9, 6), just south of the SRAM row, in seeds 10 and 13. LIG.SDT.S.8 and V1.S.4 have 3 and 6 markers in window
(5, 0) on the south edge, and 6 and 12 in window (0, 0) in the southwest corner. Sign-off counts all three among
the rules that stock blocks break too.

The 40 windows that no draw reached are listed by column and row. Thirty lie over the SRAM row, whose macros
stand in columns 3 to 13 and rows 6 to 10:

- columns 4 to 6, rows 7 to 10, and column 8, rows 7 to 10
- column 7, rows 8 to 10
- column 9, rows 7 and 10, and column 10, rows 7, 8 and 10
- column 11, rows 7 to 9, column 12, rows 6 and 9, and column 13, row 7

The other ten are (12, 5) just south of the SRAM row, (0, 9) and (0, 10) in the northwest corner, (1, 2) near the
west edge, (14, 9) and column 15, rows 8 to 10, in the northeast corner, and column 15, rows 0 and 1, in the
southeast corner. The SRAMs have no layout, so only the routing between and above them would be checked there.
These windows stay unchecked by the deck.

Release 1.2
-----------

The same sixteen draws, with seeds 2 to 17 at two threads each, ran on release 1.2's final layout, with the inputs
that ``make signoff-1.2`` gives the whole sign-off::

    signoff run signoff/tmu_1_2.toml --only drc --seed N -j 2 -D source=build/base/source \
      -D layout=build/base/flow/final.def -D gds=build/base/flow/final.gds -D synth=build/base/synth/tmu.v \
      -D start=build/eco/flow/final.def --out FOLDER

Seeds 2 to 7 ran two at a time and seeds 8 to 17 five at a time, each in a folder of its own, and each took 21 to 26
minutes. The default draw is the whole sign-off in the record "Release 1.2, power recovery of the 1.0 GHz part",
section "Whole sign-off". Every draw passed the drc check with 3 of 3 items, and none had a marker outside the rules
that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC check
     - Markers, all in stock rules
     - Rules with markers
     - Windows not in an earlier draw
   * - default
     - pass
     - 12,595
     - 14
     - 36
   * - seed 2
     - pass
     - 12,311
     - 12
     - 24
   * - seed 3
     - pass
     - 12,366
     - 14
     - 19
   * - seed 4
     - pass
     - 11,772
     - 13
     - 11
   * - seed 5
     - pass
     - 11,633
     - 14
     - 11
   * - seed 6
     - pass
     - 12,809
     - 14
     - 5
   * - seed 7
     - pass
     - 12,414
     - 13
     - 4
   * - seed 8
     - pass
     - 11,723
     - 14
     - 6
   * - seed 9
     - pass
     - 10,407
     - 12
     - 5
   * - seed 10
     - pass
     - 11,303
     - 16
     - 4
   * - seed 11
     - pass
     - 11,898
     - 12
     - 1
   * - seed 12
     - pass
     - 12,376
     - 14
     - 4
   * - seed 13
     - pass
     - 11,897
     - 13
     - 0
   * - seed 14
     - pass
     - 11,934
     - 14
     - 2
   * - seed 15
     - pass
     - 11,824
     - 14
     - 3
   * - seed 16
     - pass
     - 12,093
     - 14
     - 0
   * - seed 17
     - pass
     - 12,961
     - 14
     - 0


``make drc-windows``, with the placement by via cuts described above, counted the windows together:

.. list-table::
   :header-rows: 1

   * - Runs
     - Windows checked, together
   * - sign-off run (default draw)
     - 36
   * - with seeds 2 to 5
     - 101
   * - with seeds 6 to 10
     - 125
   * - with seeds 11 to 17
     - 135

Seeds 13, 16 and 17 drew no window that was new. The markers of each draw, by rule, are listed below from the run's
``drc/violations.txt``. A window that several draws checked counts in each of them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Default
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
     - Seed 8
     - Seed 9
   * - GATE.ACTIVE.S.4
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
   * - GATE.S.1
     - 0
     - 0
     - 0
     - 0
     - 22
     - 0
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 96
     - 68
     - 44
     - 60
     - 40
     - 104
     - 88
     - 68
     - 52
   * - LIG.S.4-5
     - 2,234
     - 2,136
     - 2,313
     - 2,128
     - 2,127
     - 2,511
     - 2,056
     - 2,423
     - 1,955
   * - LIG.SDT.S.8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - M1.S.2
     - 2,322
     - 2,218
     - 2,458
     - 2,183
     - 2,188
     - 2,598
     - 2,119
     - 2,464
     - 2,082
   * - M4.S.3
     - 11
     - 0
     - 8
     - 4
     - 5
     - 9
     - 7
     - 9
     - 14
   * - M4.S.4
     - 1
     - 0
     - 2
     - 2
     - 3
     - 5
     - 3
     - 1
     - 0
   * - M4.S.5
     - 741
     - 737
     - 639
     - 573
     - 561
     - 627
     - 728
     - 520
     - 383
   * - M5.S.5
     - 132
     - 162
     - 94
     - 114
     - 88
     - 98
     - 160
     - 52
     - 53
   * - M8.S.8
     - 9
     - 10
     - 8
     - 9
     - 10
     - 9
     - 9
     - 9
     - 9
   * - V0.S.1
     - 80
     - 54
     - 37
     - 56
     - 44
     - 71
     - 52
     - 58
     - 46
   * - V1.S.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V2.M3.AUX.2
     - 1,080
     - 1,033
     - 1,062
     - 1,187
     - 954
     - 1,103
     - 1,070
     - 1,101
     - 1,021
   * - V4.M5.AUX.2
     - 2,380
     - 2,236
     - 2,358
     - 2,450
     - 2,480
     - 2,440
     - 2,540
     - 2,358
     - 2,346
   * - V5.M6.AUX.2
     - 3,069
     - 3,210
     - 2,901
     - 2,565
     - 2,615
     - 2,788
     - 3,087
     - 2,224
     - 2,012
   * - V7.M8.AUX.2
     - 439
     - 446
     - 441
     - 441
     - 496
     - 445
     - 495
     - 435
     - 434
   * - All
     - 12,595
     - 12,311
     - 12,366
     - 11,772
     - 11,633
     - 12,809
     - 12,414
     - 11,723
     - 10,407

.. list-table::
   :header-rows: 1

   * - Rule
     - Seed 10
     - Seed 11
     - Seed 12
     - Seed 13
     - Seed 14
     - Seed 15
     - Seed 16
     - Seed 17
   * - GATE.ACTIVE.S.4
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - GATE.S.1
     - 22
     - 0
     - 22
     - 22
     - 0
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 54
     - 44
     - 34
     - 48
     - 84
     - 76
     - 74
     - 42
   * - LIG.S.4-5
     - 1,715
     - 2,159
     - 1,825
     - 2,303
     - 1,876
     - 2,037
     - 2,171
     - 2,362
   * - LIG.SDT.S.8
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - M1.S.2
     - 1,827
     - 2,258
     - 1,915
     - 2,406
     - 1,985
     - 2,086
     - 2,275
     - 2,494
   * - M4.S.3
     - 5
     - 2
     - 4
     - 0
     - 4
     - 10
     - 5
     - 6
   * - M4.S.4
     - 3
     - 0
     - 2
     - 0
     - 2
     - 4
     - 1
     - 2
   * - M4.S.5
     - 598
     - 719
     - 685
     - 565
     - 726
     - 584
     - 694
     - 645
   * - M5.S.5
     - 110
     - 142
     - 168
     - 92
     - 170
     - 106
     - 130
     - 152
   * - M8.S.8
     - 10
     - 8
     - 8
     - 9
     - 9
     - 8
     - 8
     - 9
   * - V0.S.1
     - 47
     - 36
     - 41
     - 49
     - 47
     - 56
     - 42
     - 43
   * - V1.S.4
     - 12
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V2.M3.AUX.2
     - 916
     - 1,012
     - 1,052
     - 1,074
     - 1,072
     - 967
     - 1,040
     - 1,058
   * - V4.M5.AUX.2
     - 2,550
     - 2,142
     - 2,740
     - 2,380
     - 2,496
     - 2,408
     - 2,340
     - 2,404
   * - V5.M6.AUX.2
     - 2,904
     - 2,951
     - 3,359
     - 2,521
     - 2,983
     - 2,976
     - 2,897
     - 3,250
   * - V7.M8.AUX.2
     - 524
     - 425
     - 521
     - 427
     - 479
     - 505
     - 415
     - 493
   * - All
     - 11,303
     - 11,898
     - 12,376
     - 11,897
     - 11,934
     - 11,824
     - 12,093
     - 12,961


GATE.S.1 (22 markers in window (9, 6), in seeds 5, 10, 12 and 13), LIG.SDT.S.8 (6) and V1.S.4 (12, both in window
(0, 0) in seed 10) show up only in
windows that the default draw did not reach. Sign-off counts all three among the rules that stock blocks break too,
as it does GATE.ACTIVE.S.4, with one marker in the default draw and in nine of the seeds.

The 41 windows that no draw reached are listed by column and row. Twenty-nine lie over the SRAM row:

- columns 4 to 6 and 8, rows 7 to 10
- column 7, rows 8 to 10
- column 9, rows 7 and 10, and column 10, rows 7, 8 and 10
- column 11, rows 7 to 9, and column 12, rows 6 and 9

The other twelve are (0, 1), (1, 2) and (4, 0) near the south and west edges, (0, 9) and (0, 10) in the northwest
corner, (14, 8), (14, 9) and column 15, rows 8 to 10, in the northeast corner, and column 15, rows 0 and 1, in the
southeast corner. These windows stay unchecked by the deck.


Release 3.0
-----------

The same sixteen draws, with seeds 2 to 17 at two threads each, ran on release 3.0's final layout (the layout inputs
of 5417a42, a commit of an earlier machine that is not in this history, and of the release commit 3776ad4, as
``make signoff-3.0`` built it), with the inputs that ``make signoff-3.0`` gives the whole sign-off::

    signoff run signoff/tmu_3_0.toml --only drc --seed N -j 2 -D source=build/area/source \
      -D layout=build/area/flow/final.def -D gds=build/area/flow/final.gds -D synth=build/area/synth/tmu.v \
      -D start=build/base/flow/final.def --out FOLDER

They ran three at a time, each in a folder of its own, beside the release run, and each took 23 to 29 minutes. The
default draw is the whole sign-off in the record "Release 3.0, area recovery of the 1.0 GHz part", section "The
closing run". Release 3.0's die is 143.208 x 100.440 um, which sign-off cuts into 15 by 11 windows, 165 in all.
Every draw passed the drc check with 3 of 3 items, and none had a marker outside the rules that stock blocks break
too.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC check
     - Markers, all in stock rules
     - Rules with markers
     - Windows not in an earlier draw
   * - default
     - pass
     - 9,780
     - 13
     - 36
   * - seed 2
     - pass
     - 9,651
     - 13
     - 27
   * - seed 3
     - pass
     - 10,833
     - 13
     - 12
   * - seed 4
     - pass
     - 9,561
     - 13
     - 12
   * - seed 5
     - pass
     - 10,521
     - 13
     - 6
   * - seed 6
     - pass
     - 11,105
     - 14
     - 6
   * - seed 7
     - pass
     - 10,827
     - 15
     - 5
   * - seed 8
     - pass
     - 10,420
     - 15
     - 3
   * - seed 9
     - pass
     - 9,957
     - 13
     - 2
   * - seed 10
     - pass
     - 10,208
     - 13
     - 3
   * - seed 11
     - pass
     - 10,251
     - 15
     - 2
   * - seed 12
     - pass
     - 10,227
     - 13
     - 6
   * - seed 13
     - pass
     - 10,364
     - 13
     - 1
   * - seed 14
     - pass
     - 10,110
     - 15
     - 2
   * - seed 15
     - pass
     - 10,942
     - 13
     - 2
   * - seed 16
     - pass
     - 10,685
     - 15
     - 1
   * - seed 17
     - pass
     - 11,140
     - 11
     - 0

``make drc-windows`` takes the grid from the die and counted the windows together. Its vote by cut centres, which
served releases 2.1 and 1.2, placed two windows of seed 6 on one square: one of them, under the SRAM row, holds one
row of cells that lies across its south edge, so most of its cuts have their centres in the square below. The
script now lets each via layer vote for the square of the middle of the box round its cuts, with the cut centres
breaking ties. On the runs of releases 2.1 and 1.2 it gives the same windows, run by run, as before.

.. list-table::
   :header-rows: 1

   * - Runs
     - Windows checked, together
   * - sign-off run (default draw)
     - 36
   * - with seeds 2 to 5
     - 93
   * - with seeds 6 to 10
     - 112
   * - with seeds 11 to 17
     - 126

Seed 17 drew no window that was new. The markers of each draw, by rule, are listed below from the run's
``drc/violations.txt``. A window that several draws checked counts in each of them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Default
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
     - Seed 8
     - Seed 9
   * - GATE.S.1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 28
     - 48
     - 44
     - 48
     - 40
     - 36
     - 74
     - 60
     - 42
   * - LIG.S.4-5
     - 1,971
     - 1,759
     - 2,038
     - 1,673
     - 1,761
     - 2,001
     - 1,736
     - 1,906
     - 1,694
   * - LIG.SDT.S.8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0
   * - M1.S.2
     - 2,024
     - 1,848
     - 2,127
     - 1,751
     - 1,855
     - 2,062
     - 1,867
     - 1,927
     - 1,757
   * - M4.S.3
     - 3
     - 6
     - 11
     - 5
     - 12
     - 9
     - 7
     - 8
     - 2
   * - M4.S.4
     - 3
     - 4
     - 9
     - 5
     - 6
     - 7
     - 7
     - 8
     - 2
   * - M4.S.5
     - 536
     - 577
     - 710
     - 563
     - 681
     - 682
     - 792
     - 685
     - 569
   * - M5.S.5
     - 48
     - 56
     - 58
     - 65
     - 90
     - 89
     - 74
     - 78
     - 65
   * - M8.S.8
     - 8
     - 8
     - 7
     - 9
     - 8
     - 9
     - 8
     - 9
     - 8
   * - V0.S.1
     - 45
     - 36
     - 47
     - 49
     - 40
     - 59
     - 59
     - 49
     - 34
   * - V1.S.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6
     - 6
     - 0
   * - V2.M3.AUX.2
     - 950
     - 958
     - 1,025
     - 997
     - 925
     - 1,026
     - 1,013
     - 951
     - 1,001
   * - V4.M5.AUX.2
     - 2,068
     - 2,060
     - 2,098
     - 2,162
     - 2,270
     - 2,264
     - 2,314
     - 2,094
     - 2,266
   * - V5.M6.AUX.2
     - 1,742
     - 1,918
     - 2,280
     - 1,850
     - 2,444
     - 2,431
     - 2,442
     - 2,248
     - 2,129
   * - V7.M8.AUX.2
     - 354
     - 373
     - 379
     - 384
     - 389
     - 419
     - 425
     - 388
     - 388
   * - All
     - 9,780
     - 9,651
     - 10,833
     - 9,561
     - 10,521
     - 11,105
     - 10,827
     - 10,420
     - 9,957

.. list-table::
   :header-rows: 1

   * - Rule
     - Seed 10
     - Seed 11
     - Seed 12
     - Seed 13
     - Seed 14
     - Seed 15
     - Seed 16
     - Seed 17
   * - GATE.S.1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 46
     - 64
     - 60
     - 32
     - 60
     - 40
     - 54
     - 32
   * - LIG.S.4-5
     - 1,819
     - 1,626
     - 1,830
     - 1,732
     - 1,613
     - 2,172
     - 1,659
     - 1,897
   * - LIG.SDT.S.8
     - 6
     - 9
     - 0
     - 0
     - 6
     - 0
     - 6
     - 0
   * - M1.S.2
     - 1,902
     - 1,708
     - 1,887
     - 1,829
     - 1,708
     - 2,252
     - 1,734
     - 1,982
   * - M4.S.3
     - 0
     - 10
     - 3
     - 8
     - 1
     - 7
     - 14
     - 0
   * - M4.S.4
     - 0
     - 10
     - 3
     - 6
     - 1
     - 7
     - 8
     - 0
   * - M4.S.5
     - 583
     - 634
     - 568
     - 641
     - 616
     - 550
     - 716
     - 675
   * - M5.S.5
     - 84
     - 99
     - 90
     - 72
     - 94
     - 58
     - 71
     - 95
   * - M8.S.8
     - 8
     - 8
     - 9
     - 9
     - 9
     - 8
     - 8
     - 8
   * - V0.S.1
     - 49
     - 49
     - 42
     - 29
     - 46
     - 50
     - 53
     - 45
   * - V1.S.4
     - 12
     - 18
     - 0
     - 0
     - 12
     - 0
     - 12
     - 0
   * - V2.M3.AUX.2
     - 995
     - 997
     - 1,018
     - 1,020
     - 979
     - 1,080
     - 1,133
     - 1,093
   * - V4.M5.AUX.2
     - 2,110
     - 2,206
     - 2,264
     - 2,248
     - 2,210
     - 2,308
     - 2,458
     - 2,342
   * - V5.M6.AUX.2
     - 2,212
     - 2,389
     - 2,049
     - 2,322
     - 2,336
     - 2,008
     - 2,305
     - 2,518
   * - V7.M8.AUX.2
     - 382
     - 424
     - 404
     - 416
     - 419
     - 402
     - 454
     - 453
   * - All
     - 10,208
     - 10,251
     - 10,227
     - 10,364
     - 10,110
     - 10,942
     - 10,685
     - 11,140

GATE.S.1 (11 markers, in seed 6), LIG.SDT.S.8 (33 markers) and V1.S.4 (66 markers, both in seeds 7, 8, 10, 11, 14
and 16) show up only in windows that the default draw did not reach. Sign-off counts them among the rules that
stock blocks break too.

The 39 windows that no draw reached are listed by column and row. Thirty-two lie over the SRAM row, which spans
columns 2 to 12 and rows 6 to 10:

- column 3, rows 7, 9 and 10, and column 4, rows 6 to 10
- column 5, rows 7 to 10, column 6, rows 6 to 8 and 10, and column 7, rows 8 to 10
- column 8, rows 7 to 9, column 9, rows 6, 7 and 10, and column 10, rows 6 to 8 and 10
- column 11, rows 7 and 8, and column 12, row 6

The other seven are (0, 8), (0, 9) and (0, 10) in the northwest corner, (11, 4) in the middle of the address path,
and (14, 5), (14, 6) and (14, 7) on the east edge by the tap pins. These windows stay unchecked by the deck.

Release 4.0
-----------

The same sixteen draws, with seeds 2 to 17 at two threads each and three at a time, ran on release 4.0's final
layout, the layout of the RTL frozen at a46f826 as the closing ``make signoff-4.0`` at 6f855cc built it, with the
inputs that ``make signoff-4.0`` gives the whole sign-off::

    signoff run signoff/tmu_4_0.toml --only drc --seed N -j 2 -D source=build/parity/source \
      -D layout=build/parity/flow/final.def -D gds=build/parity/flow/final.gds -D synth=build/parity/synth/tmu.v \
      -D start=build/area/flow/final.def --out FOLDER

Each took 10 to 14 minutes beside a ``make signoff`` of the seven layouts. The default draw is the closing run's.
Release 4.0's die is 147.096 x 102.600 um, which sign-off cuts into 15 by 11 windows, 165 in all. Every draw passed
the drc check with 3 of 3 items, and none had a marker outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC check
     - Markers, all in stock rules
     - Rules with markers
     - Windows not in an earlier draw
   * - default
     - pass
     - 12,208
     - 13
     - 36
   * - seed 2
     - pass
     - 12,306
     - 12
     - 27
   * - seed 3
     - pass
     - 11,923
     - 16
     - 14
   * - seed 4
     - pass
     - 10,923
     - 13
     - 11
   * - seed 5
     - pass
     - 12,903
     - 12
     - 7
   * - seed 6
     - pass
     - 12,878
     - 16
     - 3
   * - seed 7
     - pass
     - 11,775
     - 16
     - 5
   * - seed 8
     - pass
     - 12,441
     - 13
     - 4
   * - seed 9
     - pass
     - 11,519
     - 13
     - 2
   * - seed 10
     - pass
     - 10,923
     - 15
     - 5
   * - seed 11
     - pass
     - 12,599
     - 13
     - 1
   * - seed 12
     - pass
     - 12,801
     - 12
     - 6
   * - seed 13
     - pass
     - 12,485
     - 13
     - 1
   * - seed 14
     - pass
     - 11,776
     - 12
     - 2
   * - seed 15
     - pass
     - 12,765
     - 13
     - 1
   * - seed 16
     - pass
     - 13,051
     - 13
     - 2
   * - seed 17
     - pass
     - 12,449
     - 15
     - 0

``make drc-windows`` counted 127 of the 165 windows checked together. GATE.S.1 (55 markers), LIG.SDT.S.8 (14) and
V1.S.4 (20) show up only in seeds 3, 6, 7, 10 and 17, in windows that the default draw did not reach, as in release
3.0. Sign-off counts them among the rules that stock blocks break too.

The 38 windows that no draw reached, by column and row: 29 lie over the SRAM row, which spans columns 2 to 12 and
rows 6 to 10 ((3, 7), (3, 9), (3, 10), (4, 7) to (4, 10), (5, 7) to (5, 10), (6, 7), (6, 8), (6, 10), (7, 8) to
(7, 10), (8, 7) to (8, 9), (9, 7), (9, 10), (10, 6) to (10, 8), (10, 10), (11, 7), (11, 8) and (12, 6)). The other
nine are (0, 9) and (0, 10) in the northwest corner, (3, 0), (4, 0), (8, 0) and (14, 0) along the south edge,
(11, 4) in the middle of the address path, and (14, 5) and (14, 7) on the east edge by the tap pins. These windows
stay unchecked by the deck.
