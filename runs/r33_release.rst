R33: release 1.5, clean checkout of commit d2dd5fa
==================================================

Release 1.5 is commit d2dd5fa. On a clean clone of it, with an empty
``build/`` and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from the RTL of its commit, ran the ECO of release 1.1
and the metal fix of release 1.2 and judged that layout, built the 1.2 GHz
grade and the four-lane derivative from ``rtl/`` and judged them, each with
the release bars and its own checks, the derivative beside the other two.
It took 98 minutes (97 min 38 s) and ended with exit status 0.

Every final DEF equals the one of R32, and release 1.2's those of R16 and
R28, byte for byte:

========================  ===============================  ====================
Level                     Final DEF                        SHA-256, first bytes
========================  ===============================  ====================
release 1.0               ``build/flow/final.def``         c7f37e20fd98d266
release 1.1               ``build/eco/final.def``          d64a8a3a0f606163
``drava``, release 1.2    ``build/metal/final.def``        b9f09e3d721281ae
``drava_1200``            ``build/flow_1200/final.def``    63ef99c090057067
``drava_l4``              ``build/flow_l4/final.def``      485ef271d3dfbb20
========================  ===============================  ====================

Verdicts
--------

::

    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three levels are signed off with the release bars and nothing open, and
every own check of each passed. The derivative passed every bench run at
four lanes, ``core_reset`` among them, gate-level simulation on both
netlists (24 of 24 items), coverage (807 of 807 lines, 370 of 370 branches)
and mutants (30 of 30, and 19 of 20 control mutants). The grade's record
check passed on the figures recorded in R32, and the derivative's on those
of R27, within 2%. The sign-off figures are those of R32::

    drava       setup_slack_ns=0.04638  hold_slack_ns=0.009892  power_mw=78.654
    drava_1200  setup_slack_ns=0.036474 hold_slack_ns=0.000865  power_mw=89.059
    drava_l4    setup_slack_ns=0.032295 hold_slack_ns=0.003061  power_mw=70.595

The frozen checks held release 1.2 to release 1.1 (16 of 16 items) and the
grade's ports, pins, pin order and outline to release 1.2 (4 of 4), and the
grade's LEF equals release 1.2's in outline and in all 650 pins. The proofs
of release 1.1 against 1.0, 1.2 against 1.1 and ``rtl/`` without the
lane-count define against 1.2 ended EQUIVALENT and their controls
NOT-EQUIVALENT, and the final netlists of the grade and the derivative are
EQUIVALENT to ``rtl/``. The scan shift passed on every chain of the three
levels, and the clock reports stayed within 350 and 80 ps at SS, TT and FF.

The timing excerpts of the three levels (``make timing-excerpts``, run in
the clone with relative paths) are byte for byte those committed from R16
and R32, and the summaries in ``runs/signoff/`` are the sign-off command's
own lines of this run. The DRC deck of each level ran on its default sample
of 10 um windows (83 of 414, 83 of 414 and 75 of 374), the draws of R32
with it; the rest of each die was not checked.
