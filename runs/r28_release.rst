R28: release 1.4, clean checkout of commit 883882f
===================================================

Release 1.4 is commit 883882f. On a clean clone of it, with an empty
``build/`` and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from the RTL of its commit, ran the ECO of release 1.1
and the metal fix of release 1.2 and judged that layout, built the 1.2 GHz
grade and the four-lane derivative from ``rtl/`` and judged them, each with
the release bars and its own checks, the derivative beside the other two.
It took 110 minutes (109 min 47 s). A CI run of commit 301344a shared
its first minutes (37 steps passed, and ``check-sources`` failed on the new
``tb/pending``, which commit 883882f leaves out of that comparison).

Every final DEF equals the one of R27, byte for byte:

========================  ===============================  ====================
Level                     Final DEF                        SHA-256, first bytes
========================  ===============================  ====================
release 1.0               ``build/flow/final.def``         c7f37e20fd98d266
release 1.1               ``build/eco/final.def``          d64a8a3a0f606163
``drava``, release 1.2    ``build/metal/final.def``        b9f09e3d721281ae
``drava_1200``            ``build/flow_1200/final.def``    ac9d93b9c896ba36
``drava_l4``              ``build/flow_l4/final.def``      99759c9125e53e34
========================  ===============================  ====================

Verdicts
--------

::

    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL drava_l4 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

``drava`` and ``drava_1200`` are signed off with the release bars and
nothing open, and every own check of both passed. The derivative is not
signed off: the release bars admit no open item, so its ``core_reset`` run
(R23) fails bench and gate-level simulation, and coverage and mutants cannot
count while it fails. Every other check of the derivative passed, its record
check among them, and every own check of the derivative passed (equivalence
of the final netlist, views and their check, four-state reset, read latency
of seven cycles, scan shift of every chain, targets, clock report and
floorplan).

The make run ended with exit status 2, from the derivative's sign-off
command alone::

    make[1]: *** [Makefile:386: signoff-l4] Error 1
    make: *** [Makefile:352: signoff] Error 1

The grade's LEF equals that of release 1.2 in outline and in all 650 pins
(``compare-lef: outline and 650 pins (648 signal) equal``), and the frozen
check held its ports, pins, pin order and outline to the 1.2 layout. The
proofs of release 1.1 against 1.0, 1.2 against 1.1 and ``rtl/`` without the
lane-count define against 1.2 ended EQUIVALENT, and their controls
NOT-EQUIVALENT.

The timing excerpts of the three levels (``make timing-excerpts``, run in
the clone with relative paths) are byte for byte those of R27, and the
summaries in ``runs/signoff/`` are the sign-off command's own lines of this
run. The DRC deck of each level ran on a sample of 10 um windows; the rest
of each die was not checked.
