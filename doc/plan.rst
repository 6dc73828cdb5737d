Plan of the FlexE client test engine
====================================

The engine tests FlexE clients inline, in one direction of one FlexE group of up to three bonded 100GBASE-R PHYs (60 slots of 5G). Every ``clk`` cycle four 66b blocks enter on the west edge, each with its valid bit, slot tag and calendar select, and 11 cycles later four blocks leave on the east edge in the same lanes and slots. For each of 64 clients the engine passes the blocks, checks a received PRBS31 test stream, or replaces the blocks with generated test frames. Line scrambling stays in the PHY. You configure the engine and read its counters with command blocks on the local management client, which are answered in place. Everything seen at the ports and in the registers is specified in Interface of the FlexE client test engine, and this plan does not repeat it.

The design is one flat level, ``fte``, in ASAP7. It is closed at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C). The plan called for about 80,000 standard cells. At four test columns, the largest number that the specification accepts, the design has 51,850 synthesized cells (the sign-off count of run 7) and 24 ``fakeregfile_64x64`` macros. No accepted setting comes nearer to the plan, and no logic is added to reach it.

Data flow
---------

The lanes are registered at the west edge. Each lane's slot tag is looked up in the calendar that its ``ing_cal`` bit names, which gives the client and a copy of the client's handled bit. The client table is then read, and the lanes that carry a tested client are assigned to test columns. A column is one lane of generator, checker and statistics logic. It reads the client's context, generates or checks the block, writes the context back and counts the block. The output multiplexer puts each column's result back in its lane, and the egress registers drive the east edge. Passed blocks travel in a lane delay line with one register per stage, so all blocks have the same latency. The delay line alone holds 11 x 296 = 3,256 flops, because each stage carries 66 block bits, a valid bit, 6 slot bits and a calendar bit for each of the four lanes.

The lookup assigns tested lanes to columns in lane order, starting at a pointer that advances by the number assigned, so idle capacity rotates over the columns. With four columns every lane always finds one. With fewer, the plan is that the lanes of one client in one cycle are assigned together, generate clients first, and that a lane that finds no column waits one cycle in an overflow register and is served first in the next cycle, through a formatting path one stage shorter, so its latency stays 11. A lane that still found no column would be counted as overflow, and its checker would restart its history without counting errors (Design review, R3). That overflow path is not built in this release, which supports four columns only.

============================= ===================== ==========================================================================
Unit                          Module                Contents
============================= ===================== ==========================================================================
calendar and client lookup    ``fte_lookup``        calendars A and B (60 entries of client and handled bit), client table (64 entries of mode, rate and length), same-client order, column allocation
context store                 ``fte_context``       c x c context macros, live-value table, read selects and the same-client bypass
column                        ``fte_column``        one test column around its generator and checker, with the mode changes and the context update
generator                     ``fte_generator``     frame sequencing, idle insertion against a rate credit, PRBS31 advance over all of a client's data blocks in a cycle, payload expansion
checker                       ``fte_checker``       block-type decode, idle deletion, self-synchronizing PRBS31 check, error counts
statistics                    ``fte_stats``         two macros per column, touched-client vectors, read-modify-write pipeline
output multiplexer            ``fte_output``        column results back into their lanes in calendar order, egress registers
management handler            ``fte_handler``       command decode, table writes, counter reads, responses in place, initialization flags
snapshot crossing             ``fte_snapshot_sync`` four-phase request and acknowledge between ``tb_clk`` and ``clk``
wrappers                      ``fte_ram_64x64``,    the macro, the clock gate, synchronizer chains and reset synchronizers with test bypass
                              ``fte_clock_gate``,
                              ``fte_sync``,
                              ``fte_reset_sync``
============================= ===================== ==========================================================================

Test columns
~~~~~~~~~~~~

The size parameter is ``COLUMNS`` (c), the number of test columns. It is planned at 4 and accepted from 2 to 4. With c columns up to c x 1.45 G blocks/s can be under test, which at two columns is about three-fifths of the group. Context macros grow as c squared and statistics macros as 2c, so four columns take 24 macros and two take 8. ``COLUMNS`` is |columns|, set from the first synthesis. That run counted the design at four columns, and c was then to be chosen within 2 to 4 to come nearest the planned 80,000 cells. The first estimate by unit (45,000 to 60,000 cells before scan and repair) held, and four columns gave about 52,000 cells, so four, the largest accepted value, was kept. Sizes in this plan are given for four columns unless they say otherwise.

This release supports four columns only. The overflow register that fewer columns need (below, and Design review, R3) is not built, so a build with ``COLUMNS`` below 4 elaborates but does not handle a cycle with more tested lanes than columns.

Pipeline
--------

Stage n is the register loaded at clock edge n after the block was presented. The block leaves from the stage 11 register, so the latency is 11 cycles for all blocks, passed or replaced.

===== ==========================================================================================================
Stage Work in the cycle that ends at this register
===== ==========================================================================================================
1     None. The ingress registers take the lanes as presented.
2     Each lane's slot tag and calendar select are looked up, giving the client and its handled bit.
3     The client table is read, lanes of one client are ordered (offset k, count n, last), tested lanes are assigned to columns, and each column forms its context read address.
4     The live-value table is read, and the bypass selects are precomputed from the client numbers in the stages ahead. The macros sample the read address at this edge.
5     The macro read data passes the live-value select over c banks and the bypass from stages 6 and 7 of all columns. The checker history is gathered.
6     The generator and checker update the context. The loop bypass takes stage 6 of the column that wrote the client in the previous cycle. The checker's XOR check and errored-block flags are formed here, in the cycle of the lock update.
7     The macros write the context at this edge. The PRBS payload is expanded and the errors are counted.
8, 9  Statistics are read and added, generated blocks are formatted, and counter reads are summed for the handler.
10    Statistics are written. The output multiplexer picks for each lane the passed block, the column result or the handler response.
11    None. The egress registers drive the east edge.
===== ==========================================================================================================

The calendar holds a copy of each client's handled bit, so stage 2 needs only one table read and allocation can start at stage 3 beside the client table read. A client table write rewrites the copy in every calendar entry of that client in the same cycle. Splitting the lookup this way takes the two dependent table reads out of one cycle (Design review, R9).

Context loop and bypass
~~~~~~~~~~~~~~~~~~~~~~~

A context carries the LFSR state, the rate credit and the checker history from one block of a client to the next, so a read must see all earlier writes of the same client. A missed write repeats PRBS bits or breaks the checker history. The macros are written at edge 7 and read at edge 4, and a read and a write of one address at the same edge return the old data. The table gives, for two blocks of one client d cycles apart, where the later block finds the earlier write.

============== ============================================================ ============================
Distance d     The earlier write is                                         The later block takes it from
============== ============================================================ ============================
1              being computed in the same cycle                             the loop bypass at stage 6
2              in a stage 6 register, not yet written                       the stage 5 bypass from stage 6
3              written at the edge at which the read samples its address    the stage 5 bypass from stage 7
4 or more      in the macro                                                 the macro, through the live-value select
============== ============================================================ ============================

Because the writer of a client can be any column, the stage 5 bypass has 2c sources besides the banks, and its select is a (2c+1):1 multiplexer whose controls are precomputed at stage 4. The loop at stage 6 takes one add, a sign test and a select on the credit, because the candidate credit terms (j times the rate less m blocks, for each count j of blocks and m of data blocks in the cycle) are all prepared a stage early. The PRBS31 state for each possible number of data blocks, 0 to 4, is computed in parallel and selected by the decision. The stage 6 register uses strong SLVT flops.

The macros' address and write data come straight from the stage 3 and stage 6 registers in the band, and their read data is registered only after the live-value select. A register in the macro channels would add a stage to the write and move the select into the loop cycle (Design review, R10).

