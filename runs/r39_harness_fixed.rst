R39: the encoder harness after the fixes, and the hold ECO of drava_1200
========================================================================

Run R38 found the delivered SPEF kinder than sign-off's extraction, the
timing models optimistic by the derate of their delay arcs, and the layout
tool's flat timing unequal between two identical instances. This run is
``make harness`` and ``make check-harness`` on each level at commit 71e205b,
after four changes:

* The views' SPEF is OpenROAD's extraction of the final DEF
  (``flow/extract.tcl``), which sign-off runs, and the timing models are
  written on it. The block alone on it now reads sign-off's figures: hold at
  FF +0.87 ps in ``drava_1200`` and +3.13 ps in ``drava_l4`` and
  ``drava_lp`` before the ECO below, and setup at SS +46.38, +36.47, +32.30
  and +34.51 ps.
* The harness applies its cell derates to the timing model as an encoder
  does. The models' delay arcs are nominal, and their check arcs carry the
  block's derates. The models then showed a second error: each input pin
  lumps its whole port net, while the port driver into the extracted net is
  faster, up to 3.6 ps of hold at ``drava``'s ``scan_in[6]`` (8.6 fF, the
  first buffer about 40 um from the pin). ``flow/view_pins.tcl`` now gives
  each input pin as its smallest capacitance the lumped load that gives the
  constraints' port driver the same early delay (6.9 fF at ``scan_in[6]``),
  and keeps the whole net as the largest, for setup.
* OpenSTA times the functional sessions of the block alone, the harness and
  the models, and the layout tool those of scan shift, where OpenSTA passes no
  clock edge through a gate whose test enable is held at 1. The two
  instances now agree at every endpoint in the functional sessions (0.00 ps).
  In scan shift the layout tool still gives the second instance other delays
  on some full-adder arcs, by up to 19.8 ps of setup against 5 ns or more of
  slack and 0.08 ps of hold, which the report allows only away from the hold
  margin.
* ``drava_1200`` takes a hold ECO stage on its routed layout
  (``flow/hold_eco.tcl``, ``make GRADE=1200 hold-eco``).

The hold ECO of drava_1200
--------------------------

The grade's scan data inputs had been repaired to 3 ps on the layout tool's
extraction, which sign-off reads up to 2.2 ps lower. The stage reads the
final layout of release 1.6, removes the fill, reads sign-off's parasitics
and repairs every endpoint to 3 ps of hold at FF, padding only the ends that
miss it, then routes the touched nets again and refills. It added four
``BUFx2_ASAP7_75t_R`` (``hold5831`` to ``hold5834``) on four scan hops and
changed 8 nets. No signed-off cell moved, was resized or removed, so the
pins, outline, spares and clock tree stay as they were. Router violations 0.

==========================================  =============  ==============
Figure                                      release 1.6    hold ECO
==========================================  =============  ==============
hold at FF, sign-off's parasitics (ps)      +0.87          +3.17
setup at SS, block alone (ps)               +36.47         +36.47
standard cells                              51,222         51,226
hold buffers                                1,565          1,569
SLVT cells                                  3,000          3,000
IR drop, flow's own analysis                1.65%          1.65%
==========================================  =============  ==============

The worst hold path after the ECO, flat at FF, a scan hop between lanes::

    Startpoint: u_drava_0/u_predictor.g_lane[2].u_hfilter.sum[14]$_DFF_P_
    Endpoint: u_drava_0/u_predictor.g_lane[0].u_vfilter.tap2[5]$_DFF_P_
      22.24   10.26   13.12   13.12 ^ spine_clk_0/Y (BUFx24_ASAP7_75t_L)
      12.99   12.83   20.40   95.44 ^ u_drava_0/u_predictor.u_lane_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
                             150.48 ^ .../g_lane[2].u_hfilter.sum[14]$_DFF_P_/CLK
                             185.14 v .../g_lane[0].u_vfilter.tap2[5]$_DFF_P_/SI
                             182.10 ^ .../g_lane[0].u_vfilter.tap2[5]$_DFF_P_/CLK
                       8.00  190.10   clock uncertainty
                     -14.78  175.31   clock reconvergence pessimism
                       6.65  181.97   library hold time
                               3.17   slack (MET)

Paths inside the block and all paths
------------------------------------

Worst slack in ps, flat in the harness, both modes. Inside the block flat
equals the block alone to within 0.07 ps at every endpoint. The flat loss is
the block's sign-off hold at FF less the harness's over all paths, and the
margin that the release asks for is that loss plus 1 ps.

