R2: first placement
===================

Floorplan, grid, scan swap and stitch, and timing-driven placement with
repair at SS in the functional mode, scan flops, clock gates, 5% derates
and 30 ps setup uncertainty in. The core is 216.0 x 162.0 um (4:3) at 46.2%
utilization at the floorplan and 47.3% after placement.

Setup met on both clocks (clk +35.2 ps, hclk +900.4 ps, no failing
endpoint). The ten worst paths all lie in the vertical filters of the
lanes, 23 to 30 stages from the tap registers to the partial sums, with
+35 to +53 ps. Global routing for the congestion estimate ended with no
overflow and a busiest gcell at 89%. The early sign-off run on the placed
DEF passed lock, placement, sdc, constrained and exceptions once the scan
ports, the clock and test-control drivers and the shift mode had port
entries.

No RTL change followed.
