R12: proof of the surviving read-enable mutant
==============================================

The sign-off mutants check of runs R7, R10 and R11 left one control mutant
that the testbench does not catch, number 92 of the draw. It sets
``original_enable`` in ``rtl/drava_sequencer.v`` (line 304) to 1 instead of
0 while ``core_reset`` is high, so the original bank is read during core
reset and in the first clock after it. The patch is
``tests/mutants/sequencer_original_enable.patch``. The claim is that no
output of ``drava`` differs from the reset on.

The claim holds for this reason. A write to the original bank is held off by
``core_reset``, and in the first clock after it by the original queue, which
the reset has emptied, so the bank holds the same words in both designs. The
extra reads change only the bank's read register and, through it, the SATD
data registers, which stop with the lane clock. A block SATD is accumulated
only at a group end whose four rows were read after the reset, and by then
those registers hold the same data in both designs.

``make mutant-proof`` proved it with the equivalence checker on
``drava_predictor``, the original RTL against the patched copy, every port
compared at every clock for any inputs after one clock of ``core_reset``.
The lanes, the shuffle and the cost stage are boxes whose pins are compared.
The original bank is a model whose macro sees only the writes, with a read
register that holds its word through a clock without enable. Both designs
load the same word when they read in the same clock, because the writes
before are the same and the proved relation gives such reads the same
address. The flip-flops behind the lane clock gate are clocked by ``clk``
with the gate's enable. That enable is ``core_reset`` or a busy flag, all
from registers on ``clk``, so the gate's latch passes exactly that value.
The relation that the checker has to prove holds the mutant's read enable at
or above the original's and apart only with the original queue empty, and
the 1,175 bits of the read register and SATD data registers equal wherever a
group end in flight will use them. The relation is only a hint. The checker
proved it, and its certificate was checked. ``tools/README.rst`` gives the
setup.

The predictor stands for ``drava``. All logic outside it is the same in both
designs and meets the predictor only at its ports, and the proof holds for
any inputs, so it holds for those that ``drava`` gives. Before the first
reset both designs run the same logic from the same state. Clock by clock,
both designs then hold the same state outside the predictor and drive the
same outputs. ``core_reset`` is a register that a reset of ``drava`` holds
high for at least three clocks. The proof needs one and leaves
``core_reset`` free after it, which covers later resets as well.

=========================================  ================================
Result                                     Figure
=========================================  ================================
read-enable mutant                         equivalent, exit code 0
outputs compared, every clock              71 bits
box pins compared                          1,964
registers in each design                   2,783
checker time, whole make target            75 s, 82 s
control patch (enable inverted)            not equivalent, exit code 1
first difference of the control patch      bank write enable, clock 4
=========================================  ================================

Two earlier attempts without the relation were undecided. On the whole top,
with the original bank as a full 256-word memory, the checker found no
relation in 1,034 s. On the predictor with the boxes above it found none in
647 s.

The proof takes the macro's read data to hold through a clock without
enable. The kit's behavioural model makes it unknown instead, and under that
model the mutant puts defined data where the original has unknown data,
which the proof does not cover. Nor does it cover scan mode, since
``scan_en`` is held at 0, or glitches on clocks and resets. Undefined case
defaults are 0 in both designs. The relation is written for this mutant
alone. Since the mutant changes no output, no testbench run can catch it,
and it stays a survivor in the sign-off count (19 of 20).
