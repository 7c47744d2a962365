R6: power grid for the 3% drop
==============================

On the routed design of R5 the flow's own static analysis, fed over the M9
straps with its default activity at SS (133 mW), read 23% worst drop on each
rail. Fed at the bump array instead, with activity 0.2 (an assumption, not
a simulation) and 4 mW and 1.5 mW for the SRAMs (53 mW in all), the first
grid read 213 mV (34%) on VDD and 217 mV on VSS.

The voltage map showed four causes. The SRAM grids had no M7, and the core's
M7 straps at 21.6 um missed the 16.7 um banks, so the original bank's whole
current went through one M6 to M7 via at its halo. The 2 um halo around the
stacked collocated banks trimmed each other's M5 straps and left their end
supply stripes unjoined (the analysis warned of four pins). The cells in the
east window channel hung on one M5 pair 84 um long. And M8 and M9 at
21.6 um were too sparse to spread the current from 16 um pads.

The grid now has M5 and M6 at 5.4 um, M8 and M9 at 6.0 um (which divides
the 54 um bump pitch), SRAM grids with M7 at 10.8 um joined to M8, and no
SRAM halo above and below. With the same sources and power the flow read:

=========================  ==================  ==================
Item                       Before              After
=========================  ==================  ==================
VDD worst / average        213 mV / 12.6 mV    8.4 mV / 2.2 mV
VSS worst / average        217 mV / 19.7 mV    9.9 mV / 2.5 mV
unjoined SRAM supply pins  4 a net             none
router violations          0                   0
SS setup / FF hold         +48.6 / +13.6 ps    +45.6 / +14.5 ps
=========================  ==================  ==================

The denser mesh takes 3.1% of the M5 tracks, 5.7% of M6 and 1.3% of M7 from
global routing. Sign-off's own analysis of R7, on the workload's activity at
TT, read 1.49% on VDD and 2.38% on VSS.
