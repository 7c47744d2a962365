R40: release run of commit 71e205b
==================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 71e205b,
with an empty build folder and an empty home, took 86 minutes and ended with
exit code 2.

The sign-off command gave SIGNOFF PASS with the release bars and nothing
open for all four levels::

    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on every level, the encoder harness and its input test
among them, but one. The grade's scan shift check failed::

    scan-shift: FAIL scan log .../build/flow_1200/hold_eco/logs/3_scan.log is missing (give --scan-log none to skip it)

The check reads the chains from the scan stage's log beside the netlist that
it is given, and the grade's final netlist now lies in the hold ECO's folder.
Commit 7db3fa4 gives the check the log of the grade's scan stage. On this
run's build the check then passed (``scan-shift: PASS``, every chain shifted),
and the test that it refuses a flop without scan passed too.

The final DEFs of the earlier releases were rebuilt byte for byte (first
eight hex digits of SHA-256): release 1.0 ``c7f37e20``, 1.1 ``d64a8a3a``, 1.2
``b9f09e3d``, the grade of 1.5 and 1.6 ``63ef99c0``, the derivative
``485ef271`` and the low-power level ``cfe62aa7``. The grade's hold ECO gave
``99d9ede7``, the same as in run R39.

==========================  =========  ==============  ============  ============
Sign-off figure             ``drava``  ``drava_1200``  ``drava_l4``  ``drava_lp``
==========================  =========  ==============  ============  ============
setup at SS (ps)            +46.4      +36.5           +32.3         +34.5
hold at FF (ps)             +9.9       +3.2            +3.1          +3.1
power, workload at TT (mW)  78.65      89.06           70.59         54.11
placed cells                53,134     51,226          39,696        51,312
IR drop, worst rail         1.22%      1.36%           1.30%         0.82%
==========================  =========  ==============  ============  ============

The grade's hold ECO left its setup and power as they were to 0.01 mW, and
its hold at FF rose from +0.9 to +3.2 ps, on the scan hop
``u_hfilter.sum[14]`` to ``u_vfilter.tap2[5]`` between lanes, the same path
and slack as in the harness alone. ``runs/signoff/drava_1200/`` holds the
excerpts of this run. The sign-off figures of ``runs/signoff.csv`` were not
recorded again, and the record check passed on the grade's earlier ones,
within 2% of the period.
