R16: metal-only fix of release 1.2 and its sign-off
===================================================

Release 1.2 adds STATUS.RECIP_REFUSED to the routed layout of release 1.1 with
ten of its spare cells, in the metal layers alone. ``make signoff
SIGNOFF_FLAGS=--record`` on the tree of commit 1f530e3 rebuilt release 1.0
and the ECO of release 1.1, found the 1.1 final DEF equal byte for byte to
that of R14 and R15 (``eco/1.2/start.sha256``), ran the fix and judged it.
The sign-off command gave SIGNOFF PASS with the frozen check applicable and
wrote ``runs/signoff.csv``, and every own check passed on the same database::

    PASS  frozen       16 of 16 items passed, 171 s
    PASS  slack        42 of 42 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 646 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1231 s
    SIGNOFF PASS drava: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The fix
-------

``flow/metal_fix.tcl`` reads the 1.1 database, moves pins of ten spares from
their groups' tie nets to nets of release 1.1 or to new nets named
``u_regs.recip_refused_*``, and writes the fixed netlist with the wires of
every net whose pins changed removed. The specification's section Fix of
release 1.2 gives the table of spares and tapped nets. The flag is held in
``spare_g28_sdfhx1_0``, clocked from ``clknet_leaf_75_clk`` 0.6 um away, with
scan enable and scan input left on the tie. Its set term comes from the two
inputs of the ``response_error`` register's logic (NOT busy from a buffered
copy, NOT write_recip), its clear term from NOT (execute AND request_write),
the held write data bit 1 and select_status, and the flag joins the read mux
of ``response_rdata[1]`` at input B of the AND5 of its half t1::

    metal fix: 10 spare cells, 21 nets to route again
    metal route: 59744 nets held, 21 to route
    splice: 21 nets, 0 via lines added, build/metal/2_route.def

``flow/metal_route.tcl`` reads that netlist as DEF into a scratch session,
turns the wires of every other signal net into special wiring, shape by
shape, and routes the 21 nets on M2 to M4: 0 global overflow and 0
violations after detailed routing. ``scripts/splice_nets.py`` takes their
wiring into the fixed DEF, and the final stage runs the shared final steps,
whose fill placed 0 cells.

How the fix was found
---------------------

The first fix used ``spare_g26`` and ``spare_g27``, which lie nearest the
read mux, and tapped the nets nearest the spares. It took four routing runs
and two timing rounds:

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - Try
     - Spares and taps
     - Layers
     - Result
   * - 1
     - ``spare_g26``, ``spare_g27``, core reset from a net of 10 loads, the
       wires of all 19 touched nets removed
     - M2-M4
     - 1 edge of global overflow, 30 router violations where pins were
       walled in, most on the reset net
   * - 2
     - as 1, nets that only gained a pin keep their wires
     - M2-M4
     - the router ripped them up anyway, 54 violations
   * - 3
     - core reset from a net of one load
     - M2-M4
     - 6 violations at pin A1 of ``eco_053346``, which the old t1 net reached
       from M5
   * - 4
     - as 3
     - M2-M5
     - 0 violations
   * - 5
     - ``spare_g03``, ``spare_g26``, ``spare_g28``, every tap and tie net
       routed on M5 at most, join at t1's input B
     - M2-M4
     - 0 overflow, 0 violations

Try 4 put the read term's AOI21 in ``spare_g27``, 10 um from the read mux,
and its weak output cost the crossing into ``response_rdata[1]`` 43 ps, so
the gate moved to ``spare_g03`` beside the read mux, with ``select_status``
taken through that group's buffer. The sign-off frozen check then found
V5 to M7 changed: four of the touched nets, among them ``spare_g27``'s tie
net and the clock leaf net, had via stacks up to M6 or M7, which went with
their old wires. Try 5 chose spares, taps and a clock leaf net whose wires
stay on M5 and below, and the router kept the new wires on M2 to M4. The
frozen check counts the new VIA12 landings as M1 shapes, so M1 is not among
the kept layers, although the M1 mask is the same.

Figures, 1.1 against 1.2
------------------------

Sign-off figures come from R14 for release 1.1 and from this run for 1.2.
The classes of paths come from ``make path-classes`` on each final database,
with the flow's own extraction.

=========================================  ================  ================
Figure                                     1.1 (R14)         1.2 (R16)
=========================================  ================  ================
setup, functional, SS                      +46.4 ps          +46.4 ps
hold, functional, SS / FF                  +35.9 / +10.0 ps  +35.9 / +9.9 ps
setup, scan shift, SS                      +54.2 ps          +52.5 ps
clk insertion delay / skew, SS             245.4 / 28.4 ps   245.4 / 28.4 ps
clk sinks in the clock report              10,594            10,595
static IR drop, VDD / VSS (estimate)       1.01% / 1.22%     1.01% / 1.22%
power (estimate)                           78.65 mW          78.65 mW
placed cells, utilization                  53,134, 48.95%    53,134, 48.95%
synthesized cells                          45,167            45,369
timed / excepted endpoints                 44,633 / 3,982    44,635 / 3,986
=========================================  ================  ================

