R13: statistics registers of release 1.1
========================================

Release 1.1 adds BUSY_CYCLES (0x010) and CONFLICT_CYCLES (0x014) to the RTL
of release 1.0 as a patch applied to a copy. This run checked the patched
copy with the testbench, the sign-off coverage and mutant checks, three own
mutants of the new logic and a proof against the release 1.0 RTL. All runs
were made on the sources of ``make eco-source`` with both patches of
``eco/`` applied. The layout ECO is not part of this record.

Testbench
---------

``signoff run signoff/drava.toml --only lock,design,bench`` passed every run
in Verilator, 16 of 16 items, with the workload figure unchanged::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 46 s
    figures: bench_cu_cycles=2155

The sign-off figure ``rtl_simulation_s`` was 4.0 s against 3.35 s before the
testbench patch, and the bench check took 46 s against 30 s, with other jobs
loading the machine (a load average of 11 on 15 cores). The same check of the
patch without its last core reset took 35 s and 3.35 s on a quieter machine.

The model predicted 146 conflict cycles for the conflicts case, 121 for the
random case, 118 for the lastsub case and none for the workload cases, whose
16x16 jobs fetch at most one entry from each bank. The workload and conflicts
runs read both registers after the last result, and the conflicts run also
polled them 75 times while its jobs ran::

    statistics after the workload: BUSY_CYCLES 68678, expected 68678; CONFLICT_CYCLES 0, expected 0
    conflicts: 75 polls of the statistics
    statistics after the conflicts case: BUSY_CYCLES 9782, expected 9782; CONFLICT_CYCLES 146, expected 146
    statistics after a core reset: BUSY_CYCLES 0, expected 0; CONFLICT_CYCLES 0, expected 0

=========================  ===================  ====================  ==========
Run, read                  BUSY_CYCLES          CONFLICT_CYCLES       Checks
=========================  ===================  ====================  ==========
workload, at the end       68,678 (exact)       0 (exact)             4 passed
conflicts, 75 polls        within the bounds    within the bounds     150 passed
conflicts, at the end      9,782 (exact)        146 (exact)           4 passed
conflicts, after writes    9,782 (unchanged)    146 (unchanged)       4 passed
conflicts, after a reset   0                    0                     4 passed
=========================  ===================  ====================  ==========

The tables run read both registers as 0 after reset and after writes, and the
core reset run read both as 0 after the reset in mid-traffic.

Coverage and mutants
--------------------

``signoff run signoff/drava.toml --only coverage,mutants -j 4`` passed in
4 minutes 50 s with the same figures as release 1.0::

    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 288 s
        note: survivor 92 (control): .../drava_sequencer.v:304: bit 0 of a constant inverted in 'original_enable <= 1'b0;'

=============================  ===============  ===============
Figure                         Release 1.0      This run
=============================  ===============  ===============
lines                          100%             100%, 800 of 800
branches                       100%             100%, 366 of 366
mutants, all                   30 of 30         30 of 30
mutants, control logic         19 of 20         19 of 20
=============================  ===============  ===============

The survivor is the read-enable mutant that R12 proved to change no output.
None of the 50 drawn mutants lies in the new counters or flags.

Own mutants
-----------

``make eco-mutants`` ran the workload and conflicts runs with the simulator,
first on the unmutated copy, where both passed, and then on a fresh copy with
each patch of ``tests/mutants/stats_*.patch``. Registers start at 0, as in the
sign-off bench, so that a lost reset is seen only by a run that checks the
reset. Every mutant was caught, and the target took 9 s.

=================================  ========================================  =====================
Patch                              Change                                    Caught by
=================================  ========================================  =====================
``stats_busy_last_cycle``          BUSY_CYCLES misses the cycle in which a   workload, conflicts
                                   result enters the queue
``stats_conflict_counts_busy``     CONFLICT_CYCLES counts the busy flag      workload, conflicts
``stats_conflict_first_fetch``     the conflict flag is set in the first     workload, conflicts
                                   fetch cycle of each group too
``stats_conflict_reset_lost``      a core reset leaves CONFLICT_CYCLES as    conflicts
                                   it was
=================================  ========================================  =====================

The first mutant was caught only by the exact reads at the end, 68,646
against 68,678 in the workload run and 9,774 against 9,782 in the conflicts
run, and not by the polls. The other two were caught by the end reads and
by the polls. A temporary fourth patch that
changed a comment was reported as not caught and the target failed, so the
target does fail on a survivor.

