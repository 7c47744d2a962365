R38: the four levels timed flat in the encoder harness, before the fixes
=========================================================================

The encoder harness (``make harness``, ``scripts/harness.tcl``) was run on
the views of release 1.6 of each level, as built from commit cb98b8d, after
the review of the harness (rows A1 to A9 of the design review) had been
taken into it. It holds two instances of the level's final netlist, each with
the parasitics of the delivered SPEF, fed with ``clk`` and ``hclk`` through a
``BUFx24`` and an M6 wire that gives a 50 ps transition at the pin at SS, and
times every port with the specification's budget from encoder registers at
the instances' mean register arrival, early and late. In this run the layout
tool timed every session, and the timing models were read without a cell
derate, as the integration notes of release 1.6 said that the constraints'
derates are part of every arc.

Paths inside the block
----------------------

Inside the block, flat timing equalled the block alone on the same SPEF to
within 0.07 ps at every endpoint of hold, in both modes and at
the three corners, because the harness's clock path up to the block's pin is
common to launch and capture. The loss that the sign-off notes report for
another project did not appear. The block alone on the delivered SPEF read
more hold than sign-off, however (FF, worst over both modes, ps):

==============  ========  ==========================  =========================  ===============
Level           Sign-off  alone, inside, on the SPEF  flat, inside, on the SPEF  flat, all paths
==============  ========  ==========================  =========================  ===============
``drava``       +9.9      +11.98                      +11.98                     +7.14 (port)
``drava_1200``  +0.9      +3.10                       +3.10                      +3.10
``drava_l4``    +3.1      +3.93                       +3.93                      +3.93
``drava_lp``    +3.1      +3.48                       +3.48                      +1.35 (port)
==============  ========  ==========================  =========================  ===============

The delivered SPEF was written by the layout tool's own extraction. The
reviewer extracted the final DEF of ``drava_1200`` with OpenROAD, as sign-off
does, and the worst scan hop (``u_sequencer.no_temporal_pipe[5]``, SI) read
0.87 ps against 3.10 ps on the delivered SPEF. With the delivered SPEF the
harness was kinder than sign-off (row A2).

The port paths lost what the encoder's registers lose to their own on-chip
variation: ``drava``'s worst hold at FF is an original-fill input
(``u_original_fifo.entries[0][25]``, +7.14 ps) and ``drava_lp``'s the fabric
scan input into ``u_ahb.phase_address[10]`` (+1.35 ps, +4.1 ps at sign-off).

The two instances did not agree. In ``drava`` the worst setup at SS was
26.4 ps in ``u_drava_1`` (``u_builder.umve1_sum_x[15]``) against 46.3 ps in
``u_drava_0``, and the report failed on it, at SS, TT and FF, and in
``drava_1200`` at FF. The layout tool's edge delays of the full adder
``_060686_`` (CI to CON) were 23.3:27.2 ps in ``u_drava_0`` and 6.2:34.3 ps
in ``u_drava_1``, with the same input transitions, load and parasitics,
whatever the order of the two SPEF reads, and also with only one instance
annotated. OpenSTA (``sta`` 3.1.0) on the same harness gave both instances
23.4:27.2 ps.

The timing models
-----------------

Read without a derate of their own, the models were optimistic at every
output by the derate that flat timing applies (largest difference of a
port's slack, model less flat, ps):

==============  =====================  =======================
Level           setup                  hold
==============  =====================  =======================
``drava``       +29.6 (``org_ready``)  +24.3 (``win_ready``)
``drava_1200``  +22.6 (``win_ready``)  +20.2 (``scan_out[0]``)
``drava_l4``    +30.2 (``win_ready``)  +22.2 (``win_ready``)
``drava_lp``    +29.3 (``win_ready``)  +24.9 (``win_ready``)
==============  =====================  =======================

The models' setup and hold arcs agreed with flat timing to within 0.6 ps,
and their clock-to-output arcs did once the harness's cell derates were
applied to the model cell (0.5 ps or less). The model writer folds the
derates into the check arcs and writes delay arcs at nominal delay.

The clock at the pins
---------------------

The wire is 110 to 111 um of M6 for ``clk`` and 101 to 104 um for
``hclk``. The spine buffer and wire put the block's ``clk`` pin 37.0 ps after
the spine end at SS, 30.7 ps at TT and 27.6 ps at FF (midpoints of early and
late), and every sink moves by about that much plus the slower root buffer,
39.6 ps at SS in ``drava``. The skew inside the block is unchanged.

Fixes that followed (run R39)
-----------------------------

* The views take OpenROAD's extraction of the final DEF, as sign-off's.
* The harness reads the models with its cell derates, and the integration
  notes say that the encoder's derate applies to their delay arcs.
* OpenSTA times the functional sessions.
* ``drava_1200`` gets a hold ECO stage.
