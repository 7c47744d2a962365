R11: release 1.0
================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
cce4249, in an empty build folder with the locked files beside the
checkout. It rebuilt the design from the RTL to GDS, ran the sign-off
command with the release bars, proved the placed and the final netlist equal
to the RTL, wrote the hand-off views from the routed database that the
sign-off command judged, checked them, and ran every own check. It took
29 minutes on 15 cores and ended with exit status 0::

    PASS  drc          3 of 3 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1402 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drava: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: the project has no pending list, and the release bars
failed nothing. The whole summary is in ``signoff/drava_summary.txt``. The
final DEF had the same SHA-256 as that of R10
(``c7f37e20fd98d2667a9b604c19152f5cc9ae6fe782deac450e77fc0a94c01354``), and
every figure of the report equalled R10's except the simulator's run time,
so the figures of the R10 record and the integration notes hold for the
release. The worst setup and hold paths were the same, line for
line, as the excerpts beside this record.

The own checks gave the same results as in R10: both equivalence jobs
EQUIVALENT, ``check views: pass`` with both bad constraint files refused,
the scan shift through all eight chains (3,286 shift cycles), the four-state
reset simulation, a read latency of 7 cycles, SLVT 0 of 52,153 cells and
48.61% utilization, insertion delay and skew within their limits at SS, TT
and FF, and the floorplan check with its turned macro and split bus refused.
The views' GDS is the flow's final GDS, which the sign-off drc and lvs checks
found equal to the database.

Commit cce4249 is release 1.0 and carries the annotated tag ``v1.0``. What
stays open or unchecked is listed in the README, in section Release 1.0 of
Drava releases and in the R10 record.