Context store
~~~~~~~~~~~~~

Each client's context is 64 bits. A generator context holds the LFSR state (31 bits), the credit, the frame position and the frame state. A checker context holds the last 31 received payload bits and whether they are a full history. Both also hold the client's effective mode and whether its incoming stream is inside a frame, so that a mode change waits for a frame boundary (Design review, S2 to S4).

Each column writes one bank, and each bank is replicated once for each reading column. Every macro then has one read and one write, and the store takes c x c macros, named ``ctx_w_r`` for bank w read by column r (16 at four columns). Only the column that handles a client's last block in a cycle writes the context back. The live-value table (64 x 2 bits, in flops) records which bank wrote each client last, and it takes at most one write per client per cycle.

A client table write that takes a client's handled bit from 0 to 1 sets the client's initialization flag (64 flops). The first cycle in which the client's blocks carry the set bit takes the flag at stage 3 and clears it, and all its blocks in that cycle start from the initial context, which overrides the macros and all bypasses. One column still writes the client's context per cycle, and no free column is needed (Design review, R1 and S1). Contexts are not reset.

Statistics
~~~~~~~~~~

Counts are kept per interval between snapshot strobes. Each column j counts into two macros, ``stat_a_j`` and ``stat_b_j`` (2c in all). One counts the current interval and the other holds the last interval frozen, and they swap at each snapshot. Each column also keeps two 64-bit touched vectors, for the current and the last interval. The first update of a client in an interval ignores the macro's word and counts from zero, so no macro is ever copied, swept or cleared. A sweep would need free column cycles, which do not come at full load (Design review, R2).

A counter read takes, for each column, the frozen word if the client was touched in the last interval and zero if it was not, and the handler sums the columns. The frozen macros' read ports serve only the handler, so one counter read is answered per cycle. Reads are answered not ready in the cycles after a swap in which updates of the old interval drain. Counters saturate. A column that counts one client in consecutive cycles reads the macro before its previous sum is written, so the read-modify-write pipeline forwards the sums that have not reached the macro yet. A core reset clears the touched vectors.

Clocks, resets and modes
------------------------

========== ========== =========== ===================================================
Clock      Frequency  Period      Drives
========== ========== =========== ===================================================
``clk``    1.45 GHz   689.65 ps   all logic except the time-base side of the crossing
``tb_clk`` 312.5 MHz  3.2 ns      the time-base side of the snapshot crossing
========== ========== =========== ===================================================

The two clocks are asynchronous and meet only in the snapshot crossing. A strobe starts a four-phase handshake. The request is synchronized into ``clk`` in three stages and the acknowledge into ``tb_clk`` in two. The ``clk`` side synchronizer is not reset, and its edge detector follows the synchronized level during a core reset, so a request pending across a core reset is dropped, not replayed. Each crossing path is bounded by one period of its destination clock with a maximum delay constraint, and its hold check is removed.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a synchronizer. The synchronizer flops are the only ones in the design with an asynchronous clear, because no ASAP7 scan flop has a reset pin. The core reset is distributed from its synchronizer through two register stages and resets the rest of the logic synchronously. That is why the minimum reset lengths in Interface of the FlexE client test engine (Resets) count with the clocks running.

One path does not wait for the distribution. The egress valid bits are gated by the asynchronously asserted reset, so ``egr_valid`` falls as soon as ``rst_n`` falls, without a clock edge. The ingress valid bits are qualified by a gate that opens only when all stages behind it have left reset, so a partly reset pipeline does not accept a block (Design review, R4). The gate closes through registers a few cycles after the assertion, because the asynchronously asserted reset must not reach a data pin unsynchronized. A block taken in those cycles is cleared by the valid pipeline's own reset, which lasts longer at the minimum reset length, so no block presented during a reset leaves the east edge. Calendars and client table reset to pass all clients.

Modes and scan
~~~~~~~~~~~~~~

========= ============= =========== ========== ==========
Mode      ``test_mode`` ``scan_en`` ``clk``    ``tb_clk``
========= ============= =========== ========== ==========
``func``  0             0           1.45 GHz   312.5 MHz
``shift`` 1             1           200 MHz    200 MHz
========= ============= =========== ========== ==========

Scan flops are ASAP7 ``SDFH`` cells, whose ``QN`` output inverts the data at each flop along a chain. There are 17 chains, each on one clock, so no lockup latch is needed. Chains 0 to 15 hold the ``clk`` flops, balanced to at most |scan_length| flops each, and chain 16 holds the ``tb_clk`` flops. The chains are stitched by location after the first global placement, and no chain ends on the first stage of a synchronizer.

The reset synchronizer flops stay off the chains, since no scan flop has an asynchronous clear. With ``test_mode`` at 1 they are bypassed, so the reset pins reach the logic directly. Each clock gate takes ``scan_en`` on its test enable and is open during shift. ``scan_en`` gets a buffer tree.

Floorplan
---------

Outline and area
~~~~~~~~~~~~~~~~

The outline is a rectangle twice as long west to east as it is tall. It is sized so that the standard cells after scan replacement, with their padding, and the macros fill 63% of the core at the start. Every cell with five or more signal pins gets one site (0.054 um) of padding on each side, which adds 2 x 0.054 x 0.270 = 0.0292 um² to it. Scan flops and the AO22-type cells that ASAP7 uses for multiplexers have five or more signal pins, so most of the design is padded. The core area follows as::

    A_core = (A_cells + A_padding + 24 x 8.36 x 28) / 0.63
    W = sqrt(2 x A_core),  H = W / 2

The 24 macros take 24 x 234.08 = 5,618 um². H is rounded up to whole rows of 0.270 um and W to whole sites. The first estimate of 240 x 120 um (28,800 um²) leaves 0.63 x 28,800 - 5,618 = 12,526 um² for the padded standard cells, and its macros take 19.5% of the core. The outline is |outline|, set from the first synthesis and frozen with the RTL.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 9ed6006, whose change was the last that a sign-off report called for, with the outline below. Later RTL changes need a reason from a report, a review or a failing test, and are made as ECOs on the frozen design.

============ ========== =========== ============
Outline      Width (um) Height (um) Area (um²)
============ ========== =========== ============
die          224.00     112.00      25,088
core         221.83     109.62      24,317
============ ========== =========== ============

Macro rows
~~~~~~~~~~

Twelve macros stand along the north edge and twelve along the south edge, each 8.36 um wide and 28 um tall. Every pin of a macro is on one long edge on M4. The macros are placed in facing pairs (MY, a channel of at least 15 um, then R0), so both pin edges open into one channel and the backs of neighbouring pairs carry no pins. Each macro's west edge is moved east onto the 0.256 um period of the reserved M7 tracks (see Power grid), so neighbouring pairs stand up to 0.256 um apart. A channel holds the pins' access, the tie cells of the write masks and the hold buffers of the macro inputs. Six pairs take 190 um of each row at the minimum channel, which leaves about 50 um at 240 um, and about 16 um at the final 224 um, for the west and east strips and for wider statistics channels.

The north row holds the context replicas read by columns 0 and 1 and the statistics macros of columns 0 and 1, and the south row holds those of columns 2 and 3. Reads are then local to their column. Writes, which have a whole cycle, cross the band to the other row. Within a row the pairs follow the data flow from west to east.

===================== ==================================== ====================================
Pair, west to east    North row                            South row
===================== ==================================== ====================================
1                     ``ctx_0_0``, ``ctx_1_0``             ``ctx_0_2``, ``ctx_1_2``
2                     ``ctx_2_0``, ``ctx_3_0``             ``ctx_2_2``, ``ctx_3_2``
3                     ``ctx_0_1``, ``ctx_1_1``             ``ctx_0_3``, ``ctx_1_3``
4                     ``ctx_2_1``, ``ctx_3_1``             ``ctx_2_3``, ``ctx_3_3``
5                     ``stat_a_0``, ``stat_b_0``           ``stat_a_2``, ``stat_b_2``
6                     ``stat_a_1``, ``stat_b_1``           ``stat_a_3``, ``stat_b_3``
===================== ==================================== ====================================

