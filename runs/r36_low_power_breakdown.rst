R36: power of the low-power level by class, against release 1.2
===============================================================

Run R29 split the sign-off power of release 1.2's layout by class and
estimated each candidate's saving. This run applies the same method to the
layout of ``drava_lp`` judged in R35 and compares the two. Nothing in the
design was changed. ``make power-study`` now takes the layout folder and the
sign-off run as variables, and ``make power-compare`` sets two studies side
by side::

    make power-study POWER_RUN=<R33 clone>/build/signoff/drava POWER_STUDY=build/power_study_before
    make power-study POWER_RUN=build/signoff/drava_lp POWER_LAYOUT_DIR=build/flow_lp POWER_STUDY=build/power_study_lp
    make power-compare POWER_BEFORE=build/power_study_before POWER_AFTER=build/power_study_lp

The "before" side is the sign-off run of release 1.2's layout in the release
run R33 (final DEF ``b9f09e3d...``, the layout of R16), which the study
reproduced at 78.654 mW with a difference of 0.000 mW. The "after" side is
R35's run of the final DEF ``cfe62aa7...``, 54.112 mW. Each study's classes
add up to the sign-off figure, and the script fails where they do not (seen
once on a run whose figure was raised by 0.01 mW). On release 1.2 the default
invocation writes the same ``power_study.txt`` as in R29, byte for byte.

Power by class
--------------

Power is in mW at TT on the workload, with the activity of the sign-off run
on each layout's own netlist. The clock gates are classes of their own:
those of the RTL in front of the lanes and the builder, the nine SRAM gates,
the twelve array gates in front of ungated storage, and the six gates of
the second level behind the builder gate.

::

    =============================  ============  ===========  ======  ======  =======
    class                          cells before  cells after  before  after   saving
    =============================  ============  ===========  ======  ======  =======
    SRAMs, Liberty                 9             9            24.390  7.234   +17.156
    clock buffers, root to leaves  335           331          5.908   3.234   +2.674
    lane and builder gates         2             2            0.015   0.021   -0.006
    SRAM clock gates               0             9            0.000   0.059   -0.059
    array clock gates              0             12           0.000   0.007   -0.007
    second-level clock gates       0             6            0.000   0.005   -0.005
    register clock pins                                       12.517  7.777   +4.741
    registers, data                10707         10708        3.396   3.411   -0.016
    combinational logic            36505         37144        5.012   5.112   -0.100
    hold buffers                   4440          1947         0.210   0.042   +0.168
    port buffers                   591           599          0.004   0.004   -0.000
    scan buffers                   554           554          0.002   0.005   -0.003
    leakage, every cell                                       1.200   1.202   -0.002
    SRAM allowance                                            26.000  26.000  +0.000
    total                                                     78.654  54.112  +24.542
    =============================  ============  ===========  ======  ======  =======

The SRAMs' Liberty power fell from 24.39 to 7.23 mW, because the kit's view
charges its 1.345 pJ only on the edges that now reach the macro, 49% of the
cycles for a window bank, 66% for the original bank and 0.6% for a
collocated bank. The register clock pins fell from 12.52 to 7.78 mW, the
clock buffers from 5.91 to 3.23 mW. The hold buffers of the level's repair
draw 0.04 mW. The logic draws 0.10 mW more, since the gated RTL synthesizes
to 639 more cells.

Candidates, measured against the estimates
------------------------------------------

::

    ==============================================  ========  ========
    candidate                                       estimate  measured
    ==============================================  ========  ========
    SRAM clock gates                                17.090    17.270
    array gates                                     3.859     5.482
    second-level gates                              0.744     1.364
    leaf buffers at BUFx8 and the rest of the tree  0.808     0.386
    scan and hold repair                            0.141     0.168
    sizing down                                     0.178     -0.100
    other                                                     -0.028
    total                                           22.819    24.542
    ==============================================  ========  ========

