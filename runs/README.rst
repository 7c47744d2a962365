Layout runs
===========

Each row is a run of the flow that decided something. Slack is in ps, setup
at SS and hold at FF unless the column says otherwise, from the flow's own
reports (placement estimates, or extraction after routing). Area is
standard cells, taps and macros over the core. The records beside this
table give the cause and fix of each decision.

``signoff.csv`` holds the recorded sign-off figures of the four levels
(``drava``, ``drava_1200``, ``drava_l4`` and ``drava_lp``). ``signoff/drava/``,
``signoff/drava_1200/``, ``signoff/drava_l4/`` and ``signoff/drava_lp/`` hold the worst path of each mode, corner and check, and of each pair of launch and
capture clocks, cut from a sign-off run by ``make timing-excerpts``, with a
``summary.txt`` of them. They replace the excerpts that were cut by hand
until release 1.2, which records R7 to R17 cite.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Area and utilization
     - Record
   * - R1, trial synthesis at ``LANES`` = 8
     - synthesis
     - -206.7 (ideal clocks, fan-out wires)
     - -181,259
     - not timed
     - not routed
     - not routed
     - 44,664 cells, 10,607 registers, 15,223 um2 with SRAMs
     - r01_trial_synthesis.rst
   * - R2, first placement
     - placement and global-route estimate
     - +35.2
     - 0
     - +15.2 at SS (ideal clocks)
     - 0
     - not routed
     - 46,539 cells, 47.3%
     - r02_first_placement.rst
   * - R3, first route
     - detailed route, stopped
     - +25.3 (estimates)
     - 0
     - +6.6
     - 0
     - 4 left (M4 spacing)
     - 48%
     - r03_collocated_spacing.rst
   * - R4, route with the collocated gap
     - final, GDS
     - +30.6
     - 0
     - +13.95
     - 0
     - 0
     - 52,587 cells, 17,030 um2, 48.7%
     - r04_port_hold.rst
   * - R5, supplies joined, macro gaps, scan-enable names
     - final, GDS
     - +48.6
     - 0
     - +13.6
     - 0
     - 0
     - 17,120 um2, 49%
     - r05_placement_gate.rst
   * - R6, power grid redesigned for the bump array
     - final, GDS
     - +45.6
     - 0
     - +14.5
     - 0
     - 0
     - 49%
     - r06_power_grid.rst
   * - R7, crossings, port buffers and unread inputs fixed, RTL frozen
     - final, GDS, whole sign-off
     - +38.0 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 0
     - 0
     - 53,610 cells, 8,450 um2 of cells, 48.9%
     - r07_signoff.rst
   * - R8, pin groups in bit order, keep-out narrowed to the clock reach
     - final, GDS, whole sign-off with the release bars
     - +43.1 (sign-off, SS)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 17,010 um2, 49%
     - r08_pin_groups.rst
   * - R9, grid strengthened at the north-west banks, sign-off's drop inputs in the final stage
     - final, GDS, sign-off power, ir, grid, macros, routing, drc
     - +31.8
     - 0
     - +13.9
     - 0
     - 0
     - 17,102 um2, 49%
     - r09_ir_drop.rst
   * - R10, layout of R8 and R9 with the closed bench, sign-off again
     - final, GDS, whole sign-off and every own check (make signoff)
     - +46.4 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 52,153 cells, 8,344 um2 of cells, 48.6%
     - r10_signoff.rst
   * - R11, release 1.0, clean checkout of commit cce4249
     - final, GDS, whole sign-off with the release bars, views and every own check
     - +46.4 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 52,153 cells, 8,344 um2 of cells, 48.6%, same layout as R10
     - r11_release.rst
   * - R12, proof that the surviving control mutant changes no output
     - equivalence of the mutated and the original RTL from reset, at the predictor
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - r12_mutant_proof.rst
   * - R13, statistics registers of release 1.1 on the RTL
     - testbench, coverage, mutants, own mutants and the proof against the 1.0 RTL
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - r13_stats_registers.rst
   * - R14, functional ECO of release 1.1 on the 1.0 layout, commit 96d8e6d
     - ECO stages, final, GDS, whole sign-off with the frozen check and every own check (make signoff)
     - +46.4 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 53,134 cells with 510 spares, 8,465 um2 of cells, 49.0%
     - r14_eco.rst
   * - R15, release 1.1, clean checkout of commit ab27b66
     - 1.0 rebuilt and checked, ECO, final, GDS, whole sign-off with the release bars, views and every own check
     - +46.4 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 53,134 cells with 510 spares, 8,465 um2 of cells, 49.0%, same layout as R14
     - r15_release.rst
   * - R16, metal-only fix of release 1.2 on the 1.1 layout, commit 1f530e3
     - spare connections, routing of 21 nets, final, GDS, whole sign-off with the frozen check and every own check (make signoff)
     - +46.4 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 53,134 cells with 500 unused spares, 8,465 um2 of cells, 49.0%, no cell added, removed, moved or resized
     - r16_metal_fix.rst
   * - R17, release 1.2, clean checkout of commit 68c4ae2
     - 1.0 and 1.1 rebuilt and checked, metal fix, final, GDS, whole sign-off with the release bars, views and every own check
     - +46.4 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 53,134 cells with 500 unused spares, 8,465 um2 of cells, 49.0%, same layout as R16
     - r17_release.rst
   * - R18, 1.2 GHz grade, first layout, no SLVT, own pin placement, working tree before commit 5f55664
     - final, GDS (flow only)
     - +12.3 (flow, SS); -7.4 at placement
     - -15.8 at placement
     - +14.6 (flow, FF)
     - not kept (the log was overwritten by R19)
     - not kept
     - 53,791 placed cells at placement, no SLVT
     - r18_grade_first_layout.rst
   * - R19, 1.2 GHz grade, SLVT plan, own pin placement, working tree before commit 5f55664
     - final, GDS, whole sign-off: frozen pins and record failed
     - +17.7 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - not kept (the log was overwritten by R20)
     - 0, sign-off routing and DRC passed
     - 54,352 cells, 2,531 SLVT (4.7%), 49%
     - r19_slvt_plan.rst
   * - R20, 1.2 GHz grade on the pins of release 1.2, swapped cells kept
     - final, GDS, whole sign-off with the frozen pins of 1.2 and every own check (make GRADE=1200 signoff-1200 with --record)
     - +46.3 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 53,790 cells, 2,809 SLVT (5.2%), 8,485 um2 of cells, 49.0%
     - r20_grade_signoff.rst
   * - R21, the two grades compared on their final databases
     - reports only (path classes, Vt mix, power, clock tree)
     - +40.6 and +41.5 (flow, registers, SS)
     - 0
     - +12.0 and +10.7 (flow, FF)
     - not routed again
     - not routed again
     - 53,134 and 53,790 cells
     - r21_grades_compared.rst
   * - R22, release 1.3, clean checkout of commit 9b4b500
     - both grades rebuilt, release 1.2 checked by its DEFs, whole sign-off of each with the release bars, views and every own check
     - +46.4 and +46.3 (sign-off, SS)
     - 0
     - +9.9 and +7.7 (sign-off, FF)
     - 0
     - 0
     - same layouts as R16 and R20
     - r22_release.rst
   * - R23, four-lane RTL and bench, first synthesis and outline of the derivative
     - synthesis and floorplan; bench at four lanes (one run fails on a fixed wait)
     - -232.8 (ideal clocks, fan-out wires)
     - not timed
     - not timed
     - not routed
     - not routed
     - 34,785 cells, 8,274 registers, outline 204.336 x 153.36 um at 45.9%
     - r23_four_lanes.rst
   * - R24, hold buffers by class, first layouts of the grade and the derivative with spares
     - final, GDS (flow only); the derivative's first clock-tree stage stopped on its spare check
     - +31.2 and +28.6 (flow, SS)
     - 0
     - +4.4 and +7.7 (flow)
     - 0
     - 0
     - 53,313 and 40,797 cells, 3,514 and 3,045 hold buffers
     - r24_hold_buffers.rst
   * - R25, chains within one clock branch, and the derivative without the hold fixes
     - final, GDS (flow only)
     - +0.3 and +26.2 (flow, SS); +27.5 without the fixes
     - 0
     - +6.4 and +7.7 (flow)
     - 0
     - 0
     - 52,373 and 40,313 cells, 2,716 and 2,308 hold buffers (4,619 without)
     - r25_chains_by_branch.rst
   * - R26, the derivative compared with release 1.2
     - reports only (path classes, Vt mix with area, power, clock tree, congestion map)
     - +40.6 and +26.2 (flow, registers, SS)
     - 0
     - +12.0 and +7.7 (flow, FF)
     - not routed again
     - not routed again
     - 53,134 and 40,313 cells
     - r26_derivative_compared.rst
   * - R27, sign-off of the three levels on the layouts of R16 and R25
     - whole sign-off of each level with its own checks; the derivative open on its core_reset run
     - +46.4, +6.0 and +32.4 (sign-off, SS)
     - 0
     - +9.9, +5.5 and +7.2 (sign-off, FF)
     - 0
     - 0
     - 53,134, 52,373 and 40,313 cells, 48.9%, 48.8% and 48.1%
     - r27_signoff.rst
   * - R28, release 1.4, clean checkout of commit 883882f
     - the three levels rebuilt and judged with the release bars, views and every own check; the derivative fails on its core_reset run
     - +46.4, +6.0 and +32.4 (sign-off, SS)
     - 0
     - +9.9, +5.5 and +7.2 (sign-off, FF)
     - 0
     - 0
     - same layouts as R16 and R27
     - r28_release.rst
   * - R29, power study of the release 1.2 layout
     - no layout run: the sign-off power of R28's run split by class, clock gating, SRAM enables and candidates
     - -
     - -
     - -
     - -
     - -
     - same layout as R16
     - r29_power_study.rst
   * - R30, mid-traffic reset wait at four lanes
     - bench only: the derivative's core_reset run passes, eight-lane logs unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - r30_four_lane_bench.rst
   * - R31, hold buffers behind the input ports, grade and derivative laid out again
     - final, with the port paths traced through every hold repair; first trial failed sign-off hold by 1.3 ps (scan inputs without a margin)
     - +31.4 and +26.2 (ECO, SS)
     - 0
     - +3.1 and +3.9 (ECO, FF)
     - 0
     - 0
     - 51,222 and 39,696 cells, 48.5% and 47.9%
     - r31_port_hold.rst
   * - R32, sign-off of the grade and the derivative of release 1.5
     - whole sign-off of both with their own checks, the grade's figures recorded, further DRC draws
     - +36.5 and +32.3 (sign-off, SS)
     - 0
     - +0.9 and +3.1 (sign-off, FF)
     - 0
     - 0
     - 51,222 and 39,696 cells, 48.5% and 47.9%
     - r32_signoff.rst
   * - R33, release 1.5, clean checkout of commit d2dd5fa
     - the three levels rebuilt and judged with the release bars, views and every own check; all three signed off
     - +46.4, +36.5 and +32.3 (sign-off, SS)
     - 0
     - +9.9, +0.9 and +3.1 (sign-off, FF)
     - 0
     - 0
     - same layouts as R16 and R32
     - r33_release.rst

   * - R34, first layouts of the low-power level
     - final; ICGx1 SRAM gates at 359 to 380 ps of SRAM clock on placement estimates, then ICGx8DC; power recovery took setup to +7.3 and was left out
     - +30.5 (extracted, SS)
     - 0
     - +3.5 (ECO, FF)
     - 0
     - 0
     - 51,312 cells, 48.5%
     - r34_low_power_layout.rst
   * - R35, sign-off of the low-power level
     - whole sign-off with its own checks; record failed until the level's figures were recorded; 54.11 mW
     - +34.5 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 51,312 cells, 48.5%
     - r35_low_power_signoff.rst
   * - R36, power of the low-power level by class
     - no layout change: the breakdown of R29 on the layouts of R16 and R35, 78.65 to 54.11 mW
     - -
     - -
     - -
     - -
     - -
     - same layout as R35
     - r36_low_power_breakdown.rst
   * - R37, release 1.6, clean checkout of commit 79696df
     - the four levels rebuilt and judged with the release bars, views and every own check; all four signed off (a first run of a8fc8a1 stopped on the release 1.2 and 1.4 proofs)
     - +46.4, +36.5, +32.3 and +34.5 (sign-off, SS)
     - 0
     - +9.9, +0.9, +3.1 and +3.1 (sign-off, FF)
     - 0
     - 0
     - same layouts as R16, R32 and R35
     - r37_release.rst
   * - R38, encoder harness on the views of release 1.6, commit cb98b8d
     - flat timing of two instances of each level and of their timing models; the SPEF kinder than sign-off's, the models up to 30 ps optimistic at the outputs, the instances unequal in the layout tool
     - +26.4, +17.3, +26.0 and +30.4 (flat, all paths, SS)
     - 0
     - +7.1, +3.1, +3.9 and +1.4 (flat, all paths, FF)
     - n/a
     - n/a
     - same layouts
     - r38_encoder_harness.rst
   * - R39, encoder harness after the fixes and the hold ECO of ``drava_1200``, commit 71e205b
     - views on sign-off's extraction, models with input pin capacitance, OpenSTA for the functional sessions, 4 hold buffers in the grade; every level passes the harness
     - +46.4, +14.1, +30.9 and +34.5 (flat, all paths, SS)
     - 0
     - +7.4, +3.1, +3.1 and +1.2 (flat, all paths, FF)
     - n/a
     - 0 (hold ECO)
     - grade 51,226 cells, the rest unchanged
     - r39_harness_fixed.rst
   * - R40, release run of commit 71e205b
     - the four levels rebuilt and judged with the release bars; SIGNOFF PASS for all four, every own check passing but the grade's scan shift, which looked for its log in the hold ECO's folder (mended in 7db3fa4)
     - +46.4, +36.5, +32.3 and +34.5 (sign-off, SS)
     - 0
     - +9.9, +3.2, +3.1 and +3.1 (sign-off, FF)
     - 0
     - 0
     - grade 51,226 cells, the rest as R37
     - r40_release.rst
   * - R41, release 1.8: every level laid out again from the mended RTL, and the release run of commit d28f4fa
     - the four levels built from a clean checkout and signed off with the release bars, SIGNOFF PASS for all four; stopped during the own checks, since the derivative's pins had moved along their edges
     - +33.4, +40.1, +33.7 and +35.4 (sign-off, SS)
     - 0
     - +4.8, +4.7, +4.8 and +4.6 (sign-off, FF)
     - 0
     - 0
     - 50,155, 51,747, 39,320 and 51,016 cells
     - r41_release.rst
   * - R42, release run of commit 5b50d9e: the derivative on its pins of releases 1.5 to 1.7
     - the four levels built from a clean checkout and judged with the release bars; SIGNOFF PASS for all four, every own check passing
     - +33.4, +40.1, +38.8 and +35.4 (sign-off, SS)
     - 0
     - +4.8, +4.7, +3.3 and +4.6 (sign-off, FF)
     - 0
     - 0
     - 50,155, 51,747, 39,379 and 51,016 cells
     - r42_release.rst
