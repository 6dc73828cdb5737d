Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan as its input. Each row gives a failing case that the review worked through, its severity, the fix that the plan and the specification now carry, and the test or run that covers it. Rows S1 to S5 come from a second pass of the review, which held the plan against the requirements. Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A configuration write for a client that has blocks in the same cycle lets two columns write its context at one edge.
     - The write marks the client for initialization. The first cycle of the client's handled blocks takes the mark, and all its blocks in that cycle start from the initial context. One writer per client per cycle.
     - bench run ``test=config_race``
   * - R2
     - high
     - A statistics sweep needs free columns, which never come at full load, and a clear sweep after reset overwrites early counts.
     - Two macros per column swap between counting and frozen at each snapshot. Touched vectors replace the sweep and the clear.
     - bench run ``test=statistics``
   * - R3
     - medium
     - At fewer than four columns a client's lane can lose its column, so its checker predicts from the wrong history.
     - Planned: lanes of one client are allocated together, with an overflow register. Not built. This release supports four columns only, at which every tested lane always has a column, and ``COLUMNS`` below 4 only elaborates.
     - bench runs ``test=workload`` and ``test=columns`` at four columns; no run at fewer columns
   * - R4
     - high
     - Scan flops have no reset pin, so blocks are still accepted and ``egr_valid`` stays high for edges after ``rst_n`` falls.
     - ``egr_valid`` is gated by the asynchronously asserted reset, and ingress opens only when every stage has left reset.
     - bench run ``test=core_reset``, four-state reset simulation
   * - R5
     - medium
     - A rate step or mode change in mid-frame restarts the generator and cuts the frame.
     - A rate change keeps the context. Mode changes wait for frame boundaries of the generated and the incoming stream.
     - bench run ``test=mode_change``
   * - R6
     - high
     - Errors formed a stage after the lock update never reach it.
     - The check and the errored flag are computed in the lock update's cycle.
     - bench run ``test=checker_errors``
   * - R7
     - medium
     - Several counter reads in one cycle each need every frozen macro.
     - One counter read per cycle. The others are answered busy.
     - bench run ``test=statistics``
   * - R8
     - high
     - Switching calendars on a command, not on the demux's block, replaces another client's live blocks.
     - A per-lane calendar bit, ``ing_cal``, selects the calendar and travels with the block. Writes to the calendar in use are refused.
     - bench run ``test=calendar``
   * - R9
     - high
     - Two dependent table reads and allocation in stage 2 need about 880 ps.
     - Lookup is split over stages 2 and 3, with the handled bit copied into the calendar.
     - placed timing at the slow corner, in the run records
   * - R10
     - high
     - Registers in the macro channels add a stage to the write, so a read four cycles later misses the bypass.
     - Macro address and data come straight from band registers, and read data is registered only after the live-value select.
     - bench run ``test=distance``, placed timing of the read path and the loop
   * - R11
     - medium
     - The band between the macro rows starts above the utilization that routes, and grows with scan and repair.
     - Late column logic moves into the statistics channels, and utilization is sized with padding counted.
     - floorplan check (band at most 65%)
   * - R12
     - medium
     - A macro clock tap built from buffers leads by too little to cover the macros' 50 ps hold time at the fast corner.
     - The tap leads the registers by at least 35 ps at the fast corner.
     - sign-off hold at the fast corner on the macro inputs
   * - S1
     - high
     - A write that makes a client tested lands while its blocks are between stages 2 and 3. They carry the old bit, take the initialization mark and pass, so the next blocks start from stale context.
     - Only a lane whose carried handled bit is set takes and clears the mark. Lanes that carry a clear bit pass, whatever the table says.
     - bench run ``test=config_race``
   * - S2
     - high
     - A write out of generate sets the initialization mark and destroys the context of a frame in progress.
     - A change out of generate sets no mark. The column keeps the effective mode in the context and finishes the frame first.
     - bench run ``test=mode_change``
   * - S3
     - medium
     - A change into generate waits for an idle or terminate block that a client with only error blocks never sends, and a change out of generate at rate 0 waits for a terminate block that never comes.
     - The change takes effect at the first block before which the incoming stream is outside a frame, and every control block other than a start block closes a frame. Leaving generate between frames takes effect at once.
     - bench run ``test=mode_change``
   * - S4
     - high
     - Leaving generate while the incoming stream is inside a frame passes the tail of that frame without its start block.
     - After the generated frame ends, idles are sent until the incoming stream is outside a frame.
     - bench run ``test=mode_change``
   * - S5
     - medium
     - Two configuration commands in one cycle leave a calendar entry with a stale handled bit.
     - At most one calendar or client table write per cycle, the first in lane order. Later writes in that cycle are answered busy.
     - bench run ``test=config_race``