The context pairs stand over the middle of the band, where stages 3 to 6 sit, and the statistics pairs stand at the east end, next to the output multiplexer.

Band and strips
~~~~~~~~~~~~~~~

Each bracket below is one facing pair.

::

    north edge: clk at the middle, resets, strobe, test and scan pins
    +-------+-----------------------------------------------+-------+
    |       | [ctx] [ctx] [ctx] [ctx] [stat] [stat] north   |       |
    | west  |                                               | east  |
    | strip | band: live-value table, stages 3 to 6,        | strip |
    |       | crossbars, handler, lane delay line           |       |
    |       |                                               |       |
    |       | [ctx] [ctx] [ctx] [ctx] [stat] [stat] south   |       |
    +-------+-----------------------------------------------+-------+
    west edge: ingress pins                      east edge: egress pins

The band between the rows holds the live-value table, stages 3 to 6 of the columns, the crossbars and the handler. The column compute logic is kept in one cluster, because the one-cycle loop crosses columns. The channels beside a column's statistics pair and the east row ends hold that column's stage 7 to 10 logic (payload expansion, error count, statistics and formatting), and the context channels hold the macros' hold buffers. Utilization is sized with the padding counted, and the band starts at no more than 65% (Design review, R11). The west strip holds the ingress registers, calendars, client table and allocation, and the east strip the output multiplexer and egress registers. The lane delay line runs through the band.

Pins
~~~~

Ingress pins are on the west edge and egress pins on the east edge, on M4, in lane order with lane 0 at the south end. Each lane's pins stay together (block bits 0 to 65, then valid, slot bits 0 to 5 and calendar, from south to north), and both edges use the same order, so a lane crosses the block at one height. The 296 pins of an edge lie 0.37 um apart along the 109.62 um of the core's height. The clocks, resets, strobe, test and scan pins (41 in all) are on the north edge on M5. ``clk`` is at the middle of the edge, in the gap between the macro rows where the clock trunk starts, with the other clock, reset and test pins beside it, and each core chain's scan pins stand above the slice of the core that the chain covers.

Routing tracks
~~~~~~~~~~~~~~

The pitches below are those of the kit's technology LEF and the platform's track file. M4 (0.048 um) and M6 (0.064 um) run west to east, and M5 (0.048 um) and M7 (0.064 um) run north to south. The macros block only M1 to M4, so M5 to M7 pass over them.

At a cut through the band at four columns, the lanes carry the delay line (296 wires), the blocks going into the columns (4 x 66 = 264) and the column results going to the output multiplexer (264), 824 wires before tags and control. The band between two 28 um rows of a 120 um outline is 64 um high and offers 1,333 M4 and 1,000 M6 tracks. With half of each layer left to the local wiring of the cells, 1,166 tracks remain, and the buses take 71% of them. The band can shrink to 824 / (0.5 / 0.048 + 0.5 / 0.064) = 45.2 um before they no longer fit, which bounds the outline height at about 101 um.

North to south, every fourth M7 track is reserved for the chip, so M7 keeps three tracks in four. Across the first estimate of 240 um, 938 of the 3,750 M7 tracks are reserved, and across the final 224 um, 875 of 3,500. A facing pair spans 2 x 8.36 + 15 = 31.72 um and offers 660 M5 tracks and 495 M7 tracks, of which 371 are free. The pair's read data, write data, addresses and enables come to 2 x (64 + 64 + 12 + 2) = 284 nets, 28% of the 1,031 tracks, before the M5 straps and the grid's M7 via pads. M6 carries no power straps and stays for the lane buses and the clock spine.

Clock tree
----------

The ``clk`` tree starts at the pin in the middle of the north edge. A trunk runs south on M7, over the north macro row, to a spine that runs west to east on M6 along the middle of the band, from the west strip to the east strip. Branches leave the spine north and south on M7, into the rows, the channels and the band, and the last buffer level drives the registers' clock pins. Every net from the root to the last buffer level is routed on M6 and M7 only, apart from pin access.

The spine is balanced so that the ingress registers at its west end and the egress registers at its east end lie within 30 ps of the mean clock arrival at the port registers, at each corner. Sign-off allows 5% of the period (34.5 ps) or 30 ps, and the tree is built to the tighter figure. The clock slew at registers' clock pins stays within 60 ps at the typical corner.

The macros' clock pins are taken from an earlier tap on their branch, one or more buffer levels above the register leaves. The tap leads the registers by at least 35 ps at the fast corner, which is about 60 ps at the slow corner (Design review, R12). The macros need 50 ps of hold at all corners on address and write data, which come straight from band registers. With the lead, the clock to output of the registers covers that hold, and few hold buffers go into the channels. Buffer delay shrinks at the fast corner, so the lead is set there, where hold binds. The lead also shortens the read path by as much as it leads, and costs the same on setup into the macros, which has room (see Budgets). Keep the macros off a separate tree, because its insertion delay would not track the registers.

``tb_clk`` has a small separate tree near the north edge for the time-base side of the crossing.

Power grid
----------

Standard cell rows have VDD and VSS rails on M1 and M2. Vertical M5 straps, 0.12 um wide and one pair every 5.376 um, tie the rails together. M8 and M9 carry power alone. The M8 straps run west to east, 1.6 um wide and one pair every 5.4 um, and the M9 straps run north to south, 1.6 um wide and one pair every 10.752 um. The M9 straps are the block's supply pins. Via stacks join M5 to M8 through M6 and M7, with one column of six cuts on each via layer. The grid has no other shapes on M6 and M7 than the pads of those stacks, and its M7 pads are 0.032 um wide. Every M5 strap is centred midway between two reserved M7 tracks, so that each pad keeps 0.096 um from the wires that the chip may run on those tracks, where the layer's spacing table asks 0.032 um for a pad of minimum width.

Each register file has a grid of its own. The core straps stop one halo short of a macro. Over the macro, seven M5 straps of each net, 1.024 um apart, cross its 18 M4 supply rails of that net, and a stack joins each of them to every M8 strap of the net that crosses the macro. A macro thus takes its current through 126 vias from M4 to M5 and about 35 stacks to M8 on each rail. The macros' west edges stand on the 0.256 um period of the reserved tracks, so that one offset puts the straps midway between reserved tracks over every macro.

Static drop must stay within 2% of the supply on each rail, 14 mV at the typical corner's 0.7 V, where the power analysis runs. The specification takes each macro as 1.5 mW. The sign-off command adds this figure to the register file's own Liberty power, a placeholder clock energy of about 7.9 mW a macro, and so counts each macro at about 9.4 mW, 13.5 mA at 0.7 V. That is stricter than the specification, and a grid that passes there meets it. The grid is therefore sized for 13.5 mA a macro, with the cells around it on the same straps.

The drop from the M9 pins to a macro's pins, at 13.5 mA, is estimated as follows. The resistances are those that the sign-off analysis uses (0.463 ohm a square on M5 and 0.401 on M8, 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part of the path
     - Resistance
     - Drop (mV)
   * - M8, from the macro to the M9 pins on either side, at most 5.4 um away, on the five straps that cross the macro
     - 5.4 um x 0.25 ohm/um, two ways, five straps: 0.14 ohm
     - 1.8
   * - 35 stacks from M8 to M5, each 6 x 11.8 / 36 + 2 x 8.2 / 6 = 4.7 ohm
     - 0.13 ohm
     - 1.8
   * - M5 straps over the macro, 1.9 mA each over 28 um, stacks every 5.4 um
     - 3.86 ohm/um, load spread along the strap
     - 1.0
   * - 126 vias from M5 to the M4 rails, two cuts each
     - 0.05 ohm
     - 0.6
   * - Total
     -
     - 5.2 (0.75%)

