R4: hold on the scan input ports
================================

After routing, hold at FF came out at +2.8 ps on a ``scan_in`` port path,
although global routing had shown +15 ps. The constraints had been read
before any wire was estimated, so the register that stands for the mean
clock arrival was chosen on latencies without wires. Every stage now reads
the constraints after its wires are estimated or extracted.

A wider hold margin at global route (20 ps) bought 4,892 buffers against
819 and still left +1.5 ps on ``scan_in[1]``, because the estimate gives
its 100 um port wire 15.3 fF where extraction gives 8.6 fF. The margin went
back to 15 ps, and the ECO stage now runs on the routed database whenever
hold is under 10 ps at any corner and repairs to 10 ps.

With that, the ECO added 842 hold buffers, rerouted 1,984 nets with 0
violations, and gave SS setup +30.7 ps and FF hold +13.95 ps. The clock
tree measured 212 ps mean insertion and 24.3 ps skew at SS after extraction.
Neither the kit's DRC deck, LVS nor sign-off's own extraction ran in this
run.