The review also recomputed the read path (about 405 ps), ingress (about 435 ps), egress (about 560 ps), pin counts, lane-bus track counts and the cell count after scan, tree and hold buffers (56,000 to 91,000), and found them within budget. The loop closes only with strong SLVT flops at its register.

One limitation is left in the specification rather than fixed. A client written out of generate and then through check to pass before its generated frame has ended loses the end of that frame, because the write to pass clears the handled bit at once. The specification's Mode changes section tells you to avoid that order. Functional ECO 1 lifts it, as the next section describes.

Functional ECO 1
----------------

The change of Functional ECO 1 in the plan was reviewed the same way. The review was given the requirements, the plan's ECO section, the specification's client table and mode change rules, and the RTL patch of its second form (a generate copy in each calendar entry and a term of the entry's own registers joined at each handled register), and it found no functional fault. Every calendar entry's handled copy equals the client table's bit of its client after any order of writes, a calendar write and a client write never come in one cycle, and the new term only keeps a bit that is already set. The review's own simulation of the rule (300,000 random cycles on the patched unit, and on the form that the ECO now takes) gave no mismatch, and the same bench failed on the 1.0 unit. The rows below are the faults found in the second form's timing and budgets, with what the present form does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The joining gate sits after the write's selections on all 184 handled registers, whose paths have about 20 to 60 ps to spare at SS, so one more gate level can miss setup.
     - The present form changes the low mode bit in the data of the write's mode selection, where it leaves each entry, so nothing is added after the selections.
     - the ECO's setup slack at SS in its sign-off run (+26.3 ps, run 15)
   * - E2
     - high
     - The calendar entries' generate copy needs a new 64-to-1 selection by the calendar write's client number, on a path like the 1.0 copy of the handled bit, with no budget.
     - Removed with E1: the calendar entries take the shared decision as in 1.0 and need no copy.
     - the same
   * - E3
     - medium
     - The bound of 4,000 rerouted nets assumed two nets an added cell, where the first ECO layout measured 3.8, so 1,171 added cells would exceed it.
     - The present form adds 603 cells with its repair, and 2,235 nets are rerouted.
     - ``nets_rerouted`` of the frozen check (run 15)
   * - E4
     - low
     - The calendar terms also read the calendar write decode, which the layout has no net for, and load the grant logic on the write path.
     - Removed with E1.
     - the ECO's setup slack at SS

Speed grade
-----------

The speed grade of the plan was reviewed with the requirements, the plan, the grade's job and limits, and the measured figures of the released layout as its input, and the review worked the grade's budgets through at 625 ps. Every path estimate of Budgets fits, the tightest (the loop) at about 544 ps, but the 1.1 layout's worst path takes 663.4 ps, so the grade must recover about 38 ps on the measured paths. The review also found within budget the context read (about 437 ps), the stage 2 calendar read (about 449 ps), the ingress path (+199 ps), the egress path after the tree (+107 ps), the lane buses' tracks in the band (84% of the usable M4 and M6 tracks), the macros' hold lead, hold at FF and scan shift (which do not depend on the period), the power (about 306 mW) and static drop (about 1.55% on VDD) at 1.6 GHz, and the SLVT headroom (about 7,700 cells).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The bench runs at the design description's clock. At 0.625 ns four blocks a cycle give 409.6 Gb/s, so a floor of 371 Gb/s would pass a grade that drops one block in twelve (375.5 Gb/s). A bench held at 0.68965 ns would be 10% off the constraints' period, which the power check rejects.
     - The goal is 409.4 Gb/s, and the grade's design description gives ``clk`` at 0.625 ns, so the workload measures throughput and power activity at the grade's clock.
     - the grade's bench and power checks (run 21: 409.6 Gb/s, and 307.8 mW with the workload at 0.625 ns)
   * - G2
     - medium
     - Before the tree the clocks are ideal. Placement timing leaves out the 1.1 tree's skew (20.2 ps) and up to about 28 ps of derate on the clock paths that are not shared, 30 to 49 ps in all, against the 38 ps to recover. An attempt that looks nearly met at placement can end that far negative after the tree. The egress path loses about 38 ps from placement to the tree.
     - Placement is timed and repaired with a setup uncertainty of 60 ps (40 ps for the tree, from the 1.1 layout's measured loss), the macros get their early tap's lead, and detailed routing is decided on the timing after the tree.
     - the trial and attempt 1 in the grade's run record (runs 19 and 20): placement and the timing after the tree, before and after its repair
   * - G3
     - low
     - The 1.0 netlist starts at 62.8% in the outline, so 63% leaves 49 um² (0.5%) of growth, and a netlist synthesized at a 9.4% shorter period will grow past it.
     - The outline is kept as the footprint of the slot. The grade's starting utilization is reported, the band is held at no more than 65% at placement, and area is spent only where paths need it.
     - the floorplan stage's summary (63.2% at the start) and the grade's floorplan check (64.2% in the band at placement, run 20)
   * - G4
     - low
     - The limits give ``cells`` at twice the plan's 80,000, and the command lets synthesis hold 1.5 times that, about 240,000, far above what the machine signs off.
     - None: the figure follows the level's own limit, and the grade's netlist of about 52,000 cells is far below either bound.
     - the size check of the grade's sign-off run (run 21: 52,710 cells by the command's count)

Derivative fte_c2
-----------------

The derivative of the plan (two test columns with the overflow path) was reviewed with the requirements and the whole plan with its derivative section as its input, and the review worked it through ordinary traffic, bursts, mode changes and budgets. The rows below are the faults found, with the fix that the plan and the specification now carry. The bench runs are those of the derivative's design description, named by their plusargs, and each named test also runs alone by its name.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - A clean 15G check client C in lanes 0 to 2 of cycle t: C0 and C1 take the columns and C2 waits. Served alone in t+1 with offset 0, C2 took its history from the client's last lane of the previous served cycle or the stage 5 context, neither of which held C1's bits yet, so about 15 bits a round were counted in error on a clean link.
     - The history follows arrival order: a waiting lane takes the client's block before it, a lower lane of its own cycle or else the client's last block served in the cycle before, and the client's lanes are served in that order.
     - test ``clean_neighbours`` (run ``+test=checker_errors +then=clean_neighbours``): clean 15G and 20G check clients on adjacent slots beside a generate client, 80 rounds with no drop, no bit error and lock held, then one line error each counted as exactly 3 bit errors
   * - D2
     - high
     - Generate-first allocation needs each lane's mode, which only the client table held, so stage 3 was the table read, the class decode, the ranking and the address selects, about 790 ps (825 ps derated) against 690 ps.
     - Each calendar entry holds a copy of whether its client's table mode is generate beside the handled copy, rewritten by the same writes (120 flops), so allocation runs beside the table read (see also F1).
     - placed timing at SS of the stage 3 paths in run 27 (allocation +42.8 ps and better, the table read +27.4 ps, Budgets at two columns in the plan); test ``mode_wait`` (run ``+test=mode_change +then=exit_through_check,mode_wait``): client table writes at offsets -2 to +1 from the cycle in which the client's lanes wait, and a write to generate while the overflow register is full
   * - D3
     - medium
     - The overflow register absorbs a burst of two lanes only. A 100G client on 20 adjacent slots arrives as five cycles of four tested lanes and loses 8 of 20 blocks a round. A three-fifths calendar with four valid lanes every cycle averages 2.4 tested lanes and drops lanes after five cycles.
     - The specification states the drop-free bound (every run of k cycles carries at most 2k + 2 tested lanes) with the overflow count, and the sustained workload carries two tested lanes every cycle.
     - test ``adjacent`` (run ``+test=distance +then=adjacent``): the 100G client on adjacent slots, generated (error blocks, frames otherwise whole) and checked (restarts, no bit error), 96 drops in 12 rounds, and on every third slot none; test ``bound`` (run ``+test=calendar +then=bound``): random, at-the-bound and burst loads within the bound with no drop; the workload's locked goals (185.6 Gb/s tested, no lane dropped)
   * - D4
     - medium
     - Cycle t-1 leaves a waiting generate lane. In cycle t a 20G check client C takes lanes 0 to 3, so the waiting lane and C0 are served, C1 and C2 wait and C3 is dropped. A restart mark taken at C's next served cycle restarted C1 and C2, and C's next block was checked against C2 with C3 missing, about 15 bit errors a drop.
     - The mark is taken by the client's first tested lane presented after the dropped one, and the lanes presented before it keep their history.
     - test ``late_restart`` (run ``+test=statistics +then=late_restart``): this case in 8 rounds, one overflow count a round, and line errors placed in C1, C2, the marked lane and the blocks after it counted only where the history is kept
   * - D5
     - medium
     - The plan's calendar copy was rewritten at once when a generate client was written to pass in mid-frame, so its later blocks would take no column and leave raw inside an unfinished frame.
     - None needed for the function: a client that has been written to generate stays handled until the next core reset (release 1.1), so at two columns it keeps taking a column and counts toward the bound.
     - test ``pass_mid_frame`` (run ``+test=config_race +then=pass_mid_frame``): a generate client written to pass in mid-frame leaves a whole frame, then idles, then its blocks unchanged, and its lanes count in the load (one drop a round where the bench puts it over the bound)

The review also found within budget the context read at two columns (about 390 ps), the loop with its smaller bypass (about 500 ps), the stage 2, ingress and egress paths, 296 pins on about 85 um of M4 (one pin every six tracks), the lane buses (560 wires against about 1,050 M4 and M6 tracks in a 29 um band and about 875 M6 tracks over the macro rows), and the outline estimate (170 x 85 um holds about 36,800 padded cells at the density of ``fte``). No failure was shown in the shortened formatting path.

Repaired levels
---------------

The repairs (the checker without its lock state, and at two columns the class copy that follows the client table's mode with the choice for a dropped lane read from the contexts) were reviewed with the requirements, the plan, the specification and the proposed change as input. The review enumerated the allocation rule over every two-cycle pattern and 300,000 random five-cycle sequences (1.41 million dropped lanes) and found no dropped lane whose stage 9 read misses an earlier block of its client or sees a later one. It also worked by hand waiting lanes of other clients, a client with lanes that wait and are dropped in one cycle, client table writes in the lane's own and the next cycle, entry and exit on a waiting lane, core reset and calendar switch. The rows below are the faults it showed, with the fix now in the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - A client whose exit from generate is pending ranks in the check class. G is written from generate to check in mid-frame, a check client C brings four lanes in the next cycle but one and C, C, G, C in the cycle after, so G's lane is dropped while its generator is in force and leaves as the error block inside G's last frame, which the old ranking kept whole. The case is above the drop-free bound.
     - None in the design: reading the mode in force at stage 3 adds a 64-to-1 selection to a stage with about 27 ps to spare. The specification states that the class is the client table's mode, so a pending exit ranks as check and a pending entry as generate, and that only the drop-free bound keeps a last frame whole.
     - tests ``generate_history`` and ``pending_entry`` (run ``+test=calendar +then=bound,generate_history,pending_entry``): lanes dropped while an entry waits leave unchanged, and lanes of the check class dropped while an exit waits leave as error blocks
   * - F2
     - medium
     - A write to generate in the lane's own cycle, with the client's earlier lanes waiting and a later one dropped: the entry takes effect at a waiting lane in the next cycle, so the dropped lane must leave as an error block although its class is still check. A model that chose the block by class at the drop gets this and the reverse case wrong.
     - The specification chooses the block by the mode in force after every earlier block of the client, waiting ones included, and the model decides once the two waiting lanes in front of the dropped one are served.
     - test ``drop_across_generate_write`` in ``mode_wait`` (run ``+test=mode_change +then=exit_through_check,mode_wait,exact_starts``), with the incoming frame ended first so that every dropped lane leaves as an error block; test ``pending_entry``
   * - F3
     - medium
     - A check client starts, gets one clean data block and then one with bit 40 inverted. Without the lock the block counts, so the RTL gives 2 errored blocks and 3 bit errors where the old text and model gave 0. The first block of an all-ones payload after a clean start gives fewer than 64 bit errors, since it is still predicted from clean bits.
     - The specification drops every lock term, the model counts every data block after the first, and the expected results of ``checker_errors``, ``clean_neighbours``, ``late_restart``, ``restart_clients`` and the saturation bench follow the new rule.
     - test ``checker_streams`` (run ``+test=checker_errors +then=checker_streams``, at two columns after ``clean_neighbours``): clean, random, complement and stuck streams with exact counts; ``checker_errors``: 39 bit errors in 14 blocks
   * - F4
     - low
     - The stated cost left out the stage 3 lane clients (24 flops). The 208 new flops take about 82 um² with padding against about 33 um² left below 63% in the derivative's frozen core, and the cells saved by the checker were not estimated.
     - None: the lock tables go, and synthesis of the repaired derivative gives 35,155 cells against 34,581 for release 1.3. Its placed design stands at 65.9% overall and 63.0% in the band, within the floorplan check.
     - floorplan check of ``fte_c2_eco2`` in ``make ci-flow`` and ``make signoff``
   * - F5
     - low
     - The plan made later RTL changes of a laid-out level as ECOs on its database, while these repairs synthesize every level again.
     - The plan states that the repaired levels are new levels laid out from synthesis in the outline, pins and scripts of the level they repair, as the speed grade is, and that the released layouts stay as records.
     - ``make signoff`` on a fresh clone, which builds the three repaired levels

The review also found within budget the stage 8 to 9 read of the dropped lane's bit (about 480 ps derated, against 690 ps), the write of the vector (about 313 ps), and the stages 2 to 6, which gain only one load on the stage 2 client and on the stage 6 mode bits while the checker loses logic. With one client table write a cycle, the calendar copies of a client stay equal, and the vector is 0 whenever an initialization mark can be pending.