A gate class's measured saving is what the registers or SRAMs now behind
those gates drew before (their clock pins and their share of the leaf
buffer that clocked them) less what they draw now (their clock pins, the
gates, the gates' enable logic and the buffers behind them); the 10,682 of
10,683 sinks found in both layouts are matched by name. The array and
second-level gates measure above their estimates because the leaf buffers
below them stopped too, the 1.9 mW that R29 left out. The row of the leaf
buffers holds the rest of the clock buffers, which cannot be separated from
the new tree, and 0.205 mW more on the clock pins of the 6,633 registers not
behind a new gate, whose leaves at ``BUFx8`` slew more slowly (about 40 to
70 ps at SS). The level sized no cell down (run R34), and its row is the
change of the logic, which the new synthesis moves too.

Gating coverage
---------------

9,901 of 10,708 registers (92.5%) and all nine SRAMs stand behind a gate,
against 6,679 (62.4%) and none in release 1.2. The enable duty of each gate
is the share of ``clk`` cycles on which its clock output pulses: 0.49 for
window banks 0 and 1 and for 2 and 3, 0.66 for the original bank, 0.0057 for
each collocated bank, 0.0004 to 0.0212 for the array gates and 0.0046 to
0.0278 for the second-level gates, against 0.978 for the lane and builder
gates. Every gate's row is in ``build/power_study_lp/gating.txt``.

::

    ==========================  =========  =====  =====  =====  =====  ================  ==================  ===============
    unit                        registers  gated  %      SRAMs  gated  gated clock pins  ungated clock pins  SRAM clock pins
    ==========================  =========  =====  =====  =====  =====  ================  ==================  ===============
    top                         38         0      0.0                  0.000             0.005
    u_ahb                       84         0      0.0                  0.000             0.042
    u_ahb.u_core_sync           4          0      0.0                  0.000             0.002
    u_builder                   755        755    100.0                0.570             0.000
    u_builder.u_items           147        147    100.0                0.013             0.000
    u_col_store                 457        418    91.5                 0.004             0.049
    u_col_store.macro           0          0             4      4      0.000             0.000               0.061
    u_col_store.u_fill          183        176    96.2                 0.003             0.009
    u_jobs                      324        320    98.8                 0.000             0.006
    u_predictor.u_cost          298        231    77.5                 0.002             0.081
    u_predictor.u_hfilter       1072       1072   100.0                1.249             0.000
    u_predictor.u_satd          1153       1069   92.7                 1.279             0.101
    u_predictor.u_sequencer     391        0      0.0                  0.000             0.458
    u_predictor.u_shuffle       616        616    100.0                0.711             0.000
    u_predictor.u_vfilter       2576       2576   100.0                3.053             0.000
    u_predictor.u_window_store  1110       1096   98.7   5      5      0.015             0.018               7.071
    u_regs                      1052       981    93.3                 0.001             0.088
    u_regs.u_request_sync       2          0      0.0                  0.000             0.003
    u_reset_sync                2          0      0.0                  0.000             0.003
    u_scaler                    140        140    100.0                0.008             0.000
    u_scaler.u_x                152        152    100.0                0.003             0.000
    u_scaler.u_y                152        152    100.0                0.004             0.000
    total                       10708      9901   92.5   9      9      6.913             0.863               7.133
    ==========================  =========  =====  =====  =====  =====  ================  ==================  ===============

Estimates and what was not done
-------------------------------

* The SRAM figures and the saving of the SRAM gates rest on the kit's
  typical view, which charges an idle edge as much as an access; a compiled
  SRAM's view would show a smaller saving. The allowance of 26.0 mW stays in
  both figures unchanged.
* The activity comes from a zero-delay simulation, so glitch power is in
  neither figure.
* The candidates' remaining estimate on the level's layout is 0.74 mW, and
  no leaf buffer larger than ``BUFx8`` is left in it.
