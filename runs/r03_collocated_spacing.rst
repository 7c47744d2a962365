R3: M4 spacing at the collocated banks
======================================

The first detailed route ended with four M4 spacing violations at
(13.23, 124.32) and (22.25, 124.32) um that no further pass removed. In the
first floorplan the two rows of collocated banks touched. ``rd_out[0]`` of
each upper bank lies 48 nm above its south edge, and M4 needs 72 nm from
that pin to the wide obstruction of the bank below, so any wire onto the
pin broke the rule.

The lower row now stands one 0.432 um step lower (``collocated_row_gap``),
and the keep-out and pin regions start from the lowest macro edge.
Mirroring the upper banks instead put 158 macro pins off the M4 tracks and
was dropped. With the gap the router reached 0 violations in six passes.

The layout tool also warned that three pairs of macros touched back to
back, so banks that meet without pins now stand 0.864 um apart
(``macro_gap``, R5).
