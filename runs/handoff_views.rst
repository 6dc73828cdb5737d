Hand-off views and their checks against the block
=================================================

The views were first written and checked on the layout of the CI rehearsal (commit 91119e8), and then again on the layout with the register files' own grid (commit 2153f7b), built in ``build/flow``. The figures below are those of the second layout, whose files were:

============== ==================================================================
File           SHA-256
============== ==================================================================
``final.odb``  ``a1a551ba17487d50391f784d5cfe796e9e2624a99a3fdcf227a183ee820c961f``
``final.def``  ``d4bcc1086f67e0dd9b69ec881871da3e8a1cf0d50ea8221eb1bf75e367227172``
``final.spef`` ``7f592d9dc882bc2b16bf556c6d2aaec65d397bc0e85e1d944017b271d17f96f6``
``final.v``    ``b990002d758f862d132f83d32307e61ec973aaa14882a2515df3603416904b90``
============== ==================================================================

When the layout changes, you repeat the runs and replace the figures. On a full build the three targets are ``make views views-check views-tests``. In a build folder that holds only the final files, name the final database as up to date so that make rebuilds no earlier stage::

    make views views-check views-tests BUILD=FOLDER/flow VIEWS=FOLDER/views -o FOLDER/flow/final.odb

The three targets took 2 min 11 s together on the second layout, with at most 4 threads.

Abstract
--------

The router's abstract with its occupied layers bloated covers every layer in use with one rectangle over the die. On M7 that closes all 875 reserved tracks, and it gives the supply pins on M9 alone, although the block's M8 straps are supply metal too. ``scripts/edit_abstract.tcl`` now edits that abstract. It reads the reserved layer and its period from the flow settings, and the M7 track grid and the layer's width and spacing from the routed database. Each reserved track gets an open channel of 0.096 um, which is a 0.032 um wire with 0.032 um of spacing on each side, over the full height of the block. The 875 strips between the channels, 0.16 um wide, cover the other three tracks of each group of four. They carry ``DESIGNRULEWIDTH 0.032``, because at their drawn width the spacing table of M7 asks 0.072 um, which would close the channels. The block's M7 shapes beside the tracks are wires and via pads of the grid 0.032 um wide (the pads are 0.032 x 0.432 um and 0.032 x 0.454 um), and the check below holds each shape of the block to the spacing of its drawn width. M1 to M6 stay covered. The VDD and VSS pins get every strap on M8 and M9, and the covers of M8 and M9 are dropped, because the straps are the only metal of the block on those layers. Note that your router may therefore run signals over the block on M8 and M9 between the straps, unless your own layer plan keeps them off.

``scripts/check_abstract.tcl`` compares the abstract with the routed DEF. It checks the outline, each signal pin's direction and shapes against the block, the edge and layer of each pin (``ing_*`` west on M4, ``egr_*`` east on M4, the rest north on M5, from the flow settings), that every supply strap is a port of its net, that every shape of the block on a routing layer (wires, special wiring, via pads, fill, and cells by their outline) lies in an obstruction or in a pin of its own net, that no shape of the block comes nearer a reserved track than its spacing, and that a minimum-width wire on every reserved track keeps the M7 spacing of the technology LEF to every M7 obstruction and pin of the abstract. An obstruction counts at its design rule width where it has one, else at its own width.

=========================================== ============================ ============================
Item                                        Router's abstract            Edited abstract
=========================================== ============================ ============================
Reserved M7 tracks closed                   875 of 875                   0 of 875
M7 obstruction                              1 rectangle, whole die       875 strips
M8 and M9 obstruction                       whole die                    none
Supply straps not in the pins (of 82)       41 (every M8 strap)          0
Signal pins, west M4, east M4, north M5     296, 296, 41                 296, 296, 41
Block shapes outside obstruction and pins   0                            0
Check                                       FAIL                         PASS
=========================================== ============================ ============================

The block has 400,797 shapes on M1, 836,934 on M2, 723,340 on M3, 338,379 on M4, 193,698 on M5, 120,155 on M6, 51,190 on M7, 3,902 on M8 and 882 on M9, and every one lies under the abstract. The check fails on its bad cases. ``tests/cases/abstract_bad.lef`` closes three tracks in three ways, and ``tests/cases/rules_bad.def`` holds a block wire over a reserved track::

      FAIL  tracks        reserved M7 tracks closed: 3 of 875 (one in 4 of 3500 tracks from x 0.016 um, 0.032 um wire on each)
            obstruction (25.584 0.000) (25.648 112.000) over the track at x 25.616
            obstruction (51.248 40.000) (51.280 80.000) 0.016 um from the wire, 0.032 needed, beside the track at x 51.216
            obstruction (76.872 0.000) (76.952 112.000) 0.040 um from the wire, 0.072 needed, beside the track at x 76.816
      FAIL  block_spacing reserved M7 tracks that the block's own shapes come too near: 1
            net data (5.120 1.199) (5.152 1.501) over the track at x 5.136

