R35: sign-off of the low-power level
====================================

This run judged the layout of R34 without power recovery (final DEF
``cfe62aa7...``) in this session's build folder with the sign-off command and
the project's own checks of ``make DRAVA_LOW_POWER=1 signoff-lp``. It was not
a clean checkout; the release run follows.

Verdict
-------

::

    SIGNOFF FAIL drava_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for drava_lp: run once with --record, and commit it

The level had no recorded figures yet. They were recorded with ``--record``
on the checks that give them (bench, size, placement, routing, power, slack,
exceptions and constrained), in a run of their own. Every own check passed:
equivalence of the final netlist with the gated RTL (EQUIVALENT), the views
and their checks, the LEF's outline and 650 pins against release 1.2, the
four-state reset check and the read latency with the define, the clock-gate
check and its four controls, the scan shift through all eight chains, the
target check (no SLVT cell, 48.5% utilization), the clock report and the
floorplan check.

::

    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
       total 54.11 mW on the run test=workload, mode func, corner TT
    PASS  goals        3 of 3 items passed
       power_mw 54.112 (at most 58)
    PASS  clocks       16 of 16 items passed
       port_skew/func/SS/clk 0.020304 ns (at most 0.05), ... 0 of 1770 port registers over
    PASS  ir           2 of 2 items passed
       drop/VDD 0.81857 % (at most 3)
       drop/VSS 0.626 % (at most 3)
    PASS  coverage     3 of 3 items passed
       lines 99.753 % (at least 90), 808 of 810 covered
       branches 97.838 % (at least 90), 362 of 370 covered
    PASS  mutants      2 of 2 items passed
       all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
       control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Seven of the eight branches left uncovered are the ``else`` of registers
behind the new gates, whose clock pulses only when their load condition
holds. The two lines left are those of release 1.2's vertical filter. The
survivor among all mutants is ``g_bank[2].read_here`` stuck at 1 in the
enable of window bank 2's gate, which adds clock edges and changes no
output; the clock-gate check catches it (``tests/mutants/lp_gate_bank_read_stuck.patch``).
The control survivor is the original bank's enable register reset to 1,
which the clock-gate check catches by its reset rule and by the comparison
with release 1.2 (``lp_original_read_in_reset.patch``). The sign-off bench
is locked, so neither check counts in the command's mutants.

Figures
-------

=====================================  ===============  ===============
Figure                                 release 1.2      ``drava_lp``
=====================================  ===============  ===============
setup, SS                              +46.4 ps         +34.5 ps
hold, SS / FF                          +35.9 / +9.9 ps  +11.4 / +3.1 ps
scan shift setup, SS                   +52.5 ps         +169.3 ps
port skew, SS / FF                     15.6 ps          20.3 / 21.9 ps
mean ``clk`` arrival, SS               222.9 ps         243.7 ps
largest insertion delay, skew, SS      245.4, 28.4 ps   268.3, 37.5 ps
clock slew at the sinks, TT            not recorded     50.7 ps (limit 60)
IR drop VDD / VSS                      1.01% / 1.22%    0.82% / 0.63%
power, workload at TT                  78.65 mW         54.11 mW
SRAMs and allowance (macro power)      51.55 mW         34.39 mW
placed cells, hold buffers             53,134, 4,440    51,312, 1,947
cell area, utilization                 8,465 um2        8,307 um2, 48.5%
=====================================  ===============  ===============

The worst setup path at SS runs inside a vertical filter lane, from
``g_lane[5].u_vfilter.line3[1]`` to ``tap4[21]``, and the worst hold path at
FF from ``u_sequencer.original_address_pipe[5]`` to ``offset_pipe[14]``,
both inside the lane gate's branch. The excerpts are in
``runs/signoff/drava_lp/``.

What was not checked: the deck ran on 83 of the 414 DRC windows, as the
sign-off run draws them; a second seed was drawn with the release (run R37).
