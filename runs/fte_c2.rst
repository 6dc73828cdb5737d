Derivative fte_c2: first synthesis, trial and first full pass
=============================================================

The derivative is the function of release 1.1 at two test columns with the overflow path (Derivative fte_c2 in the plan). ``make c2`` builds it under ``build/fte_c2`` from the ECO's patched copies with the derivative's patches applied, on the scripts of ``fte``. All figures are at the slow corner (SS, 0.63 V, 100 C) in func mode with 5% OCV and 20 ps of setup uncertainty, unless a line says otherwise. Hold is at the fast corner with 8 ps of uncertainty.

Trial: release 1.1 at two columns (run 25)
------------------------------------------

The trial ran the flow on the 1.1 RTL with only its ``COLUMNS`` default set to 2, to prove the floorplan before the overflow path existed (flow of commit 22b4d32, with an RTL patch that held that one change). Synthesis gave 38,508 cells (8,623 registers, 7,462.8 um² with the eight macros). In a first outline of 171.18 x 85.59 um the floorplan started at 62.8%, and placement reached +30.4 ps with ideal clocks, 65.0% overall and 63.4% in the band. At the density of ``fte`` (0.66) the band came out at 65.2%, over its limit, so the derivative places at 0.64. A region that held the columns and the context registers in the band was also tried. The placer kept every other cell out of it, the band fell to 49% and the slack to +17.6 ps, so it was left out. After the clock tree (skew 22 ps at SS, macro lead 45 to 49 ps at FF) global routing gave +16.9 ps setup at SS, +8.2 ps hold at FF and an overflow of 287 tracks. The trial was not routed in detail.

The trial also ran the derivative's overflow tests on this RTL, to show that they catch the overflow path's absence. Every test failed. The first lines (the bench as it stood before its first run on the overflow RTL, each test run alone; its later changes sped up its build and made the workload present exactly two tested lanes a cycle)::

    == workload
       BENCH FAIL 1977 mismatches, first: cycle 93 lane 2 slot 63 (presented in cycle 83, client -1): expected 10000000000008007, actual 10000000000008307
       FIGURE tested_gbps 145.6
        1  overflow read (opcode 0x07) answered 83, expected done
    == adjacent
       BENCH FAIL 514 mismatches, first: cycle 79 lane 2 slot 6 (presented in cycle 69, client 5): expected 23c78f1e3c78f1e1e, actual 1462bfc08d79e6790
       19  dropped generate-class lane left without the error block
       MISMATCH counter 0 of client 6 reads 462, expected 502
    == bound
       BENCH FAIL 2000 mismatches, first: cycle 83 lane 3 slot 30 (presented in cycle 73, client 30): expected 2000000000000001e, actual 0fc8ec5be8df22a4a

In ``clean_neighbours`` (Design review, D1) the clean check clients counted 1,014, 947, 0 and 512 bit errors where 3 each were expected, in ``late_restart`` (D4) 135 where 9 were expected, and ``mode_wait`` (D2) and ``pass_mid_frame`` (D5) gave 70 and 120 mismatches where none were expected. Every overflow read was refused.

First synthesis of the overflow RTL and its outline (run 26)
------------------------------------------------------------

The first form of the overflow RTL synthesized to 34,568 cells (8,463 registers, 7,115.1 um²), fewer than the trial. Its columns take their blocks from two shared position registers (132 flops) in place of four compacted blocks a column (528 flops) and their selects. The rest of the difference was not traced. In the trial's outline it started at 60.4%. After the scan swap it takes 5,979.8 um² of cells and 659.2 um² of padding, and with the macros' 1,872.6 um² the core must be 13,559 um² at 63%. The floorplan stage gives the outline 167.94 x 83.97 um (core 165.78 x 81.81 um), which starts at 62.8%. Placement reached +33.7 ps with ideal clocks, and the layout routed with +22.4 ps setup at SS, +7.8 ps hold at FF and no router violation.