As a trial of the channels in a router, on the first layout, a scratch top of 240 x 130 um held the abstract at (8, 9) um, with two nets from the north edge to the south edge on M6 and M7, one on the reserved track at 33.616 um and one on the track beside it. With the edited abstract the detailed router ran the first straight across the block (129.97 um of wire) and the second with a jog to a reserved track above and below the block (130.35 um), with no violation. With the router's abstract both nets went round the block (182.8 and 183.1 um). That trial ran in the build folder and has no make target.

Parasitics, constraints and netlist
-----------------------------------

The platform ships one set of extraction rules (``rcx_patterns.rules``, a single process corner), so there is one SPEF, ``fte.spef``. It is extracted again in the views session and differs from the flow's ``final.spef`` in 87 lines, in the fourth digit of a value. The constraints are written for each mode (``fte_func.sdc``, ``fte_shift.sdc``), and the netlist without tap, fill and decap cells (``fte.v``). The register files have no GDS in the kit, so they stay black boxes in the merged layout, and your GDS merge must take their layout from elsewhere or leave them empty.

Liberty views and port timing
-----------------------------

Each Liberty view is written in a session of its own with only its corner's libraries, from the functional constraints without ``set_driving_cell``. ``scripts/port_timing.tcl`` times the routed netlist with ``final.spef`` at each corner, from the same constraints without drivers and port budgets, with zero delay outside the ports at the edge of ``clk``, ideal port slews and no uncertainty. It measures each figure with the constraints' derates and without them. ``scripts/compare_port_timing.py`` reads the view at the same conditions (zero slew, and the 10 fF load of the east edge plus the view's pin capacitance) and passes each figure within 2 ps. The view gives constraints with the derates and delays without them, because your timing derates a delay arc of the view once more. The hold and setup figures are therefore held to the derated timing, and clock to output and insertion delay to the nominal one. The worst pins of the block were ``ing_block[29]`` for setup, ``egr_valid[1]`` (through the reset gate) for the longest clock to output, ``egr_block[37]`` and ``egr_block[68]`` for the shortest, a client table or calendar register for the latest register clock and a register file's read clock for the earliest. The worst hold pin was ``ing_block[104]`` or ``ing_block[105]``.

=================================== ============= ============= ============= ============= ============= =============
Figure (ps)                         Slow view     Slow block    Typical view  Typical block Fast view     Fast block
=================================== ============= ============= ============= ============= ============= =============
``ing_*`` setup, derated            -65.1         -65.1         -59.4         -59.4         -59.3         -59.3
``ing_*`` hold, derated             206.7         206.7         160.7         160.7         133.8         133.8
``egr_*`` clock to output, longest  524.0         523.3         384.3         384.1         306.3         305.9
``egr_*`` clock to output, shortest 368.1         368.4         270.6         270.7         215.0         215.0
``clk`` insertion, latest           284.0         284.0         211.7         211.7         172.8         172.8
``clk`` insertion, earliest         174.4         174.4         131.4         131.4         107.6         107.6
=================================== ============= ============= ============= ============= ============= =============

Every figure agreed within 0.7 ps. The largest difference is the longest clock to output, which the view interpolates between its load points of 5.76 and 46.08 fF. With the derates the block's longest clock to output is 549.4, 403.3 and 321.2 ps, and its latest insertion 298.2, 222.3 and 181.4 ps. The figures file, the table and the session's constraints stay in ``port_timing/`` of the views folder.

The comparison fails on its bad case, ``tests/cases/port_timing_bad.lib``, a fast view whose ``egr_valid[0]`` carries the slow corner's clock to output, as a session with several corners loaded would write it::

    fast    clock_to_output      egr_valid[0]                             518.0      319.2               304.0               nominal  +214.0      FAIL
    port timing: FAIL (1 over 2.0 ps or missing)

On the first layout the same script was also run under OpenSTA in place of the router's timer (``PORT_TIMER='sta -no_init -no_splash -exit'``, 1.5 min a corner). Every figure agreed within 0.9 ps but the longest clock to output, which the view gives 5.2, 3.5 and 3.2 ps above OpenSTA at the slow, typical and fast corners. The difference lies in one gate of the reset gating of ``egr_valid[0]``. The router's timer gives the OA222x2 cell 50.15 ps at the slow corner, OpenSTA 45.83 ps, at the same input slew (25.3 ps) and load (6.42 fF), and the lane outputs agree exactly (``egr_block[0]``, 423.73 ps in both). The view is pessimistic there by up to 5.2 ps for your setup check, and ``make views-check`` uses the router's timer, with which it passes.

What was not checked
--------------------

The port timing covers ``clk`` and the lane ports only, at zero port slew and the east edge's load, in functional mode. ``tb_strobe``, the scan ports, ``tb_clk``'s insertion delay, other slews and loads and the shift mode were not compared. The abstract has no obstruction on the cut layers, and no router other than the layout tool's was tried on it. That trial did not check end-of-line rules or a via from a reserved track to M8. The GDS was not rebuilt or merged here. The views were not given to the sign-off command.
