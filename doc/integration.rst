Integration of the FlexE client test engine
===========================================

The engine is a hard block (top module ``fte``) placed inline in one direction of one FlexE group. The shim demux abuts its west edge, and the mux sits across a channel from its east edge. Its ports and behaviour are specified in Interface of the FlexE client test engine, and its construction in Plan of the FlexE client test engine. It is offered in three levels: ``fte_eco2`` with four test columns at 1.45 GHz, the speed grade ``fte_1600_eco2`` at 1.6 GHz in the same outline and pins, and the derivative ``fte_c2_eco2`` with two test columns in a smaller outline. The figures in these notes are those of ``fte_eco2`` unless a section names another level. They come from ``make signoff`` on a fresh clone of commit 91c8171 (run 43 in the run records), whose final layouts are those of the first sign-off runs of the three levels (run 40).

The released levels ``fte``, ``fte_eco1``, ``fte_1600`` and ``fte_c2`` (1.0 to 1.3) are kept only as records of their runs, and the README lists the faults that each of them keeps.

Outline and pins
----------------

The outline of ``fte_eco2`` and ``fte_1600_eco2`` is 224 x 112 um (core 221.83 x 109.62 um), a rectangle twice as long west to east as it is tall. Place it in R0 with its origin at an x that is a multiple of 0.064 um on your M7 track grid, so that its reserved tracks fall on your tracks. Signals use M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - Edge
     - Ports
     - Layer
     - Order
   * - west
     - ``ing_block``, ``ing_valid``, ``ing_slot``, ``ing_cal`` (296 pins)
     - M4
     - lane 0 at the south end, 0.336 or 0.384 um apart (0.37 um on average)
   * - east
     - ``egr_block``, ``egr_valid``, ``egr_slot``, ``egr_cal`` (296 pins)
     - M4
     - as the west edge
   * - north
     - ``clk``, ``rst_n``, ``tb_clk``, ``tb_rst_n``, ``tb_strobe``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (41 pins)
     - M5
     - ``clk`` at the middle, its centre 111.996 um from the west edge

Each lane's pins stay together, from south to north block bits 0 to 65, then valid, slot bits 0 to 5 and calendar, and lane 1 follows lane 0. Both lane edges use the same order, so a lane leaves at the height at which it entered. The other clock, reset and test pins stand beside ``clk``, 1.488 or 1.536 um apart, and each core scan chain's pins stand above the slice of the core that its flops occupy. The LEF view gives the exact position of every pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 1.45 GHz
     - 200 MHz
     - core clock
   * - ``tb_clk``
     - 312.5 MHz
     - 200 MHz
     - asynchronous to ``clk``

