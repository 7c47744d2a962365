R37: release 1.6, clean checkout of commit 79696df
==================================================

Release 1.6 is commit 79696df. On a clean clone of it, with an empty
``build/`` and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from the RTL of its commit, ran the ECO of release 1.1
and the metal fix of release 1.2 and judged that layout, and built and
judged the 1.2 GHz grade, the four-lane derivative and the low-power level
from ``rtl/``, each with the release bars and its own checks. It took 97
minutes and ended with exit status 0.

A first release run of commit a8fc8a1 was stopped after 61 minutes: the
own proofs of releases 1.2 and 1.4 against their predecessors failed,
because the release proof refuses a box module whose file differs from the
reference, and the define's blocks now stand in the builder, the scaler and
the predictor (``release_rtl.sh: drava_builder.v differs, but its module is
a box of the proof``). Commit 79696df runs those proofs on the copy of
``rtl/`` without the define's blocks that release 1.6's own proof reads.

Every final DEF equals the one judged before, byte for byte:

========================  ===============================  ====================
Level                     Final DEF                        SHA-256, first bytes
========================  ===============================  ====================
release 1.0               ``build/flow/final.def``         c7f37e20fd98d266
release 1.1               ``build/eco/final.def``          d64a8a3a0f606163
``drava``, release 1.2    ``build/metal/final.def``        b9f09e3d721281ae
``drava_1200``            ``build/flow_1200/final.def``    63ef99c090057067
``drava_l4``              ``build/flow_l4/final.def``      485ef271d3dfbb20
``drava_lp``              ``build/flow_lp/final.def``      cfe62aa762760875
========================  ===============================  ====================

Verdicts
--------

::

    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four levels are signed off with the release bars and nothing open, and
every own check of each passed. The low-power level's figures are those of
R35 (setup_slack_ns=0.034505, hold_slack_ns=0.003132, power_mw=54.112), and
its record check passed on them. The proofs of release 1.1 against 1.0, 1.2
against 1.1, and ``rtl/`` without the lane-count and without the low-power
define against 1.2 ended EQUIVALENT and their controls NOT-EQUIVALENT, and
the final netlists of the three levels built from ``rtl/`` are EQUIVALENT to
it. The clock-gate check passed on all 13 bench runs and failed, as it
must, on each of its four fault patches. The scan shift passed on every
chain of the four levels, and the clock reports stayed within 350 and 80 ps
at SS, TT and FF.

The DRC deck of each level ran on its default sample of 10 um windows. On
the low-power level a second draw (``--only drc --seed 31``, on the same
final DEF in the session's build folder) was clean too; the rest of each die
was not checked.
