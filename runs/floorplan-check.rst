Floorplan check on a bad input
==============================

The floorplan check must be seen to fail. We took the placed database of the first placement, turned the westmost
SRAM from MY to R0 so that its pins face west, away from its partner, and ran the check on the copy::

    make check-floorplan CHECK_DB=build/flow/bad/flipped_sram.odb

It failed on three items and exited with an error::

    FAIL   sram-orientation       pairs face each other (west MY, east R0): R0 R0 MY R0 MY R0 MY R0
    FAIL   sram-channel           pin channel of 6.048 um in each pair
    FAIL   pin-sides              87 pins off their edge {fill_block[0] (north)} {fill_block[1] (north)} ...
    check-floorplan: 3 misses

Turning the SRAM about its origin also moves it east by its own width, from x 36.80 to 45.16 um, across the pin
channel and onto its partner, so the channel check fails too. The west end of the row then lies at 45.16 um, and the
grant and fill pins west of it stand outside the row, which the pin check reports as well. The same check passes on the unchanged database, with all 19 items.

Supply pins
-----------

The power grid check of the flow looks at the straps only, so a cell whose supply pin is on no net passed placement.
The floorplan check now also holds every cell's supply pins to a net. On a copy of the placed database of 8b2b7b1
with the ground pins of three cells taken off their net, it failed and exited with an error, and it passes on the
unchanged database::

    FAIL   supply-pins            3 cell supply pins on no net _0657_/VSS _0658_/VSS _0659_/VSS
    check-floorplan: 1 misses
