R27: sign-off of the three levels
=================================

This run judged the three levels of release 1.4 in this session's build
folder: the 1.0 GHz layout of release 1.2, rebuilt through its ECO chain
(final DEF b9f09e3d..., as in R16), the 1.2 GHz grade of R25 (final DEF
ac9d93b9...) and the four-lane derivative of R25 (final DEF 99759c91...),
each with the sign-off command and the project's own checks of ``make
signoff-1000``, ``signoff-1200`` and ``signoff-l4``. The grade's and the
derivative's layouts were built twice, in two build folders, with the same
final DEFs. It was not a clean checkout; the release run follows.

Verdicts
--------

::

    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL drava_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL drava_l4 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's record check failed on its new figures, which the layout of R25
changed::

    fail setup_slack_ns: 0.00604, recorded as 0.046301 (within 0.0167)
    fail wire_length_um: 3.3345e+05, recorded as 3.2384e+05 (within 6.48e+03)

and ``runs/signoff.csv`` had no row for the derivative. Both were recorded
with ``--record`` on the checks that give the figures (slack, routing, power,
placement and size for the grade; bench, size, placement, routing, power,
slack, constrained and exceptions for the derivative).

The derivative's open items are its ``core_reset`` run (R23), in the bench
and in gate-level simulation on both netlists, and coverage and mutants,
which the command counts only while every run passes::

    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed

``make four-lane-function`` ran the command's design, bench, coverage and
mutants checks on the eleven other runs::

    PASS  coverage     3 of 3 items passed
       lines pass 99.38 % (at least 90), 802 of 807 covered
       branches pass 99.189 % (at least 90), 367 of 370 covered
    PASS  mutants      2 of 2 items passed
       all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
       control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The five lines and three branches left are those of accesses in core reset
and of the reset synchronizer's test bypass, which the ``core_reset`` run
reaches.

Figures
-------

=================================  ===============  ===============  ===============
Figure                             ``drava``        ``drava_1200``   ``drava_l4``
=================================  ===============  ===============  ===============
setup, SS                          +46.4 ps         +6.0 ps          +32.4 ps
hold, FF                           +9.9 ps          +5.5 ps          +7.2 ps
scan shift setup, SS               +52.5 ps         +70.7 ps         +148.2 ps
port skew, SS                      15.6 ps          19.0 ps          18.2 ps
IR drop VDD / VSS                  1.01% / 1.22%    1.07% / 1.36%    1.01% / 1.30%
power, workload at TT              78.65 mW         89.11 mW         70.62 mW
cycles a 16x16 CU                  2,155            2,155            4,295
placed cells                       53,134           52,373           40,313
wire length                        325,371 um       333,449 um       279,720 um
DRC, router violations, LVS        0, 0, pass       0, 0, pass       0, 0, pass
=================================  ===============  ===============  ===============

The grade's worst setup path is an input port path, ``win_data[118]`` into
``u_predictor.u_window_store.u_window_fifo.entries[0][118]``, with six hold
buffers behind the port (R25). The derivative's is inside a horizontal
filter lane. The DRC deck ran on a sample of 10 um windows of each die (75
of 374 for the derivative), as in every run.

Own checks
----------

Every own check of the three levels passed in the end. Three failed first:

* The views check of release 1.2 failed on the unread AHB inputs, whose
  models have no timing checks, because ``scripts/check_views.py`` read the
  allowed unread inputs from the level's own file, which now includes them
  from ``signoff/common.toml``. It now follows the included files (commit
  c0ef50b) and passed, and each level's views check reads its own
  configuration.
* The scan shift check of release 1.2 found no chains in the ECO's scan log,
  ``build/eco/logs/1_patch.log``. A call of ``make DRAVA_LANES=4 vt-mix``
  earlier in the session had taken the 1.2 netlist as its default, rebuilt
  the ECO's first stage under the derivative's settings, failed in it, and
  left its log. The ECO's stages now refuse to run under another level's
  settings and depend on the 1.0 layout by its own folder (commit cb1c2f8),
  and the default netlists of the vt mix and power follow the level. The ECO
  was rebuilt, with the same final DEFs, and the check passed.
* The derivative's clock report refused its 8,195 sinks, because the script
  expected more than 10,000 as a guard against a lost part of the tree. The
  bound is now a setting, 8,000 for the derivative, and the report passed::

    SS       8195     212.2     219.7     240.8      28.6  236-241
    TT       8195     157.5     164.2     181.9      24.4  176-182
    FF       8195     125.7     133.5     150.2      24.4  143-150
    clock report: insertion delay and skew within 350 and 80 ps at SS, TT, FF

The proof of ``rtl/`` with the lane-count define unset against release 1.2
(``make lanes-rtl-equivalence``) passed in ``make signoff-1000``, and its
control was found.