==============  ========  ========  ========  ===========  ==========  ========  ==============
Level           setup SS  hold SS   hold FF   hold FF      sign-off    flat      margin needed,
                all       all       inside    all          hold FF     loss      kept
==============  ========  ========  ========  ===========  ==========  ========  ==============
``drava``       +46.38    +35.94    +10.90    +7.42        +9.9        2.5       3.5, kept
``drava_1200``  +14.13    +15.32    +3.12     +3.12        +3.2 (1)    0.1       1.1, kept
``drava_l4``    +30.86    +13.87    +3.06     +3.06        +3.1        0.0       1.0, kept
``drava_lp``    +34.51    +11.45    +3.13     +1.19        +3.1        1.9       2.9, kept
==============  ========  ========  ========  ===========  ==========  ========  ==============

(1) the block alone on sign-off's parasitics after the ECO; the sign-off run
of the release gives the figure.

The worst flat setup of ``drava_1200`` is the output ``org_ready`` (+14.13 ps
at SS, +36.5 ps at sign-off), of ``drava_l4`` the output ``win_ready``
(+30.86 ps), and the worst flat hold at FF of ``drava`` the original-fill
input into ``u_jobs.entries[0][19]`` (+7.42 ps) and of ``drava_lp`` the
fabric scan input into ``u_ahb.phase_address[10]`` (+1.19 ps in scan shift,
+4.1 ps at sign-off). These port paths lose to the encoder registers' own
derate, which the block's constraints give to their reference register too,
and to the harness's clock through the spine buffer and wire. Hold at FF by
class of endpoint, flat:

==============  ==========  ============  ==========  =========  ============
Level           registers   scan hops     SRAM pins   gated      gate enables
==============  ==========  ============  ==========  =========  ============
``drava``       +14.38      +10.91        +14.96      +13.62     +136.08
``drava_1200``  +14.86      +3.17         +10.24      +14.78     +115.68
``drava_l4``    +11.84      +3.06         +11.49      +14.69     +123.47
``drava_lp``    +13.10      +3.13         +7.53       +13.18     +82.65
==============  ==========  ============  ==========  =========  ============

The timing models against flat timing
-------------------------------------

For every port, the slack with the model less the slack flat, in ps, over
the functional models at SS, TT and FF and the shift models at SS and FF; a
positive difference is optimistic. The report fails above 2 ps.

==============  ======================  =======================  ========================  ======================
Level           setup, most optimistic  setup, most pessimistic  hold, most optimistic     hold, most pessimistic
==============  ======================  =======================  ========================  ======================
``drava``       +1.79 (``col_valid``)   -5.51                    +1.62 (``res_data[36]``)  -14.03 (``res_ready``)
``drava_1200``  +0.17                   -5.37                    +0.62                     -8.35
``drava_l4``    +0.00                   -5.67                    +0.53                     -15.18 (``win_valid``)
``drava_lp``    +0.22                   -5.38                    +0.41                     -10.60
==============  ======================  =======================  ========================  ======================

At the worst port of each session the model and flat timing agree to
0.5 ps in hold and 2.1 ps in setup. The larger pessimism lies at ports with
tens of ps of slack, where the smallest pin capacitance also speeds the
input transition that the model's hold tables read.

The clock at the pins
---------------------

Functional ``clk`` at SS, midpoints of early and late arrival in ps. The
harness's arrivals count from the spine end, whose buffer and wire put the
block's pin 37.0 ps later at SS (30.7 ps at TT, 27.6 ps at FF). The encoder's
balance point is the harness's mean register arrival, early and late.

==============  ===================  ==================  ====  =======================
Level           alone, min/mean/max  flat, min/mean/max  skew  encoder, early and late
==============  ===================  ==================  ====  =======================
``drava``       218.0/223.0/244.9    257.7/262.7/284.5   26.9  242.5, 282.8
``drava_1200``  211.2/218.0/237.8    250.4/257.1/277.0   26.7  237.0, 277.2
``drava_l4``    213.4/220.6/243.7    252.2/259.5/282.5   30.3  239.8, 279.1
``drava_lp``    231.7/244.1/271.7    271.1/283.6/311.2   40.1  262.2, 305.0
==============  ===================  ==================  ====  =======================

On sign-off's parasitics the clock reads slightly otherwise than the own
clock report, which extracts with the layout tool: ``drava_lp`` 40.1 ps of
skew against 37.5. The low-power level's mean is 21.1 ps after
``drava``'s and the grade's 5.0 ps before it.

Not checked
-----------

No encoder logic or wiring beyond the budgets, no crosstalk, and the timing
models at TT in scan shift, which are not delivered.
