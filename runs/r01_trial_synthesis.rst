R1: trial synthesis and lane count
==================================

The whole RTL was synthesized at ``LANES`` = 8 against the slow corner,
with RVT and LVT cells, the SRAM views last, register names kept and only
flops that have a scan twin. It gave 44,664 cells and 10,607 registers,
15,223 um2 including 8,523 um2 of SRAM. Registers by unit were lanes 3,648,
SATD 1,153, window store 1,110, register file 989, builder 902, collocated
store 638, shuffle 616, scaler 444, sequencer 391, job queue 324, cost 298
and AHB slave 88.

The synthesis estimate missed the period by 207 ps on ``u_builder.running``
to ``win_ready``. It counts wires by fan-out only and does no repair, and
the same path met after placement (R2), so the RTL was left alone.

A unit synthesis of the datapath gave 29,801 cells at eight lanes and
18,671 at four. Placement of the eight-lane design holds 46,539 cells and
routing 52,587, against the planned 52,000, while four lanes would remove
about 11,000. ``LANES`` stays at 8.