The derivative's bench failed 6 of its 12 runs on this form, every failure in one case. A lane of lane 0 that waited alone in the overflow register left with the other column's result, either the block generated for the other lane or its own block unreplaced::

    fail run/test=distance,then=adjacent BENCH FAIL 1 mismatches, first: cycle 117 lane 0 slot 45 (presented in cycle 107, client 45): expected 16b8f907f31382470, actual 13cf7c08f88f1b7e3
    fail run/test=reset_handshake BENCH FAIL 1 mismatches, first: cycle 7357 lane 0 slot 30 (presented in cycle 7347, client 30): expected 11c33051d894ff4ae, actual 13f00000070000000

The register that carries each lane's column from stage 3 to 4 was written from both overflow entries, and the empty entry's lane field is 0, so lane 0 took the column of the empty entry. The fix qualifies the match with the entry's valid bit (commit 91e5070), and with it all twelve runs pass. The sign-off run started on this form was stopped, since its inputs were rebuilt with the fix.

First full pass (run 27)
------------------------

Commit 534529c (the RTL of 91e5070 in the outline above) synthesized to 34,581 cells and started at 62.8%. Placement reached +27.4 ps with ideal clocks (65.0% overall, 63.1% in the band, SLVT 11.6%), within 5% of the period. The stage 3 paths at placement, with ideal clocks (Design review, D2)::

    slack  arrival  start                       end
     27.4    620.0  s2_slot[5]                  u_lookup.s3_lane_handled[0]     client table read, as in 1.1
     42.8    597.6  u_lookup.s2_client[20]      u_lookup.s3_position_mark[1]    restart mark of a served position
     46.8    599.4  u_lookup.s2_tested[0]       u_lookup.s3_column_pick[1]      allocation
     47.5    578.7  u_lookup.s2_generated[1]    u_lookup.s3_dropped[1]          dropped lanes
     74.7           u_lookup.wait_client        stage 3                         overflow register
    116.4    513.1  generator s8_replace        u_output.s10_block[213]         shortened formatting path