The two clocks cross only inside the block, so treat them as asynchronous. The clock report of each level's checks (``make eco2-checks``, ``make grade2-checks`` and ``make c2eco2-checks``) measures the ``clk`` tree on the final layout, each corner alone in its session with the routed parasitics. The port registers are the registers that take an ingress lane or drive an egress lane or a scan output.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 24 18

   * - Corner
     - Insertion delay at registers (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
     - Macro lead (ps)
   * - slow (SS)
     - 287.3 to 305.2, mean 295.7
     - 17.9
     - within 8.8
     - 78.4 to 93.5
   * - typical (TT)
     - 212.1 to 225.9, mean 219.0
     - 13.8
     - within 5.9
     - 56.6 to 68.7
   * - fast (FF)
     - 169.8 to 182.0, mean 176.0
     - 12.2
     - within 4.9
     - 44.3 to 54.0

The register files' clock pins are taken from an earlier tap and lead the registers that launch into them by the figures in the last column. The Liberty views carry the insertion delay as the latency of the clock pin at each corner, and the views check has compared it with the block's own timing (see Hand-off views).

Resets
------

Both resets are asserted asynchronously and released through synchronizers inside the block. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``tb_rst_n`` low for at least 4 ``tb_clk`` cycles, with the clocks running. The fall of ``rst_n`` reaches ``egr_valid`` without a clock edge, so reset the logic that samples ``egr_valid`` with the same ``rst_n``, or assert ``rst_n`` in step with ``clk``. When lanes are accepted again after ``rst_n`` rises, and what each reset does alone and with the other, are given in Interface of the FlexE client test engine, Resets.

Port budgets
------------

The budgets count from the mean arrival of the port clock at the port registers. Both lane buses enter and leave registers with no logic between them and the pins, apart from the reset gating of the valid bits.

===================================== ========== ====================================================== ======================================== ==================
Ports                                 Clock      The chip's share                                        The block's share                        Driver or load
===================================== ========== ====================================================== ======================================== ==================
``ing_*``                             ``clk``    inputs arrive at most 275 ps after the clock, and may   the remaining 414.65 ps                  ``BUFx2_ASAP7_75t_L``, 2 fF
                                                 change from 0 ps
``egr_*``                             ``clk``    345 ps before the next edge, for the path across the    outputs valid by 344.65 ps, held from    10 fF
                                                 channel                                                 0 ps, except the fall of ``egr_valid``
                                                                                                         when ``rst_n`` falls
``tb_strobe``                         ``tb_clk`` 40% of the period (1.28 ns)                            60%                                      ``BUFx2_ASAP7_75t_L``, 2 fF
``scan_in``, ``scan_out``,            both, in   40% of the period (2 ns)                               60%                                      ``BUFx2_ASAP7_75t_L``, 2 fF
``scan_en``                           ``shift``
===================================== ========== ====================================================== ======================================== ==================

``test_mode`` and ``scan_en`` are held static in normal operation.

Reserved M7 tracks
------------------

One M7 track in four is kept free of every block shape for your routing across the block from north to south. These are the tracks at x = 0.016 + 0.256k um from the block's west edge, for k from 0 to 874, which is every fourth track of the 0.064 um M7 grid, starting with the first, over the full height. You can run a minimum-width wire (0.032 um) on each of them. The nearest block shapes on M7 are the grid's via pads and signal wires, 0.032 um wide, which stand at least 0.032 um from such a wire where the spacing table asks 0.032 um, and the pads 0.096 um. The rules report measures that clearance on the routed block under the technology LEF's M7 spacing table (runs/register_file_grid.rst), and the end-of-line rules are left to the router's own check, which found no marker.

The LEF view gives each reserved track an open channel 0.096 um wide over the whole block, and covers the strips between the channels with obstructions that carry ``DESIGNRULEWIDTH 0.032``, because the block's shapes there are of minimum width. The views check holds the abstract to the routed block and to that spacing.

Power
-----

``VDD`` and ``VSS`` enter on the block's M9 straps, which are its supply pins: 20 VDD and 21 VSS straps, 1.6 um wide, one pair every 10.752 um across the block. The LEF view also gives the M8 straps (1.6 um, one pair every 5.4 um) as supply pins. Connect your grid to the M9 straps along their length.

The specification holds the block's static drop within 2% of the supply on each rail (14 mV at 0.7 V, the typical corner) from those pins, with each macro taken as 1.5 mW. The sign-off command's analysis counts each register file at its Liberty power, a placeholder of about 8.0 mW at 1.45 GHz, plus the 1.5 mW of the limits, about 9.5 mW in all, which is stricter than the specification. With that power the drop in run 43 was 9.59 mV (1.37%) on VDD, at a macro clock buffer of the south row, and 8.32 mV (1.19%) on VSS, at a macro clock buffer of the north row. The drop at the register files' own pins was not measured. The analysis is static, with ideal supplies at the M9 pins. The drop in your grid down to those pins adds to the block's, so your share of the chip's budget is what remains after the block's share.

The block draws 280.2 mW in the sign-off power check at the typical corner on the sustained workload (run 43), of which the 24 register files take 227.0 mW at their Liberty power plus 1.5 mW each. At the specification's 1.5 mW a register file the total would be about 89 mW.

Hand-off views
--------------

``make eco2-views`` builds the views of ``fte_eco2`` from its final database, writes them to ``build/fte_eco2/views/`` and compares the abstract and each Liberty view with the routed block. ``make eco2`` writes the GDS to ``build/fte_eco2/flow/final.gds``. ``make signoff`` also shows both checks failing on their bad cases. The checks and their first runs are recorded in runs/handoff_views.rst.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - the merged layout. The register files are empty cells (black boxes), because the kit has no layout for ``fakeregfile_64x64``, so your merge must take their layout from elsewhere.
   * - LEF
     - ``fte.lef``
     - the abstract: signal pins on their edges and layers, M1 to M6 covered, the reserved M7 tracks open, and the M8 and M9 straps as supply pins
   * - Liberty
     - ``fte_slow.lib``, ``fte_typical.lib``, ``fte_fast.lib``
     - timing at each corner, each written in a session of its own from constraints without driving cells, with the clock tree in the port arcs
   * - netlist
     - ``fte.v``
     - the routed netlist with the scan chains stitched, without tap and filler cells
   * - SPEF
     - ``fte.spef``
     - the parasitics of the routed block. The kit ships one set of extraction rules with one process corner, so there is one SPEF.
   * - SDC
     - ``fte_func.sdc``, ``fte_shift.sdc``
     - the constraints of each mode, with the port budgets above

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation. ``scan_in[j]`` and ``scan_out[j]`` belong to chain j. Chains 0 to 15 are on ``clk`` and hold 692 or 693 flops each, and chain 16 is on ``tb_clk`` and holds 3. Each chain runs on one clock, so no lockup latch is needed between them.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run ``clk`` and ``tb_clk`` at up to 200 MHz. A chain of n flops takes n cycles to load or unload. The scan flops are ASAP7 ``SDFH`` cells, which pass data on from their inverting output, so a bit is inverted at each flop along a chain: a bit that enters a chain of n flops leaves it inverted when n is odd. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``tb_rst_n`` reset the logic directly, and every clock gate is open while ``scan_en`` is 1. The scan shift of each level's checks shifts a pattern through every chain of the routed netlist in simulation.

Speed grade fte_1600_eco2
-------------------------

The grade ``fte_1600_eco2`` is the function of ``fte_eco2`` closed at 1.6 GHz (625.0 ps). It keeps the outline, the pins, their layers and their order, the supply straps and the reserved M7 tracks of ``fte_eco2``. Every one of the 635 pins of its final DEF stands where ``fte_eco2`` has it, on the same layer and with the same shape, so the grade drops into the same floorplan slot. Its firmware rules are those of ``fte_eco2``. The grade's views are written from its own layout (``make grade2-views``, under ``build/fte_1600_eco2/views``), and they are what differs between the two levels:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``fte_eco2``
     - ``fte_1600_eco2``
   * - ``clk`` in ``func``
     - 1.45 GHz (689.65 ps)
     - 1.6 GHz (625.0 ps)
   * - ``ing_*``: the block's share after 275 ps
     - 414.65 ps
     - 350.0 ps
   * - ``egr_*``: the block's share before the chip's 345 ps
     - 344.65 ps
     - 280.0 ps
   * - north ports in ``func``: 40% of the period
     - 275.9 ps
     - 250.0 ps
   * - insertion delay at SS, mean, and skew
     - 295.7 ps, 17.9 ps
     - 301.6 ps, 20.9 ps
   * - insertion delay at FF, mean, and skew
     - 176.0 ps, 12.2 ps
     - 179.0 ps, 14.3 ps
   * - macro lead at FF, least
     - 44.3 ps
     - 47.8 ps
   * - power in the sign-off check (typical, sustained workload)
     - 280.2 mW
     - 306.8 mW
   * - static drop, VDD and VSS
     - 1.37%, 1.19%
     - 1.44%, 1.32%
   * - logic cells, SLVT share
     - 60,595, 15.9%
     - 62,682, 22.0%

Scan shift, the time base and the resets are as in ``fte_eco2``. The reset lengths are given in cycles, so at 1.6 GHz ``rst_n`` must be held low for at least 8 cycles of 625 ps. The chains hold 692 or 693 flops on ``clk`` and 3 on ``tb_clk``, as in ``fte_eco2``. The grade draws about 10% more power than ``fte_eco2`` on the same workload, because its clock is 10% faster, so give its slot the grade's figures.

Derivative fte_c2_eco2
----------------------

The derivative ``fte_c2_eco2`` is the function of ``fte_eco2`` at two test columns. It has the ports, pin layers and pin order of ``fte_eco2`` on the edges of a smaller outline, the clocks, modes, resets and scan of ``fte_eco2``, and the reserved M7 tracks, one in four, across its width. Its hand-off views are written by ``make c2eco2-views`` under ``build/fte_c2_eco2/views``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``fte_eco2``
     - ``fte_c2_eco2``
   * - die
     - 224 x 112 um
     - 167.94 x 83.97 um
   * - lane pins on the west and east edges (M4)
     - 0.336 or 0.384 um apart
     - 0.240 or 0.288 um apart
   * - reserved M7 tracks
     - 875
     - 656
   * - register files
     - 24
     - 8
   * - insertion delay at SS, mean, and skew
     - 295.7 ps, 17.9 ps
     - 270.2 ps, 23.8 ps
   * - insertion delay at FF, mean, and skew
     - 176.0 ps, 12.2 ps
     - 160.2 ps, 15.3 ps
   * - macro lead at FF, least
     - 44.3 ps
     - 42.7 ps
   * - power in the sign-off check (typical, sustained workload)
     - 280.2 mW
     - 112.4 mW
   * - static drop, VDD and VSS
     - 1.37%, 1.19%
     - 1.50%, 1.80%
   * - logic cells, SLVT share
     - 60,595, 15.9%
     - 41,144, 7.7%
   * - scan chains on ``clk``, flops each
     - 16, 692 or 693
     - 16, 541 or 542

Firmware for the derivative must allow for its two columns. The status read gives 2. At most two blocks a cycle can be generated or checked, and no block is dropped from test while every run of k cycles carries at most 2k + 2 tested lanes, so give the derivative calendars that spread each tested client's slots (a client on every third slot never exceeds two lanes a cycle). A dropped lane leaves as an error block while its client's generator is in force and unchanged otherwise. It is counted, and the overflow read (opcode 0x07) returns and clears the count. The specification, Two test columns, gives the rest.

Estimates
---------

The register file ``fakeregfile_64x64`` has one typical Liberty view and no layout. Timing into and out of the register files is taken from that view at every corner, with a 10% derate, and their power is a placeholder clock energy, so the following are estimates: the setup and hold slack of the paths through the register files, the macro lead above, the block's power and the static drop. The lane ports are registered with no register file on their paths, so the port arcs of the Liberty views do not rest on it.

What was not checked
--------------------

- The views were not given to the sign-off command, and no chip-level flat timing was run with them.
- The port timing of the views was compared for ``clk`` and the lane ports only, in functional mode. ``tb_strobe``, the scan ports, ``tb_clk``'s insertion delay and the shift mode were not compared.
- No abstract of the three levels was routed over. The one trial, on an earlier abstract from the same script, used the layout tool's router only and did not check end-of-line rules or a via from a reserved track to M8.
- The design-rule deck ran on 56 of the die's 276 windows (36 of 153 in ``fte_c2_eco2``), as the sign-off command samples it. The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices.
- The drop at the specification's 1.5 mW a register file was not run.
