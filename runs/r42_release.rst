R42: release run of commit 5b50d9e, release 1.8
================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 5b50d9e,
with an empty build folder and an empty home, took 79 minutes and ended
with exit code 0. Commit 5b50d9e is commit d28f4fa of run R41 with the
derivative on the pin shapes of its layout of releases 1.5 to 1.7 and the
rounds of ``hresetn_split`` with two edges of ``hresetn``. The sign-off
command gave::

    SIGNOFF PASS drava: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on every level: the equivalence of each final netlist
with ``rtl/``, the proof of ``rtl/`` against release 1.7 and its control, the
own mutants of the statistics and the flag, the views and their check, the
encoder harness and its input test, the pins against the released layouts
and the LEF pins of the grade and the low-power level against ``drava``'s,
the reset and read-latency simulations, the register handshake benches and
their control, the clock-gate check of ``drava_lp`` and its controls, scan
shift, the SLVT and utilization check, the clock report and the floorplan
check. The summaries of the sign-off command are in
``runs/signoff/drava_summary.txt`` and beside it for the other levels.

The final DEFs of ``drava``, ``drava_1200`` and ``drava_lp`` equal those of
run R41 byte for byte (first eight hex digits of SHA-256): ``f97b114a``,
``4573f1cd`` and ``30aff576``. The derivative's is ``fd9c2cee``, and ``make
check-release-pins`` found its 648 pin shapes and its die those of its
layout of releases 1.5 to 1.7.

The register handshake benches passed on ``rtl/`` and failed on it without
the release 1.8 patch, as they must, at every level that runs them::

    short_reset at 1.0 ns: BENCH PASS (exit 0)
    short_reset at 0.833 ns: BENCH PASS (exit 0)
    hresetn_split at 1.0 ns: BENCH PASS (exit 0)
    hresetn_split at 0.833 ns: BENCH PASS (exit 0)
    unpatched_short_reset at 1.0 ns: BENCH FAIL (exit 0)
    unpatched_short_reset at 0.833 ns: BENCH FAIL (exit 0)
    unpatched_hresetn_split at 1.0 ns: BENCH FAIL (exit 0)
    unpatched_hresetn_split at 0.833 ns: BENCH FAIL (exit 0)

On the RTL without the patch the sweep of ``short_reset`` found 176 writes
that executed after a core reset and 121 refusals that set
STATUS.RECIP_REFUSED late at 1.0 ns, and 323 and 180 at 0.833 ns, and every
round of ``hresetn_split`` read a register value that no completed write had
written. ``make handshake-rtl-equivalence`` proved ``rtl/`` equal to release
1.7 from reset with the crossing's reset and the load term taken back, and
its control ended NOT-EQUIVALENT.

==========================  ===================  ===================  ===================  ===================
Sign-off figure             ``drava``            ``drava_1200``       ``drava_l4``         ``drava_lp``
                            1.7, 1.8             1.7, 1.8             1.7, 1.8             1.7, 1.8
==========================  ===================  ===================  ===================  ===================
setup at SS (ps)            +46.4, +33.4         +36.5, +40.1         +32.3, +38.8         +34.5, +35.4
hold at FF (ps)             +9.9, +4.8           +3.2, +4.7           +3.1, +3.3           +3.1, +4.6
flat hold at FF (ps)        +7.42, +1.48         +3.12, +3.31         +3.06, +2.72         +1.19, +2.21
power, workload, TT (mW)    78.65, 78.33         89.06, 88.91         70.59, 70.57         54.11, 54.16
placed cells                53,134, 50,155       51,226, 51,747       39,696, 39,379       51,312, 51,016
hold buffers                4,440, 1,484         1,569, 1,948         1,691, 1,589         1,947, 2,104
clk mean arrival, SS (ps)   222.9, 235.2         215.8, 224.8         219.4, 217.0         243.7, 234.8
IR drop, worst rail         1.22%, 1.21%         1.36%, 1.59%         1.30%, 1.30%         0.82%, 0.87%
==========================  ===================  ===================  ===================  ===================

The hold at FF of every level rose with the 5 ps margin of the scan data
inputs. Flat in the harness the worst hold of ``drava`` at FF is +1.48 ps,
from the scan input ``scan_in[2]`` into the first flop of its chain, whose
budget counts from the encoder's register at the mean arrival: its flat loss
is 3.27 ps, and the 4.75 ps of sign-off keeps it and 1 ps. The mean arrival
of ``clk`` moved by up to 12.3 ps a level, which the integration notes give the
encoder to rebalance. ``runs/signoff/`` holds the worst-path excerpts of this
run.

Not checked: the sign-off DRC checks sampled 83 of the die's 414 windows of
``drava``, the grade and the low-power level, and 75 of the derivative's 374. The handshake benches did not run in the sign-off bench check, which
holds the twelve runs of the main bench. The sign-off counted the port-only
bench for coverage and mutants, and not with the release bars.
