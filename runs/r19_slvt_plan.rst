R19: SLVT plan, and the pins that moved
=======================================

The second layout of ``drava_1200`` added the SLVT plan (``flow/slvt.tcl``):
after the setup repair of placement, of the clock tree and of global routing,
every logic cell of a path below 30 ps swaps to its SLVT twin, worst path
first, within a budget of 3,000 cells, while repair itself may not pick SLVT.
It was built with ``make GRADE=1200 final`` from the working tree before
commit 5f55664, with the grade's own pin placement still, and judged by the
sign-off command (``signoff run signoff/drava_1200.toml -j 8``).

The swaps
---------

::

    slvt: place round 1, 128 paths under 30 ps, 1237 cells swapped, 1237 slvt cells of a budget of 3000
    slvt: place round 2, 7 paths under 30 ps, 101 cells swapped, 1338 slvt cells of a budget of 3000
    slvt: cts round 1, 401 paths under 30 ps, 2140 cells swapped, 2368 slvt cells of a budget of 3000
    slvt: cts round 3, 6 paths under 30 ps, 0 cells swapped, 2450 slvt cells of a budget of 3000
    slvt: route round 3, 4 paths under 30 ps, 0 cells swapped, 2534 slvt cells of a budget of 3000

Of the 1,338 placement swaps only 228 were left when the clock-tree stage
swapped again: its setup repair, barred from SLVT, had sized the rest back to
RVT or LVT. The final netlist held 2,531 SLVT cells of 54,352 (4.7%) and
5,086 hold buffers.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup SS    Hold FF     R18 setup   R18 hold
=========================  ==========  ==========  ==========  ==========
clock tree and repair      +9.1        +15.0       -13.7       +15.0
global route               +12.5       +0.5        -5.1        -0.9
repaired on global routes  +16.7       +15.0       +9.0        +15.0
final                      +15.2       +12.7       +12.3       +14.6
=========================  ==========  ==========  ==========  ==========

Sign-off
--------

The sign-off run passed every check of the layout but two::

    PASS  slack        42 of 42 items passed, 216 s
    FAIL  frozen       3 of 4 items passed, 204 s
            fail pins: 312 changes: ahb_haddr[0] (was M7 78.72 0.0 78.752 0.069, is M7 72.0 0.0 72.032 0.069), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for drava_1200: run once with --record, and commit it
    figures: ... power_mw=89.125 period_ns=0.833 setup_slack_ns=0.017651 hold_slack_ns=0.01058 ...
    SIGNOFF FAIL drava_1200 (not signed off): 28 passed; failed: frozen, record

Setup was +17.7 ps, at ``win_valid`` into the window fill queue, and hold
+10.6 ps at FF. The frozen table holds the grade's ports, pins, pin order and
outline to the layout of release 1.2. The pin placer of the floorplan had
spread the AHB, fill, result and scan interfaces by the grade's own netlist
and moved 312 pins by up to 7.4 um, with layers and order unchanged.

Fixes for the next run
----------------------

* The floorplan takes the pin shapes of the release 1.2 layout one for one
  (``flow/pins_release_1_2.tcl``, written by ``scripts/pins_from_def.py``
  from its final DEF).
* A swapped cell is kept from later repairs (dont_touch), so that the
  placement swaps stay and the budget is spent once.
* The record row comes with the first sign-off of the final layout.