The sign-off analysis of run 8 gives 6.5 mV (0.93%) at the worst macro's pins on VDD and 5.6 mV (0.80%) on VSS, and 9.9 mV (1.41%) and 8.9 mV (1.27%) at the worst cells, which lie at the foot of the clock trunk by the south macro row. Before the macros had a grid of their own, one or two core straps crossed each macro, and the same analysis gave 27.7 mV (3.96%) at a statistics macro's pins. At the specification's 1.5 mW a macro, the macros' share of each figure falls to a sixth. The records of these runs are in runs/.

Manufacturability rules
-----------------------

Three rules from the product's yield plan tighten the kit. A rules script applies them at build time from the installed kit, and it only tightens the kit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Rule
     - Requirement
     - How the script applies it
   * - reserved tracks
     - One M7 track in four carries no block shape, so that the chip can route across the block.
     - It reads the M7 track grid that the platform's track file creates (offset 0.016 um, pitch 0.064 um) and places a routing obstruction one wire wide (0.032 um, from the technology LEF) on every fourth track from the first, at x = 0.016 + 0.256k um, over the full height.
   * - padding
     - One site of placement padding on each side of every cell with five or more signal pins.
     - It counts the non-supply pins of each master in the cell libraries that the flow loads, and gives each master with five or more one site of padding on each side, before global placement and for each legalization.
   * - clock trunks
     - Clock nets from the root to the last buffer level on M6 and M7 only, apart from pin access.
     - After the tree is built it finds, by query, the clock nets whose loads are clock buffers, and limits their routing to M6 and M7.

A rules report reads the routed database and lists the shapes on reserved tracks, the clock wiring above the leaf level off M6 and M7 outside pin access, and each padded instance with its neighbours. The block is accepted when the first two lists are empty and no padded instance has another logic cell within one site on either side.

Budgets
-------

