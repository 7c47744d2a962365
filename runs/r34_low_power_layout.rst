R34: first layouts of the low-power level
=========================================

The level ``drava_lp`` is the RTL of release 1.2 with the clock gates of the
``DRAVA_LOW_POWER`` define, laid out at 1.0 GHz on the pins and in the
outline of release 1.2 (``make DRAVA_LOW_POWER=1 final``, build folder
``build/flow_lp``, 8 threads). The runs below decided the size of the SRAM
gates, the leaf buffers and the power recovery of the repair stage.

Plumbing run
------------

The level's settings were first run on ``rtl/`` before the gates were added,
which the define then left unchanged. The layout took about 3 minutes from
synthesis to GDS, held 50,221 standard cells and 510 spare cells in 34 groups
at the places of release 1.2, met setup at SS by +25.9 ps and hold at FF by
+3.2 ps, and passed the placement gate, the floorplan check, the scan shift,
the target check, the clock report, both equivalence proofs, the views with
their checks, the early sign-off run and the ``frozen`` check against release
1.2 (4 of 4). Its LEF was byte for byte that of release 1.2.

SRAM gates
----------

With the gates of the RTL, the tree stage feeds each SRAM gate from the parent
net of the nearest ungated leaf and places it beside its macro's clock pin, in
the place of the buffer of release 1.2. The gate of the RTL is an ``ICGx1``,
and it drives a 25 fF macro clock pin at a slew of 240 ps. On placement
estimates the SRAMs were clocked 359 to 380 ps late at SS, the skew reached
145 ps, and the hold repair added 3,340 buffers. The tree stage therefore
sizes each SRAM gate to ``ICGx8DC``, about the drive of the leaf buffer that
it replaces (setting ``sram_gate_master``), which clocked the SRAMs at 273 to
285 ps at SS after the tree. The gates of the RTL in front of registers were
sized by repair, some to their RVT twins, so the level bars RVT clock gates.

Only 35 leaf buffers of ``clk`` stay ungated, since 9,910 of the 10,595
sinks stand behind the 29 gates, so an SRAM gate is fed from 6.7 to 56.0 um
away (window bank 3, from ``clkbuf_leaf_13_clk``).

Power recovery
--------------

The repair stage's power recovery (``repair_timing -recover_power``) was run
on global routes before the hold repair. Without a setup margin it replaced
463 cells by 351 and took the worst setup slack from +25.8 to +10.2 ps, and
the final layout met setup by +7.3 ps only. With a setup margin of 40, 20 or
10 ps it changed no cell. The recovery was therefore left out, and the level
sizes down no cell beyond what the setup repair does.

============================================  ===========  ==========
Layout (gated RTL)                            Recovery     Final layout
============================================  ===========  ==========
setup at SS, extracted                        +7.3 ps      +30.5 ps
hold at FF, after the ECO stage               +3.3 ps      +3.5 ps
============================================  ===========  ==========

Final layout
------------

The layout without recovery (final DEF ``cfe62aa7...``) holds 1,947 hold
buffers, against 4,440 in release 1.2, 665 of them behind input ports, and
510 spare cells in 34 groups. Its 178 leaf buffers larger than ``BUFx8``
were sized to ``BUFx8`` (108 ``BUFx12f`` and 70 ``BUFx16f``). The design area
is 16,971 um2, 48% of the core. The worst setup path at the flow's
extraction runs inside a vertical filter lane, from ``line3`` to ``tap4``,
whose launch clock arrives at 266 ps and capture clock at 225 ps at SS.

What was not run: no detailed routing of the layout with ``ICGx1`` SRAM
gates, and no power figure of the recovery, which was measured by cell count
and slack only.