The placer put 106 of column 0's 168 stage 6 registers in the macro section between the rows and 62 in the east strip, and 49 of column 1's in the macro section and 119 in the east strip (counted from the final DEF by their place against the macros' span), so the loop's cluster is not held to the band as the plan's floorplan intends; the loop (``u_column s6 -> u_column s6``) met its clock at +29.5 ps at placement. After the clock tree (skew 17.4 ps at SS, port registers within 10.5 ps of their mean, macro lead 48.2 to 50.5 ps at FF) and routing, the flow ended at +18.1 ps setup at SS and +6.9 ps hold at FF, with no router violation and a global route overflow of 813 tracks on 723 edges, none short.

``signoff run signoff/fte_c2.toml -j 8`` passed 28 checks in 16 min 55 s and failed only ``record``, because the level has no row in ``runs/signoff.csv`` yet (``runs/signoff_fte_c2_excerpt.txt`` holds the verdict lines):

============================= ================================================================
Figure                        Run 27
============================= ================================================================
setup slack                   +22.0 ps at SS (TT +178.9, FF +209.0)
hold slack                    +7.7 ps at FF (both modes)
clock skew, port skew         16.5 ps, 9.1 ps
throughput, tested payload    371.2 Gb/s, 185.6 Gb/s, no lane dropped, 11 cycles
synthesized cells             34,573 by the command's count (34,497 logic cells)
die                           167.94 x 83.97 um, 14,102 um², utilization 63.8% on the routed layout
power                         111.7 mW, of which 75.5 mW in the macros (Liberty placeholder and 1.5 mW each)
static drop                   1.54% VDD, 1.49% VSS
coverage                      99.8% of lines, 98.1% of branches
mutants                       26 of 30 caught, 5 equivalent, 1 set aside, 20 of 20 control
DRC, LVS                      pass (0 router violations)
============================= ================================================================

The ``rtl`` check rests 12 of its 26,837 compare points (bits of the checker's error count) on 64 random runs of 20,000 cycles, as for the grade. The project's two proofs cover them in full: the synthesized netlist against the RTL and the routed netlist against the synthesized one, both EQUIVALENT (``make c2-equivalence``). The project's own checks on the layout (``make c2-checks`` and the floorplan check) all passed:

================= =========================================================================================
Check             Result, run 27
================= =========================================================================================
floorplan         outline 167.94 x 83.97 um, 8 macros in facing pairs, 62.8% at the start, band 63.1% (63.8% on the placed design of this final DEF, see release 1.3), 17 chains
rules report      0 shapes on reserved tracks, 0 trunk wires off M6 and M7, 0 of 22,710 padded instances crowded
SLVT share        12.6% of 40,394 logic cells
scan shift        17 chains, 8,454 flops, core chains of 528 to 529
four-state reset  pass on the patched RTL and on the routed netlist
equivalence       both proofs EQUIVALENT (13 s and 3 s)
clock report      SS skew 17.4 ps, TT 13.0 ps, FF 10.3 ps; macro lead 81.7 to 85.7 ps at SS, 48.2 to 50.5 ps at FF
================= =========================================================================================

The mutation check passed at 86.7% but left four survivors, which get better tests (below).

Mutant survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Outcome
   * - 27
     - the restart mark of client 2 is set wrongly (``restart_set``, bit 2 inverted)
     - caught by the new test ``restart_clients`` (commit 4167bfe)
   * - 32
     - the lock step after a restart in column 0 always counts a run
     - caught by ``restart_clients``
   * - 30
     - ``s3_lane_error`` is not cleared by a core reset
     - equivalent, by argument only (below)
   * - 4
     - a statistics macro's read enable stuck at 1
     - the statistics block is that of release 1.0, byte for byte, and its counterpart (mutant 19 of release 1.0) is proven equivalent by ``make formal``

``restart_clients`` (run ``+test=statistics +then=late_restart,restart_clients``) takes every client from 1 to 58 in turn: the client is written to check and locks, its lanes are served, wait and are dropped behind a waiting generate lane, the next two blocks take the restart mark (one of them errored), and after the checker locks again one line error must be counted as 3 bit errors. Every other round sends one lane of the client alone first, so that the pair of lanes after the drop meets the two columns in either order; the first form of the test missed mutant 32 because the pair always met the columns in the same order. On the mutated netlists the test fails::

    mutant 27: BENCH FAIL 6 mismatches, first: counter 2 of client 2 in snapshot 1 reads 0, expected 3 to 3
    mutant 32: BENCH FAIL 174 mismatches, first: counter 2 of client 2 in snapshot 1 reads 6, expected 3 to 3

With the new test, ``signoff run signoff/fte_c2.toml --only lock,design,bench,mutants`` caught 48 mutants, found 6 equivalent, set 1 aside, and left 4 and 30. Mutant 30 cannot change a port. With ``test_mode`` at 0 the core reset is high on at least two rising edges; the first clears the stage 2 registers that the flag is loaded from, so from the second edge the mutant loads the reset value, and the later stages of the flag are reset on the same edges. With ``test_mode`` at 1 a reset can cover a single edge, and a stale flag could then put the error block on a lane, but only on a lane whose ``egr_valid`` the same edge has cleared, where ``egr_block`` is undefined by the specification. No proof of this was run.

Record run (run 28)
-------------------

With the bench of commit 4167bfe (the new test above) the layout of run 27 rebuilt byte for byte (the same synthesized netlist and final DEF), and ``signoff run signoff/fte_c2.toml --record -j 8`` gave SIGNOFF PASS fte_c2 (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable) in 14 min 41 s, with the figures of run 27, and wrote the level's 18 rows to ``runs/signoff.csv``. Its mutation check caught 28 of 30 mutants (93.3%) and 20 of 20 control mutants, with 6 equivalent, 1 set aside and 4 and 30 left as above.

Whole run (run 29)
------------------

On commit da10b9a, with the same layout and bench, ``signoff run signoff/fte_c2.toml -j 8`` gave SIGNOFF PASS fte_c2 with 29 checks passed (the record compared with the rows of run 28: 20 of 20 items) and frozen, antenna, rebuilt, levels and faults not applicable, in 20 min 4 s.

Overflow count at saturation
----------------------------

No run reached the overflow count's saturation at 65,535, and the coverage of run 29 listed its saturating branch (``fte_handler.sv`` line 193) as not covered. The test ``overflow_saturation``, chained onto the run ``+test=distance +then=adjacent``, maps every slot of calendar B to a tested client with every lane valid, so each cycle brings four tested lanes. Even cycles of the round carry generate client 30 on all four lanes, odd cycles check clients 31 and 32 on two lanes each. Once two lanes wait, each cycle serves two, keeps two waiting and drops two: client 30 loses lanes 2 and 3 of its cycles as error blocks and client 32 its two lanes unchanged, while client 31 always waits and is never dropped. Each overflow read takes lane 3 of its cycle, so that cycle drops one lane. A read in cycle r1 after one in cycle r0 therefore returns 2(r1 - r0) - 1, which the test computes from the two read cycles and compares with the model's tally. The test clears the count, runs 33,000 cycles (65,999 drops, 464 past saturation), requires exactly 65,535, runs 500 cycles more and requires exactly 999. Client 31 must end locked with no bit error, client 30's stream whole apart from its error blocks, and the counters of all three clients as the model gives them.

On the derivative's RTL the run passes::

    [cycle 2637] overflow_saturation: overflow count 42 before the load, cleared
    [cycle 2637] overflow_saturation: 33000 cycles at two drops a cycle, 65999 lanes, 464 past saturation
    [cycle 35637] overflow_saturation: overflow count 65535 after 65999 dropped lanes
    [cycle 36137] overflow_saturation: overflow count 999 since the saturated read
    BENCH PASS

On a copy of the RTL in which the count wraps (line 193 of ``fte_handler.sv`` becomes ``assign overflow_total = overflow_sum[OVERFLOW_COUNT_WIDTH-1:0];``) the bench check fails with 15 of 16 items passed, and every other run passes on that copy::

    MISMATCH overflow count 463 after 65999 dropped lanes, expected 65535
    BENCH FAIL 2 mismatches, first: cycle 35637 lane 3 slot 63 (presented in cycle 35627, client -1): expected 10000ffff00008007, actual 1000001cf00008007

The chained run now simulates 36,477 cycles (25.2 us) and takes about 0.5 s at RTL; all twelve runs together take 1.4 s at RTL, against 0.9 s before. With the test, ``signoff run --only design,bench,coverage,mutants`` gave 99.8% of lines and 98.5% of branches (98.1% before, the overflow count's branch now covered) and caught 28 of 30 mutants, with the same survivors 4 and 30. No mutant of this draw lies in the overflow count, so the mutant score does not measure the test. The statistics counters' own saturation (fte_stats.sv lines 147 to 149) is still not reached by any run, at this level or the others.

What was not run
----------------

The derivative's views were written afterwards from the same layout (``make c2-views``: GDS, abstract, Liberty at three corners, netlist, SPEF and SDC), and both view checks passed (the abstract against the routed DEF, and each view's port timing within 2 ps of the block's own). The drop was run only with the command's macro power, which is higher than the specification's 1.5 mW a macro, as for the other levels. The outline was not a locked goal in runs 25 to 29, so none of them checked the die area against a limit. The release runs of 1.3 (``runs/release_1_3.rst``) checked it against the goal, with the bench that has the saturation test.
