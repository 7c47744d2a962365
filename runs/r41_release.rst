R41: the layouts of release 1.8, and the release run of commit d28f4fa
======================================================================

Release 1.8 changes the RTL of every level (``eco/1.8/``), so each level was
laid out again from ``rtl/``, which takes the flow about two minutes a level,
and signed off with every own check on the working tree before the commit.
These runs found three faults that commit d28f4fa mends:

* The crossing's reset first took ``rst_async_n`` as a synchronous term
  beside ``core_reset``, and the sign-off crossing check refused it::

      fail reset/rst_n: rst_n to crossing_count[0]: stage 1 of 2 (crossing_count[0]) must feed one flip-flop of its own clock and nothing else

  The count now starts from ``core_reset``, so ``crossing_reset`` rises one
  cycle after it and falls 12 cycles after it, as before.
* In the grade the clock-tree stage's setup repair took out the buffer that
  placement had given ``res_ready``, and the sign-off electrical check
  refused the layout::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

  Setup repair now takes out no buffer in any stage. The flow's setup at SS
  moved from +42.3 to +26.9 ps in ``drava`` and from +19.5 to +26.3 ps in
  the grade, and every port kept its buffer.
* The record check refused the cell area of ``drava``, 2.8% under the
  recorded 8,464.5 um2. ``runs/signoff.csv`` takes the size and placement
  figures of the new layouts (``--only size,placement --record``). Its
  slack, power and wire figures stay those of earlier records, within the
  check's 2%.

``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of commit
d28f4fa. The sign-off command gave SIGNOFF PASS for the four levels with the
release bars and nothing open::

    SIGNOFF PASS drava: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its final DEFs equal those of the working tree byte for byte, and the own
checks of ``drava`` and ``drava_l4`` passed in it. The run was stopped during
the own checks of the grade and the low-power level, because the derivative's
pins had moved:
its pins are placed by the floorplan's groups within its edges, not taken
from a released layout, and the new layout put four groups elsewhere along
their edges than release 1.7's, which an encoder placed against release 1.7
would have to route again.

===================  ======================  ======================
Pin group            release 1.7             R41
===================  ======================  ======================
window fill (north)  x 106.70 to 142.29 um   x 109.26 to 144.85 um
result (east)        y 13.52 to 30.16 um     y 20.43 to 37.07 um
scan (south)         x 32.72 to 37.07 um     x 31.44 to 35.79 um
AHB (south)          x 92.88 to 115.15 um    x 95.18 to 117.46 um
===================  ======================  ======================

The derivative's floorplan now takes the pin shapes of its layout of
releases 1.5 to 1.7, written from that layout's final DEF, which commit
7db3fa4 rebuilt byte for byte (``485ef271``), and ``make check-release-pins``
holds its final DEF to them and to its die (commit 39a02aa). The design
review of the change (rows H1 to H3 of the design review) added two edges of
``hresetn`` to the interface and rounds to ``hresetn_split`` (commit 5b50d9e),
which run R42 judged.