====================================  ========  ========  ========  ========
Class of paths (flow extraction, ps)  SS setup  SS hold   FF setup  FF hold
====================================  ========  ========  ========  ========
clk registers to clk registers, both  40.64     35.57     468.22    11.98
hclk to clk (bounded crossings), 1.1  31.46     \-        520.44    \-
hclk to clk (bounded crossings), 1.2  29.79     \-        507.57    \-
into the read-data register, 1.1      31.46     40.41     483.63    14.86
into the read-data register, 1.2      29.79     40.41     483.61    14.88
into the flops of the metal fix, 1.2  441.35    152.83    711.85    66.16
====================================  ========  ========  ========  ========

The other classes moved by 0.4 ps or less, the most into the registers that
release 1.1 added (64.74 to 64.41 ps of setup at SS). The worst path of the shift mode
is, before and after, the bounded crossing from ``u_ahb.request_address[2]``
into ``u_regs.response_rdata[0]``, and it lost 1.7 ps. The new wires raised
the load of nets on it, so each stage is a little slower::

    1.1   13   13.1996    0.1716    0.1316    0.1316 ^ u_ahb.request_address[2]$_DFFE_PP_/QN
    1.2   13   13.3205    0.1730    0.1322    0.1322 ^ u_ahb.request_address[2]$_DFFE_PP_/QN
    1.1    1    1.3489    0.0276    0.0787    0.3644 v eco_053295/Y (AO32x1_ASAP7_75t_R)
    1.2    1    1.4077    0.0282    0.0792    0.3658 v eco_053295/Y (AO32x1_ASAP7_75t_R)
    1.1                                        0.0542   slack (MET)
    1.2                                        0.0525   slack (MET)

The crossing into ``response_rdata[1]``, which the flag joins, has +58.5 ps at
sign-off (shift, SS), and lies behind the path above. In the flow's
extraction it went from +80.9 to +30.9 ps, because the flag's inverter and
AOI21 sit on the t1 half, 12 um from its driver. The join at t1's own output
(try 4) cost less there, but needed a net that reaches M7.

The frozen check compared the final DEF with that of release 1.1::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21
    ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes

The 21 nets are the 10 new nets of the fix and 11 of release 1.1: the tie
nets of the three groups, the clock leaf net, and the seven tapped or cut
signal nets.

Mask layers
-----------

``scripts/gds_layers.py`` compared the 1.1 and 1.2 streams layer by layer,
each flattened from the top cell and compared by XOR
(``build/metal/reports/gds_layers.txt``). Eight of the 44 layers differ, all
between V1 and M5, and the other 36, among them every base layer, M1, V5 to
V9 and M6 to M9, are the same::

    gds_layers: M2 drawing   20/0   726354   726678   1.8303 differs
    gds_layers: V1 drawing   21/0  2580902  2580912   0.0330 differs
    gds_layers: V2 drawing   25/0   267735   267940   0.1234 differs
    gds_layers: M3 drawing   30/0   518510   519064   3.2434 differs
    gds_layers: V3 drawing   35/0   104079   104230   0.0782 differs
    gds_layers: M4 drawing   40/0   197954   198173   2.8614 differs
    gds_layers: V4 drawing   45/0    73170    73162   0.0046 differs
    gds_layers: M5 drawing   50/0    90949    90937   0.2360 differs
    gds_layers: 44 layers, 8 differ: M2, V1, V2, M3, V3, M4, V4, M5

M5 and V4 differ only where the old wires of three touched nets were
removed.

Own checks
----------

Every own check of ``make signoff`` passed on the same database. The project's
equivalence job proved the final netlist equal to ``rtl/`` in under a minute
once its copy of the netlist gave ``spare_g28_sdfhx1_0`` the name of the RTL
register. With the spare name it was still searching after ten minutes and
was stopped. ``make release-rtl-equivalence`` proved the 1.2 RTL equal to the
1.1 RTL with STATUS reads excepted in bit 1, and its control ended
NOT-EQUIVALENT. The scan shift passed through all eight chains with their 1.1
lengths, and counted the flag's flop among the clocked flops off the chains
that the fix names. ``tests/off_chain_flop.sh`` showed the scan check
refusing that flop when it is not named. The own mutants of both releases
were all caught. The views were written and checked, and the views hold
``rtl/`` with its checksums.

The timing models of 1.2 and 1.1, both written by ``flow/views.tcl`` from the
respective final database, hold the same 2,470 timing tables at each corner
and mode, and no value moved by more than 0.07 ps. The clk reference register
of the port budgets moved at every corner, because one more sink moved the
mean arrival, and the LEF holds the same pins, shapes and obstructions with
the supply pins listed first, because the final stage reads the spliced DEF,
whose PINS section lists them first, into a new database. After this run the
splice step lists them last, as the 1.1 database held them, and the LEF of the
release run R17 equals the 1.1 LEF byte for byte, with the final DEF
unchanged.

Unchecked and open
------------------

* The sign-off rtl check rests 3 of 33,000 compare points on random cycles
  (2 in release 1.1), all in the filter lanes, which the fix did not touch.
* The DRC of the sign-off command checks sampled windows. The windows that
  hold a wire of the 21 nets are given in the release record, R17.
* The test coverage that the flop costs outside the chains, about 44 stuck-at
  faults, is an estimate. No pattern generation was run.
* A branch-only route of the nets that only gained a pin, which would keep
  their old wires whole, was tried once (try 2) and not pursued, since the
  router ripped up the whole net.