The budgets are for the slow corner against the period of 689.65 ps. All cell and wire delays of a data path carry a 5% late derate, and the macro carries 10% instead because it has only a typical view. External delays, setup (30 ps for a register, 50 ps for a macro) and the 20 ps setup uncertainty are not derated. Port paths also count the 30 ps by which a port register may lie from the mean clock arrival. The derate on clock paths that launch and capture do not share is left out, and it costs 1 ps for every 10 ps of such path, out of the margin. All figures here are estimates, and those of the read path rest on the macro's typical view.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Path
     - Term
     - Estimate (ps)
     - Derated (ps)
   * - read path, macro to stage 5
     - macro clock to data, with the typical-view derate
     - 218
     - 239.8
   * -
     - wire
     - 40
     - 42.0
   * -
     - (2c+1):1 bypass and bank select
     - 100
     - 105.0
   * -
     - setup and uncertainty
     - 50
     - 50.0
   * -
     - **total, margin**
     - 
     - **436.8, 252.9**
   * - loop, stage 6 to stage 6
     - stage 6 register (strong SLVT flop)
     - 50
     - 52.5
   * -
     - c+1 bypass
     - 70
     - 73.5
   * -
     - wire across the columns
     - 40
     - 42.0
   * -
     - parallel credit sums
     - 170
     - 178.5
   * -
     - decision
     - 70
     - 73.5
   * -
     - result select
     - 70
     - 73.5
   * -
     - setup and uncertainty
     - 50
     - 50.0
   * -
     - **total, margin**
     -
     - **543.5, 146.2**
   * - stage 2
     - ingress register
     - 60
     - 63.0
   * -
     - 60-entry calendar read of client and handled bit (8 levels)
     - 320
     - 336.0
   * -
     - setup and uncertainty
     - 50
     - 50.0
   * -
     - **total, margin**
     -
     - **449.0, 240.7**
   * - stage 3
     - stage 2 register
     - 60
     - 63.0
   * -
     - same-client order, 6-bit compares of the four lanes (3 levels)
     - 120
     - 126.0
   * -
     - allocation, tested lanes counted onto the pointer (3 levels)
     - 120
     - 126.0
   * -
     - read address select, 4:1 over the lanes' clients (2 levels)
     - 80
     - 84.0
   * -
     - setup and uncertainty
     - 50
     - 50.0
   * -
     - **total, margin**
     -
     - **449.0, 240.7**
   * - macro inputs, stage 3 or 6 register to macro
     - register clock to output
     - 50
     - 52.5
   * -
     - wire to the far row (twice the read path's)
     - 80
     - 84.0
   * -
     - early macro tap at the slow corner
     - 60
     - 60.0
   * -
     - macro setup and uncertainty
     - 70
     - 70.0
   * -
     - **total, margin**
     -
     - **266.5, 423.2**
   * - ingress, pin to stage 1
     - input delay
     - 275
     - 275.0
   * -
     - port buffer and wire
     - 60
     - 63.0
   * -
     - port register skew
     - 30
     - 30.0
   * -
     - setup and uncertainty
     - 50
     - 50.0
   * -
     - **total, margin**
     -
     - **418.0, 271.7**
   * - egress, stage 11 to pin
     - port register skew
     - 30
     - 30.0
   * -
     - clock to output
     - 50
     - 52.5
   * -
     - wire and buffer
     - 60
     - 63.0
   * -
     - output delay
     - 345
     - 345.0
   * -
     - uncertainty
     - 20
     - 20.0
   * -
     - **total, margin**
     -
     - **510.5, 179.2**

The stage 2 and 3 figures count 40 ps a logic level in LVT. In stage 3 the 64-entry client table read (8 levels, 336 ps derated) runs beside the order and allocation and ends at the same 449 ps. The read path does not count the early macro tap, which gives it about 60 ps more at the slow corner. The loop is the tightest path, and it closes only with strong SLVT flops at its register. SLVT stays within 32% of the cells.

Both lane buses enter and leave registers with no logic between them and the port, apart from the reset gating of the valid bits.

Functional ECO 1
----------------

Release 1.0 clears a client's handled bit on a write to pass from check, even while the client's exit from generate is still pending, so a client written out of generate and then through check to pass can lose the end of its last generated frame. ECO 1 (``fte_eco1``) keeps every client that has been written to generate handled until the next core reset, as Interface of the FlexE client test engine now states under Client table and Mode changes. It is made on the routed 1.0 database, and the 1.0 RTL, bench and scripts stay as they are, so that ``make`` still rebuilds the 1.0 layout unchanged.

The RTL change is ``eco/fte_eco1_rtl.patch``, applied to a copy of ``rtl/``. Each client table entry gets one register, ``entry_generated``, set by a write of mode 2 and cleared by a core reset, on the entry's own clock gate. The handled decision of a write of mode 0 reads each entry's mode through a copy whose low bit is cleared once the entry has been written to generate, so that such a client reads as out of check and stays handled. The change sits in the data of the write's 64-to-1 mode selection, where it leaves the entry, and not after the selection: the old selection and decision keep their gates, and the new logic is one gate an entry on a path from registers. The changed bit (``entry_mode_written_low``) is a named net with a keep attribute, so that synthesis keeps it apart and the ECO can put it in place of the mode bit on the layout's selection.

Three earlier forms were tried on the layout and dropped. The first selected ``entry_generated`` by the write's client number and joined it to the decision after the selections: the patched synthesis built that selection 16 gates deep and the ECO missed setup by 313.8 ps at SS. The second kept a copy of ``entry_generated`` in each calendar entry and joined a term of each entry's own registers at its handled register: the copy's new 64-to-1 selection by the calendar write's client number missed setup (-81.2 ps routed) and the ECO added 2,356 cells. The third read the term by each lane's command index ahead of the write's priority and joined it at 121 nets near the registers: it met setup on the global routes (+13.0 ps), but its four new selections crowded the lookup until detailed routing stopped with over 800 violations. The ECO's run record gives each attempt.

Cone of the change
~~~~~~~~~~~~~~~~~~

The cone is found from the two synthesized netlists by ``scripts/eco_cone.py`` and is stated here from the patch:

=============================================================== ======= =============================================================
Registers                                                       Count   Change
=============================================================== ======= =============================================================
``u_lookup.g_client[*].entry_generated``                        64      new, one a client table entry
``u_lookup.g_client[*].entry_handled``                          64      next state: the handled bit after a client write
``u_lookup.g_calendar[*].g_entry[*].g_slot.entry_handled``      120     next state: the copies of that bit in both calendars
=============================================================== ======= =============================================================

Nothing else changes: the initialization marks, the client table's other fields, the lane pipeline and the clock gates keep their logic. From the patch alone the new logic is one gate an entry for the changed mode bit, one or two for each new register's input, and an inverter where the layout reads the bit in the other sense, about 250 cells. ``scripts/eco_cone.py`` finds 297 logic cells, and 64 pins of the layout's mode selection, one an entry, take the changed bit in place of the mode register's output. Loads of the mode register that lead to a scan shift input (hold buffers on the chains) keep the register. The new registers take 64 scan flops, stitched into the core chains so that the chains stay balanced.

ECO targets
~~~~~~~~~~~

The targets follow from the cone, and they were set for the first form of the patch (64 flops and 481 logic cells). The present form is smaller, and the targets are kept. The ECO's repair may buffer and resize each new cell, so no more than two more cells are allowed for each added cell, and at most 1,700 cells are added in all. The old logic that only the changed registers read is a few gates ahead of their inputs, so at most 50 cells are removed. No start cell may move, since every start cell is locked while the new cells are placed. Every net with a new or moved pin is routed again, and the router may move a neighbour, so at most 4,000 nets are rerouted. The layout keeps its ports, pins, pin order, outline, clock tree (apart from the 64 new sinks) and the place of every start cell, and the ECO stage fails like the base flow on a router violation, negative slack in any scene, an unconstrained endpoint or an unrouted net.

=================== ====== =================================================================
Figure              Bound  Reason
=================== ====== =================================================================
``cells_added``     1,700  64 flops and up to 481 cone cells, with up to two repair cells each
``cells_removed``   50     old gates that only the changed registers read
``cells_moved``     0      every start cell is locked
``nets_rerouted``   4,000  the new cells' nets, the changed pins' nets and the router's neighbours
=================== ====== =================================================================

Speed grade fte_1600
--------------------

The grade ``fte_1600`` is the function of release 1.1 (the RTL with ``eco/fte_eco1_rtl.patch``) closed at 1.6 GHz, a core period of 625.0 ps, at the same corners, derates and uncertainties. It keeps the 224 x 112 um outline, the pin sides and the pin order of ``fte``, so that it drops into the block's floorplan slot, and it is built from synthesis on the patched copies, not by an ECO. Its build folder is ``build/fte_1600``, and it runs on the same scripts as ``fte``, so its floorplan, macro placement, power grid and clock structure are those of ``fte``, and only the timing of its placement differs (Placement timing below). The core period is one setting, ``CORE_PERIOD_PS`` (689.65 for ``fte`` and ``fte_eco1``, 625.0 for the grade), which the functional constraints read for the clock, the north ports' 40% share and the bounds of the reset and the snapshot request. The grade's design description is the ECO's with ``clk`` at 0.625 ns, so every bench run is made at the grade's clock. Four blocks a cycle then give 409.6 Gb/s, and the workload's activity is that of the grade.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

The table takes each path of Budgets, with its derated estimate, against 625 ps, and against the paths of the 1.1 layout timed at 625 ps. Those figures are the worst setup slack of the path's register group on the routed ECO 1 database at the slow corner, with its own clock tree and extracted parasitics (``make paths``, which runs ``scripts/path_groups.tcl`` and ``scripts/path_summary.py``, in the run record of the speed grade). The 1.1 layout meets 689.65 ps by +26.3 ps, so at 625 ps its worst path misses by about 38 ps, and by 45.9 ps in this analysis.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 36

   * - Path
     - Estimate (ps)
     - Margin at 625 ps
     - 1.1 layout at 625 ps
     - Fix
   * - read path, context macro to stage 5
     - 436.8
     - 188.2
     - +247.0
     - none
   * - loop, stage 6 to stage 6
     - 543.5
     - 81.5
     - -38.7 (169 ends)
     - synthesis and repair at 625 ps, SLVT on the loop
   * - stage 2, calendar read
     - 449.0
     - 176.0
     - -4.5 (2 ends)
     - synthesis at 625 ps
   * - stage 3, client table read, order, allocation
     - 449.0
     - 176.0
     - -45.3 (75 ends)
     - synthesis and repair at 625 ps
   * - macro inputs, stage 3 or 6 to the macros
     - 266.5
     - 358.5
     - +16.2
     - none
   * - ingress, pin to stage 1
     - 418.0
     - 207.0
     - +89.9
     - none
   * - egress, stage 11 to pin
     - 510.5
     - 114.5
     - -5.5 (1 end)
     - repair at 625 ps
   * - egress valid, reset synchronizer to pin
     - (not budgeted)
     - 
     - -38.2 (4 ends)
     - placement and repair at 625 ps
   * - lane buses across the band, stage 4 to 5 and 9 to 10
     - (one register a stage)
     - 
     - +127.9, +55.2
     - none

Paths that the budgets do not name also miss on the 1.1 layout at 625 ps: the stage 6 update from the lookup's stage 5 registers (-45.9 ps) and from the stage 5 context (-33.2 ps), the counter-read sums of the handler (-39.9 ps), the checker's error count (-37.3 ps), the calendar writes into the calendar entries (-35.1 ps) and their clock gates' enables (-28.5 ps), and the live-value read at stage 4 (-17.9 ps). In all, 642 endpoints miss. The estimates all fit, and the misses come from the 1.1 layout's sizing, not from its logic depth: setup repair stops once a path meets its clock, so on the 1.1 layout every group that was near 689.65 ps sits within 40 ps of it. No path calls for an RTL change.

The fixes are therefore those of the flow:

- Synthesis runs at 625 ps, so that every cone is mapped for the grade's clock. The synthesis estimate of the 1.0 netlist missed its clock by 39 ps and the layout then met it by 26 ps, so the estimate is no bar to the layout.
- Placement is judged and repaired as the tree will time it (below).
- Repair after the tree and on the global routes is that of ``fte``, against the real tree. SLVT is spent where repair needs it, within 32% of the cells (19.6% on the 1.1 layout, which leaves about 7,700 cells).
- The reset synchronizer's last stage, which gates the egress valid bits, has five loads, and timing-driven placement and repair are left to take it towards the east edge. The clock is not changed for it.

Placement timing
~~~~~~~~~~~~~~~~

Before the clock tree the clocks are ideal, so placement timing leaves out the tree's skew and the derate on the parts of the clock paths that launch and capture do not share. On the 1.1 layout at 625 ps, the setup slack of 1,595 register-to-register endpoints within 80 ps of failing is 31.2 ps worse on the mean with the built tree than with ideal clocks, 40.4 ps worse at the 90th percentile and 47.4 ps at most. The grade's placement is therefore timed and repaired with a setup uncertainty of 60 ps on ``clk`` (the specification's 20 ps and 40 ps for the tree). The macros' clock pins are given their early tap's lead of 60 ps at the slow corner (68 to 91 ps measured on the 1.1 layout), so that the read paths are not repaired for a lead that the tree will give them. Both settings apply only before the tree and only to the grade, so ``fte`` rebuilds as released. From the clock tree on, timing is that of the built tree, and detailed routing is decided on it: the routing stage routes only when setup and hold at global route are within 2% of the period.

Outline
~~~~~~~

The outline is that of ``fte``, which started the 1.0 netlist at 62.8% with padding. A netlist synthesized for a shorter period is larger, so the grade may start a little above 63%, and its starting utilization is reported by the floorplan stage. The grade's netlist of 52,734 cells starts at 63.2% (runs 19 and 20), and the band held 64.2% at placement in run 20. The band between the macro rows must stay at no more than 65% at placement. Area is spent (upsizing, SLVT, buffering) only by repair on paths that need it, and repair sizes other cells down where they have slack.

Derivative fte_c2
-----------------

The derivative ``fte_c2`` is the function of release 1.1 built with two test columns, for a part that tests up to three-fifths of a group. It runs at 1.45 GHz at the corners, derates and uncertainties of ``fte``, with the same ports, pin sides, pin layers, pin order, clocks, modes and 11-cycle latency, in its own smaller outline. Every block still passes at four a cycle (371.2 Gb/s), and up to two blocks a cycle (185.6 Gb/s of payload) can be under test. Its behaviour is given in Interface of the FlexE client test engine, section Two test columns. It is a level of its own, built from synthesis. Its RTL, bench, model and design description are patches on the 1.1 sources (``derivative/fte_c2_rtl.patch``, ``derivative/fte_c2_tb.patch`` and ``derivative/fte_c2_design.patch``), which ``make c2-sources`` applies to copies of the ECO's patched sources in ``build/fte_c2``. The released levels build from their own sources as before.

What changes
~~~~~~~~~~~~

=============================== ======================== ===========================================
Item                            ``fte`` (four columns)   ``fte_c2`` (two columns)
=============================== ======================== ===========================================
context macros ``ctx_w_r``      16                       4 (``ctx_0_0``, ``ctx_0_1``, ``ctx_1_0``, ``ctx_1_1``)
statistics macros               8                        4 (``stat_a_0``, ``stat_b_0``, ``stat_a_1``, ``stat_b_1``)
live-value table                64 x 2 bits              64 x 1 bit
stage 5 bypass and bank select  9:1                      5:1
overflow path                   not needed               built (below)
calendar entries                client, handled copy     client, handled copy, generate copy
synthesized cells               51,850                   34,581 (run 27)
outline                         224 x 112 um             167.94 x 83.97 um (below)
=============================== ======================== ===========================================

Overflow path
~~~~~~~~~~~~~

With two columns a cycle can bring up to four tested lanes, so the overflow path of Test columns is built. Allocation needs each lane's class before the client table read ends (Design review, D2). Each calendar entry therefore holds a copy of whether its client's table mode is generate beside the handled copy, rewritten by the same client table writes and copied by the same calendar writes (120 flops). The copy is read with the client id at stage 2, and stage 3 allocates the two columns from the stage 2 registers and the overflow register alone, beside the table read. The order is the waiting lanes, then the generate class, then the check class, each client's lanes in lane order. The overflow register holds up to two lanes for exactly one cycle, each with its block, its lane, its client and its order within the client.

A waiting lane is one cycle late in its column. Its order fields (offset, count, last) are computed for the cycle in which it is served, over its client's waiting lanes first and then the client's new lanes, so exactly one column writes the client's context back in each cycle, and its context read sees the write of the client's earlier lanes through the loop bypass. Its checker history is the client's block before it in arrival order (Design review, D1). The column's generated block for a waiting lane reaches the output multiplexer through a formatting path one stage shorter, so that it rejoins its own lane at stage 10 and leaves with the 11-cycle latency.

A dropped lane sets its client's restart mark, which the client's next new lane takes at stage 3 (Design review, D4). A dropped lane carries a flag and its client down the lane pipeline, and the output multiplexer sends the error block in its place when the client's generator is in force (Repaired levels below). The overflow count (16 bits, saturating) adds the lanes dropped each cycle and is read and cleared by the handler's overflow read.

No lane is dropped while every run of k cycles carries at most 2k + 2 tested lanes. Let cycle t drop a lane and let s be the last cycle at or before t that starts with an empty overflow register. Each cycle from s to t - 1 serves two lanes and leaves the rest waiting, so the register holds N(s) + ... + N(t-1) - 2(t - s) lanes at cycle t, where N is the number of tested lanes of a cycle. Cycle t drops a lane when these and N(t) are more than four, that is when the k = t - s + 1 cycles from s to t carry more than 2k + 2 tested lanes. The sustained workload carries two tested lanes every cycle, which meets the bound at every length. Clients that stay handled after leaving generate keep taking columns and count toward it (Design review, D5).

In the RTL the overflow register holds, for each of its two entries, a valid bit, the lane and the client. The waiting lane's block is not copied into it: its column takes the block from the lane delay line one stage further on, which saves 132 flops. Its client table fields are those of its own cycle's read, replaced by the fields of a client table write to its client that takes effect at the next edge, which gives the fields that the blocks of the next cycle read without a second table read. Its initialization mark is read in the cycle in which it is served. The column's result for a waiting lane is taken from the generator's stage 8 registers into the output multiplexer, and the lane carries a waited bit and its column down the lane pipeline from stage 4 on. Each column's compacted blocks come from two shared registers of 66 bits, one for each served position, in place of the four blocks a column of 1.1 which would be 528 flops at two columns.

Floorplan
~~~~~~~~~

The four macros of column 0 (the two context replicas that column 0 reads, ``ctx_0_0`` and ``ctx_1_0``, and its statistics pair) stand in two facing pairs along the north edge, and those of column 1 along the south edge, in the middle of the length with the 14 um gap for the clock entry between the pairs. The scripts of ``fte`` place them: they find the macros and their roles by name, and take the number a row from the count of context and statistics macros. The band between the rows holds both columns' stages 3 to 6, the live-value table and the bypass, so the one-cycle loop stays in one cluster. The west strip holds the ingress registers, calendars, client table, allocation and the overflow register, and the east strip the output multiplexer and egress registers. The macros obstruct M1 to M4 only, so the lane buses cross the macro section in the band and on M6 over the macros. The 296 ingress and 296 egress pins keep their order and layers on the shorter west and east edges, 0.28 um apart on M4.

======================= ================================================ ================================================
Pair, west to east      North row (column 0)                             South row (column 1)
======================= ================================================ ================================================
1                       ``ctx_0_0`` (MY), ``ctx_1_0`` (R0)               ``ctx_0_1`` (R180), ``ctx_1_1`` (MX)
2                       ``stat_a_0`` (MY), ``stat_b_0`` (R0)             ``stat_a_1`` (R180), ``stat_b_1`` (MX)
======================= ================================================ ================================================

The clock trunk and spine, the early macro tap, the power grid with the macros' own straps, the reserved M7 tracks and the padding are those of ``fte``, made by the same scripts. The floorplan and clock structure follow the plan, so no review of a plan change was needed. Placement is timing-driven with no regions, as for ``fte``, so the band's contents are the placer's. In run 27 it put 106 of column 0's 168 stage 6 registers in the macro section and 62 in the east strip, and only 49 of column 1's in the macro section and 119 in the east strip, so the loop's cluster reaches into the east strip. The loop still meets its clock there (+29.5 ps at placement), and this was not changed. A region that held the columns and the context registers in the band was tried in the trial (run 25) and left out, because the placer kept every other cell out of it, which left the band at 49% and cost 13 ps. The global placement density of the derivative is 0.64 (0.66 for the other levels), since at 0.66 its band came out at 65.2%.

Outline
~~~~~~~

The outline follows from the formula of Outline and area with the eight macros (8 x 234.08 = 1,872.6 um²)::

    A_core = (A_cells + A_padding + 8 x 234.08) / 0.63

After the scan swap the first synthesis of the overflow RTL (run 26, 34,568 cells) takes 5,979.8 um² of cells, taps included, and 659.2 um² of padding, so the core needs 13,559 um². With the 1.08 um core margin of ``fte``, a height rounded up to whole rows and a width to whole sites, the die is 167.94 x 83.97 um and starts at 62.8% with padding. The floorplan stage prints the outline that its netlist asks for, so a later netlist can be checked against it.

Budgets at two columns
~~~~~~~~~~~~~~~~~~~~~~

The paths of Budgets are shorter at two columns (a 5:1 select in place of 9:1). Two paths are new: the stage 3 allocation, which takes the overflow register and the two classes from the calendar copies beside the client table read, estimated at about 490 ps, and the shortened formatting path of a waiting generate lane from the generator's stage 8 registers into the output multiplexer. Both must fit 689.65 ps at SS with scan flops, clock gates, OCV and the 20 ps uncertainty. The table gives the placed timing at SS with ideal clocks of run 27 (``scripts/path_groups.tcl`` on the placed database).

================================================ ============ ======================================================
Path                                             Slack (ps)   Worst endpoint
================================================ ============ ======================================================
stage 3 client table read (1.1 path)             +27.4        ``s2_slot`` to ``s3_lane_handled``, arrival 620.0 ps
stage 3 allocation, restart mark                 +42.8        ``s2_client`` to ``s3_position_mark``
stage 3 allocation, column pick and order        +46.8        ``s2_tested`` to ``s3_column_pick``
stage 3 dropped lanes                            +47.5        ``s2_generated`` to ``s3_dropped``
context read address (stage 3 to stage 4)        +59.7        ``u_lookup`` stage 3 to ``u_context`` stage 4
overflow register to stage 3                     +74.7        ``wait_client`` to stage 3
shortened formatting path                        +116.4       generator ``s8_replace`` to ``s10_block``
whole design                                     +27.4        the table read above
================================================ ============ ======================================================

The placed timing is positive, well within 5% of the period, so the derivative's RTL needed no change for timing.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen as of commit 91e5070, whose ``derivative/fte_c2_rtl.patch`` is the RTL of the first full pass (run 27), with the outline below, set in commit 534529c. Later changes to the derivative's RTL need a reason from a report, a review or a failing test.

============ ========== =========== ============
Outline      Width (um) Height (um) Area (um²)
============ ========== =========== ============
die          167.94     83.97       14,102
core         165.78     81.81       13,562
============ ========== =========== ============

The die area is a goal of the derivative's locked limits (at most 14,102 um²), and release 1.3 is signed off within it.

Repaired levels
---------------

Two faults of the released levels are repaired in three new levels, each laid out from synthesis with the outline, pins, settings and scripts of the level that it repairs:

=================== ======================= =========================================================== ==================
Level               Repairs                 Sources                                                     Build folder
=================== ======================= =========================================================== ==================
``fte_eco2``        ``fte_eco1`` (1.1)      1.1's copy with ``eco/fte_eco2_*.patch``                    ``build/fte_eco2``
``fte_1600_eco2``   ``fte_1600`` (1.2)      the sources of ``fte_eco2``, with ``clk`` at 625.0 ps       ``build/fte_1600_eco2``
``fte_c2_eco2``     ``fte_c2`` (1.3)        1.3's copy with ``eco/fte_c2_eco2_*.patch``                 ``build/fte_c2_eco2``
=================== ======================= =========================================================== ==================

The checker of every level counted bit errors and errored blocks only while it was locked, so a stream that never locked or that lost lock read like a clean one. The lock state is removed. The first data block after the checker starts only fills the history, and every later one is checked and counted. The stage 6 flags of the own block (errored and counted) lose their lock term, the lock tables of the checker go, and the two lock fields of the checker context become reserved bits written 0. Synthesis at four columns gives 50,717 cells against 52,274 for release 1.1.

At two columns the calendar's class copy was a client's history (written to generate since the last core reset), and a dropped lane of that class left as an error block. The copy now follows the client table's mode (set by a write to generate, cleared by a write of any other mode) and only orders the lanes at stage 3. What replaces a dropped lane follows the client's mode in force instead, which only the contexts hold. A vector of 64 flops beside the live-value table, ``generating``, is written at edge 7 with the context: each column that writes a client's context back sets the client's bit to whether the written mode is generate, and a core reset clears it. Each lane carries its dropped flag and its client from stage 3 to stage 8, and the stage 9 register of a dropped lane reads its client's bit. A lane is dropped in cycle t only when two lanes are served and two wait, so in cycle t+1 both columns serve the two waiting lanes. The writes at edge t+8 therefore complete every block of the client presented before the dropped lane, and none presented after it, so the bit read at stage 8 is the mode in force just before the lane. This takes 64 flops and 128 six-bit compares for the vector, 144 flops for the lane clients of stages 3 to 8 and four 64-to-1 one-bit reads ahead of stage 9, and no path of stages 2 to 6 changes.

The released levels stay as records of their runs, and the README says which fault each keeps. The ECO stage that laid out release 1.1 (``flow/eco.tcl``, ``scripts/eco_cone.py`` and its hooks) is not part of the build of the repaired levels, and it runs at commit 4440dd8.

Verification
------------

The self-checking testbench is written from Interface of the FlexE client test engine, and it checks each block on the east edge against a reference model. Its runs are selected by name.

====================== ==================================================================================================================
Run                    What it covers
====================== ==================================================================================================================
``workload``           Sustained traffic over all 60 slots with pass, check and generate clients. It measures the throughput (four blocks a cycle, 371.2 Gb/s of payload at 1.45 GHz and 409.6 Gb/s in the grade's runs at 1.6 GHz) and the 11-cycle latency of all blocks, checks that each tested lane finds a column at four columns, covers overflow at fewer (R3), and gives the activity for the power analysis.
``config_race``        Configuration races: a client table write for a client with blocks in the same cycle, in the next cycle and in flight at distances 1 to 4, a write that lands while the client's blocks are between stages 2 and 3, and two writes in one cycle (R1, S1, S5).
``mode_change``        Rate ramps and mode changes in mid-frame, with all egress frames whole and the PRBS31 sequence unbroken (R5, S2 to S4).
``checker_errors``     Bit errors injected at known positions, back-to-back blocks of one client included, with exact counts (R6).
``statistics``         Strobes at the shortest interval that is taken, under full load, counter reads across a swap, several counter reads in one cycle, one client counted by one column in consecutive cycles, and a client configured in the first cycles after reset (R2, R7).
``calendar``           A calendar switch in mid-cycle, with lanes on A and B under traffic, and writes to the calendar in use (R8).
``distance``           One client at distances of 1 to 6 cycles, which walks all bypass sources and the first read from the macros (R10).
``core_reset``         ``rst_n`` alone in mid-traffic at its minimum length, from a random start state, with a valid block in the first cycle that is accepted, in each cycle of a snapshot handshake, and together with ``tb_rst_n`` (R4).
``reset_handshake``    ``tb_rst_n`` alone in mid-traffic at its minimum length, with strobes during and just after it, and in each cycle of a snapshot handshake.
``tables``             Every calendar and client entry read after each reset and each phase, every opcode in every lane and opcodes one bit away from a known one, all 120 calendar entries and all 64 clients written and read back, and a core reset in test mode.
``columns``            All 64 clients tested with one to four blocks a cycle, sparse and frequent clients read back from the macros, every column taking the last block in turn, and exact counts of every check client.
====================== ==================================================================================================================

The rows named R and S are those of Design review. The sign-off command checks the rest of the function, timing, layout and power. The project's own checks cover what it does not measure.

==================== ==================================================================== =========================================================================================
Check                What it does                                                         It fails on
==================== ==================================================================== =========================================================================================
scan shift           shifts a pattern through each of the 17 chains of the stitched       a missing, broken or wrongly long chain, or output that is not the pattern, inverted where
                     netlist in ``shift`` mode                                            the chain has an odd number of flops
four-state reset     runs the netlist from an unknown state through both resets at their  ``egr_valid`` or another control output unknown after the reset, or a block accepted during it
                     minimum lengths
floorplan check      reads the placed design and the flow's settings                      starting utilization with padding above 63% overall or 65% in the band, a macro off its
                                                                                          row, orientation or channel width, a pin on the wrong edge, a chain count other than 16 on
                                                                                          ``clk`` and 1 on ``tb_clk``, or a signal layer above M7
rules report         reads the routed database                                            a shape on a reserved M7 track, clock wiring above the leaf level off M6 and M7 outside pin
                                                                                          access, or a padded instance with another logic cell within one site
SLVT share           counts the threshold flavours of the routed netlist's standard       SLVT above 32% of those cells
                     cells, fill and tap cells left out
==================== ==================================================================== =========================================================================================

Each check fails when its input or a section of its report is missing, and each is shown to fail on a bad input before it is relied on. Every run and check above has been made on each release, in ``make signoff`` and in the sign-off command's runs, and the run records give their results. The figures that this plan once left open (the number of columns, the outline and the chain length) are filled from the run records of the first synthesis and placement, and the placed timing of the budgeted paths is given in the run record of the first placement, in Budgets at 625 ps for the speed grade and in Budgets at two columns for the derivative.

The command allows twelve bench runs, and all twelve are in use, so the later levels' tests are chained onto them with ``+then=`` in their patched design descriptions. Each can also run alone by name.

======================== ===================================== =====================================================================================================
Test                     Run                                   What it covers
======================== ===================================== =====================================================================================================
``exit_through_check``   ``+test=mode_change`` (ECO 1 and on)  a client written out of generate and through check to pass before its exit completes keeps its frame whole (E1)
``pass_mid_frame``       ``+test=config_race``                 a generate client written to pass in mid-frame at two columns, a whole frame and then its blocks unchanged (D5)
``mode_wait``            ``+test=mode_change``                 client table writes from two cycles before to one after the cycle in which the client's lanes wait (D2)
``clean_neighbours``     ``+test=checker_errors``              clean 15G and 20G check clients on adjacent slots beside a generate client, no bit error (D1)
``late_restart``         ``+test=statistics``                  a dropped lane behind a waiting generate lane, with the restart mark from the client's first later lane (D4)
``restart_clients``      ``+test=statistics``                  the restart mark of every client from 1 to 58, with the dropped pair meeting the two columns in either order
``bound``                ``+test=calendar``                    random, at-the-bound and burst loads within the drop-free bound, with no drop (D3)
``adjacent``             ``+test=distance``                    a 100G client on adjacent slots, generated and checked, with its exact overflow count, and on every third slot none (D3)
``overflow_saturation``  ``+test=distance``                    33,000 cycles at two drops a cycle, the overflow count read at exactly 65,535, then exactly the drops made after that read
``checker_streams``      ``+test=checker_errors`` (repaired)    a clean PRBS31 stream, a random stream, the stream's complement and a stream stuck at all ones after 20 clean blocks, each client's counts exact (R6, F3)
``generate_history``     ``+test=calendar`` (repaired)          clients that generated and went back to pass or check, with lanes dropped every round, all 480 blocks unchanged (F1)
``pending_entry``        ``+test=calendar`` (repaired)          a check client whose entry into generate waits for its incoming frame, dropped lanes unchanged, then error blocks once the entry takes effect and while an exit waits, and unchanged after it (F1, F2)
``exact_starts``         ``+test=mode_change`` (repaired)      generate clients at rates 32 to 256 whose credit reaches exactly 256 at a start decision, on every block place of a cycle in each column, with one or two lanes a cycle and never more than two tested lanes
======================== ===================================== =====================================================================================================

The tests of ``fte_c2`` run only in its own bench, on its patched RTL, and those of the repaired levels in their benches. The rows named E, D and F are those of Design review.

Statistics counters at saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second bench of the same top, ``tb/fte_saturation_tb.sv``, takes the statistics counters to their largest values (24 bits for data blocks, 20 for errored blocks and bit errors) on the block's ports, at every level. It is written from Interface of the FlexE client test engine, sections Statistics and Management commands, and computes every expected value from them, not from the reference model. It reads the number of columns from the status word and gives every counted cycle exactly one tested lane per column, in lanes 0 and up, so that the allocation pointer stays where it is and each lane meets the same column for the whole run (Test columns). Command blocks go only into cycles without a tested lane. Every client is in check mode, and the bench builds each data block from the bits it has already sent, so that a block carries exactly the bit errors it chooses. Counted traffic stops 150 cycles before each strobe and starts again 150 cycles after it.

Each of its three runs takes one counter through five tests, with exact expected values:

==== ========================================================================================================================
Test What it reaches
==== ========================================================================================================================
T1   One client in one column 48 blocks' counts past the largest value, with its blocks at least 8 cycles apart around the
     crossing, so that the add reads the stored sum. The read returns exactly the largest value.
T2   One client in every column, each column below the largest value and their sum past it. The read returns exactly the
     largest value.
T3   One client in one column across the largest value with a block in every cycle, so that the sums forwarded inside the
     read-modify-write pipeline cross it. The read returns exactly the largest value.
T4   A strobe closes the interval of T1 and T3 while both are saturated. That frozen interval still reads the largest value
     after counts of the next, and the next interval reads exactly the counts of 1,200 further blocks.
T5   One client in one column at exactly one below the largest value. The read returns that value.
==== ========================================================================================================================

At four columns T1, T2, T3 and T5 share the first interval on the four lanes. At two columns T2 needs both lanes, so T2 and T5 take the second interval.

================== ================= ========================= =============================================================
Run                Counter           Cycles, four / two        Where it runs
                                     columns
================== ================= ========================= =============================================================
``bit_errors``     bit errors        51,389 / 96,541           extra bench of every level's sign-off configuration,
                                                               ``make saturation`` and ``make saturation-long``
``errored_blocks`` errored blocks    1,577,984 / 3,029,034     ``make saturation`` in ``make test``, and
                                                               ``make saturation-long``
``data_blocks``    data blocks       17,042,259 / 33,819,474   ``make saturation-long``
================== ================= ========================= =============================================================

The project's simulator runs this bench at about 32,000 cycles a second at four columns and 42,000 at two, with one thread (run 33), so the longest run, data blocks at two columns, takes 13.5 minutes. Every test therefore runs on the block's ports, and no bench of the statistics block alone is needed. The sign-off command repeats the bench runs many times for its mutants, so only the bit-error run, about a second long, is its extra bench. The errored-block run takes about a minute and runs in CI with it. The data-block run takes 9 to 14 minutes and runs only in ``make saturation-long``, outside CI. The errored-block and data-block runs reach their own saturating branches, but the command's coverage does not count them. ``make saturation-faults`` runs every test on copies of the RTL whose column counter or read sum wraps, or saturates one count early, and each copy must be caught.

.. |columns| replace:: 4 (51,917 cells at the first synthesis, the run record of the first synthesis)
.. |outline| replace:: 224 x 112 um (core 221.83 x 109.62 um), which gives 62.8% with 8,713.0 um² of cells after the scan swap and 930.1 um² of padding (the run record of the first placement)
.. |scan_length| replace:: 689 (the run record of the first placement)