Proof against release 1.0
-------------------------

``make eco-rtl-equivalence`` took ``rtl/`` of commit cce4249 with ``git
archive`` and compared it with the patched copy at every output of
``drava`` (111 bits) at every clock from reset, with the equivalence checker.
It ended EQUIVALENT in 1.8 s of checker time and about 5 s for the whole
target, against a budget of 600 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; what happens in the rounds
    is not compared ...; the run starts from a reset, settle_on: each_clock, N = 4: 3 rounds of clk, hclk,
    then a tick of clk: rst_n=0, hresetn=0, all at once; control_rule: off ...; boxes, compared at their
    pins alone: 7

Reads of the new offsets are excepted as follows. In the copy that the proof
reads, the register file receives the held address with bit 3 set whenever
bits 11:3 are 0x002, so it sees an access to 0x010 to 0x017 at 0x018 to
0x01f. Release 1.0 decodes all of 0x010 to 0x01f as unmapped, so it is
compared unchanged. In the release 1.1 register file the held address drives
only the address decode. For 0x010 to 0x017 the redirected and the real
address differ only in the two selects of the new registers and in the RECIP
slot, which counts only under the RECIP select, false for both. The only
signal that the redirect changes is therefore the read data that the core
loads into its holding register when it executes an access to 0x010 to
0x017. That value reaches no output but ``ahb_hrdata`` in the last cycle of
the access. The proof thus covers every output of release 1.1 at every clock
except the data returned by an access to 0x010 to 0x017, which includes
``ahb_hrdata`` in the last cycle of a write there, undefined by the interface
specification.

The proof assumes the following:

* ``scan_en`` is 0, and ``test_mode`` and every other input are free.
* The reset holds ``rst_n`` and ``hresetn`` low for three rounds of a ``clk``
  and an ``hclk`` tick and one more ``clk`` tick. What happens during these
  rounds is not compared.
* Registers are free, not paired by name, and glitches on clocks and resets
  are not looked for.
* The predictor, the builder, the scaler and the four collocated SRAM macros
  are boxes compared at their pins, so each box is taken to answer alike in
  both designs. The script requires every file that differs between the two
  trees to be one used only outside these boxes.
* Each response of the register handshake returns on its own access, which
  the unchanged handshake and the fabric reset run ensure but the proof does
  not show.

=========================================  ========================================
Result                                     Figure
=========================================  ========================================
release 1.1 copy against release 1.0       EQUIVALENT, exit code 0
checker time, whole target                 1.8 s, about 5 s
registers, release 1.0 and 1.1             2,050 and 2,116
compare points, release 1.0 and 1.1        5,395 and 5,527
control (STATUS read changed)              NOT-EQUIVALENT, exit code 1, 31 s
first difference of the control            ``ahb_hrdata[1]``, frame 41
copy without the redirect                  NOT-EQUIVALENT, ``ahb_hrdata[1]``,
                                           frame 150
=========================================  ========================================

``make eco-rtl-equivalence-control`` applies
``tests/mutants/release_status_control.patch`` to the copy, which sets
bit 1 of a STATUS read while a job is open, and passes only when the proof
ends NOT-EQUIVALENT. The run without the redirect was made once by hand in a
copy of the proof's folder, to see that the checker finds the new read data
when it is not excepted. A missing release commit stops the script with
``release commit ... is not in this repository``.

Three earlier attempts redirected the address at the AHB port of both
designs instead. They ended INCONCLUSIVE after 468, 495 and 1,326 s of search.
The checker counted no tick of either clock in the reset, and it left open
the relation that keeps a redirected address out of the held address
register, which has no reset. With ``settle_on: each_clock`` the reset
ticks, and the redirect at the register file needs no such relation.

Open
----

* A lost reset of CONFLICT_CYCLES is caught only by the core reset at the end
  of the conflicts run, and one of BUSY_CYCLES also by the core reset run.
  Without ``--x-initial 0`` the four-state simulation catches both earlier,
  through the unknown power-up value.
* No run reaches the upper bits of either counter (BUSY_CYCLES stays below
  2^17 and CONFLICT_CYCLES below 2^8), so a high bit stuck at 0 or a
  counter that wraps early survives the testbench. Wrapping at 2^32 is
  checked by neither the testbench nor the proof.
* BUSY_CYCLES is compared exactly only with ``res_ready`` high at every edge;
  the backpressure runs do not check it.
* The ``eco-mutants`` and proof targets are not part of ``make test``.
