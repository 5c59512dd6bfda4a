Floorplan check on a damaged database
=====================================

scripts/check_floorplan.py was run on a copy of the place1 database in which
u_wave1 was turned from MX to R0 and moved 60 um north, and the pin
adc_data[5] was moved to the north edge at x = 500 um. The copy was written by
a scratch script under build/ and is not kept.

::

   FAIL utilization: 59.2% (cells 505909 um2, macros 381980 um2, core 1500625 um2) (target 52.0 +/- 5.0%)
   FAIL macro u_wave1 orientation: R0 (target MX)
   FAIL macro u_wave1 band: y 347.28 to 484.25 um (target 287.0 to 424.0 +/- 5.0)
   FAIL rows in macro keep-outs: 16 (target 0)
   FAIL cells in macro keep-outs: 1380 (target 0 within 10.0 um east/west and 3.78 um north/south)
   FAIL sram output registers at their pins: 60 near, 85 away (target within 40.0 um on the side the pins face)
     pin adc_data[5] at 500.10 1439.00
   FAIL pins on their edge: 81 south, 144 north, 1 misplaced (target south set within 600.0 um of the middle, the rest north)
   FLOORPLAN FAIL: 29 of 36 checks met

The script exited with 1. A database path that does not exist gives
``FAIL inputs: ... does not exist`` and exit 1. The undamaged place1 database
fails two checks, both true misses: utilization on the planned outline, and
the SRAM output registers, because its placement put buffers between some
wave and template outputs and their registers (ccp_channel_place4).

The utilization bar is 52% +/- 5 points of the core, with cells and macros
counted. The check reads a database from global placement or detailed
placement, before the clock tree and hold repair, which add about 4 points
(ccp_channel_route1), so the bar is wider than the target's own tolerance.

Before-and-after:

.. list-table::
   :header-rows: 1

   * - Database
     - Checks met
     - Exit
   * - place1
     - 34 of 36
     - 1
   * - place1 with u_wave1 and adc_data[5] moved
     - 29 of 36
     - 1
   * - missing file
     - 0
     - 1

The check was not yet run on a routed database, so the test for signal wires
above Metal5 has only seen nets without wires.
