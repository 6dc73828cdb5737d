Repaired levels: the checker and the class of a dropped lane (runs 37 to 43)
============================================================================

Two faults were seen at the ports of the released levels. The checker of every level counted bit errors and errored blocks only while it was locked, so a stream that never locked (random data, the complement of PRBS31) or that lost lock (a payload stuck at all ones) read 0 errors like a clean one, and no command returned the lock state. At two columns the class copy of a calendar entry was the client's history (written to generate since the last core reset), so a client that had generated and gone back to pass or check had its dropped lanes replaced by error blocks and ranked ahead of every check client, and a check client whose entry into generate waited for its incoming frame had its dropped lanes replaced although it was still in check mode.

The repair removes the checker's lock state, so that every data block after the one that fills the history is checked and counted, and at two columns the class copy follows the client table's mode and only orders the lanes, while a dropped lane is replaced only when its client's generator is in force, read at stage 8 from a vector written with the contexts. Plan of the FlexE client test engine, section Release 2, gives the design and Design review, rows F1 to F5, its review. The repaired levels are ``fte_eco2`` (release 1.1's sources with ``eco/fte_eco2_*.patch``), ``fte_1600_eco2`` (the same at 625 ps) and ``fte_c2_eco2`` (release 1.3's sources with ``eco/fte_c2_eco2_*.patch``), each laid out from synthesis with the outline, pins, settings and scripts of the level that it repairs.

The new tests on the released RTL (run 37)
------------------------------------------

The bench patches (commit 0952396) add ``checker_streams`` to both benches and ``generate_history`` and ``pending_entry`` to the two-column bench, each from the inputs that show the faults, and bring the reference model and the tests whose expectations rested on the lock to the specification. Each new test was run with the simulator on the bench of the repaired copy and the RTL of the released level (``build/fte_eco1/rtl`` for four columns, ``build/fte_c2/rtl`` for two), where it must fail. The first failing lines:

``checker_streams`` at four columns (12 mismatches; the same lines at two columns, with client 42 expected at 499 and 31,936)::

    MISMATCH counter 1 of client 41 in snapshot 2 reads 0, expected 999 to 999 (cycle 1577)
    MISMATCH counter 2 of client 41 reads 0, expected 31777
    MISMATCH counter 2 of client 42 reads 0, expected 63936
    MISMATCH counter 1 of client 43 reads 4, expected 380
    MISMATCH counter 2 of client 43 reads 237, expected 24301
    BENCH FAIL 12 mismatches

``generate_history`` (327 mismatches)::

    MISMATCH cycle 275 lane 2 slot 6 (presented in cycle 265, client 21): expected 1faddf9258285bc77, actual 23c78f1e3c78f1e1e
    MISMATCH cycle 276 lane 2 slot 10 (presented in cycle 266, client 22): expected 10f890c26d7d83c52, actual 23c78f1e3c78f1e1e
    MISMATCH 320 of 480 blocks of clients 20 to 22 left unchanged
    BENCH FAIL 327 mismatches

``pending_entry`` (169 mismatches)::

    MISMATCH cycle 98 lane 2 slot 6 (presented in cycle 88, client 22): expected 11d881c703c803f00, actual 23c78f1e3c78f1e1e
    MISMATCH 180 of 240 blocks of client 22 left unchanged
    BENCH FAIL 169 mismatches

With the new bench, 6 of the 12 runs fail on the 1.1 RTL and 9 of 12 on the 1.3 RTL, and the saturation bench fails on the 1.1 RTL (``MISMATCH T1 bit errors of client 5 in snapshot 1 reads 0, expected 1048575``). On the repaired RTL every new test passes: ``checker_streams`` reads 999 errored blocks and 31,777 bit errors for the random stream, 999 and 63,936 for the complement and 380 and 24,301 for the stuck stream (its first stuck block gives 45 bit errors, since it is still predicted from clean bits), ``generate_history`` leaves 480 of 480 blocks unchanged with an overflow count of 160, and ``pending_entry`` 240 of 240 with a count of 60, then error blocks once the entry takes effect and while an exit waits, and unchanged blocks after it.

``signoff run --only lock,design,bench,coverage,mutants`` then passed on ``fte_eco2`` and ``fte_c2_eco2`` (16 of 16 bench items, 371.2 Gb/s and 11 cycles, branches 98.6% and 98.8% with the saturation bench's bit-error run, 98.1% and 98.4% by the design's own bench alone, mutants 28 and 29 of 30 with 20 of 20 control mutants), ``--only lock,design,bench`` on ``fte_1600_eco2`` (409.6 Gb/s), and ``make saturation`` on all three levels with both wrapping copies caught. The first two-column run left mutant 27 (the restart compare of the second block of a cycle in column 1's checker), which only shows when a checker starts on the second block of a cycle after an exit to check on a stream that is not clean; the exit phase of ``pending_entry`` now catches it. The survivors are the two known equivalent mutants of the releases (the statistics read enable stuck high, proven by ``make formal``, and the allocation pointer's low bit, by argument).

Layouts (runs 38 and 39)
------------------------

Run 38 took the three levels from synthesis to GDS side by side (``make -j 3 eco2 grade2 c2eco2`` on the sources of commit 6e2dbeb, whose RTL is the release's; the bench patches came later and change no layout input but the design description, whose file list is the same). Each flow took about six minutes. Its figures, at SS with 5% OCV and the 20 ps setup uncertainty in ``func`` (placement with ideal clocks, the grade's with its 60 ps of added uncertainty as in its plan), and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - ``fte_eco2``
     - ``fte_1600_eco2``
     - ``fte_c2_eco2``
   * - synthesized cells (the levels repaired: 52,274, 52,734 and 34,581)
     - 50,717
     - 51,392
     - 35,155
   * - placement, worst setup slack
     - +2.5 ps
     - -9.9 ps (with 60 ps added)
     - +28.9 ps
   * - floorplan check: overall and band utilization with padding
     - 64.3%, 63.1%
     - 64.9%, 63.5%
     - 65.9%, 63.0%
   * - clock tree at SS: skew, port registers from their mean
     - 11.9 ps, 3.5 ps
     - 13.6 ps, 5.9 ps
     - 19.0 ps, 9.7 ps
   * - global route overflow (no edge short of tracks)
     - 349 tracks on 326 edges
     - 398 tracks on 371 edges
     - 342 tracks on 320 edges
   * - routed: router violations, setup at SS, hold at FF
     - 0, +21.9 ps, +8.0 ps
     - 0, +17.7 ps, +8.1 ps
     - 0, +18.0 ps, +8.0 ps

The sign-off command's layout, logic and timing checks on these layouts (``--only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3``) passed all 19 checks on each level (antenna not applicable) with setup slack +30.5, +23.8 and +22.8 ps and hold slack +7.8, +7.9 and +7.7 ps. The project's own checks passed on ``fte_eco2`` and ``fte_c2_eco2``. On ``fte_1600_eco2`` the rules report failed its clock layer check::

    FAIL  clock_layers     shapes off M6-M7 beyond 1.0 um of a pin: 9 on 1 nets (144 clock nets above the leaf level, 5930 um of wire; 1140 leaf nets)
          net clknet_0_clock_gates_west_1_south: M5 (64.512 45.840) (64.536 45.980)
          net clknet_0_clock_gates_west_1_south: M4 (64.416 45.840) (64.536 45.864)

The net runs west on M6 at y = 45.952 um to a clock buffer whose input pin stands at x = 63.09 um, and 1.3 um short of that pin it moves one M6 track down with a jog of M5, M4 and M5, because the M7 tracks at that place were taken. The route stage's guides of the net below M6 were already dropped except at its pins, so the detailed router had left its guides for the jog. Routing the net again alone, with its wires removed and new guides, gave the same jog, and closing M4 and M5 over the jog moved it 0.6 um east. With the detailed router limited to M6 and M7 for that net's second route, it takes another track and leaves the lower layers only at its pins.

Run 39 (commit 915bdad) made that a step of the route stage: after detailed routing, each clock net above the leaf level with a shape below M6 farther than 1 um from all its pins loses its wires, gets new guides, and is routed again with the detailed router limited to M6 and M7, and the stage fails if one is still found. In ``fte_1600_eco2`` it found the one net and routed it again. The second detailed route also repaired the neighbourhood and changed the wiring of 966 other nets, with 0 violations, and setup at SS ended at +16.0 ps (from +17.7 ps), hold at FF at +8.1 ps. The rules report then passed (0 shapes off M6 and M7 on 144 nets). ``fte_eco2`` and ``fte_c2_eco2`` have no such net, and their final DEFs rebuilt byte for byte with the new stage.

Sign-off runs (runs 40 to 42)
-----------------------------

Run 40 was ``signoff run --record -j 4`` on each level, the three side by side, on the layouts of commit 915bdad in the working build. Each gave SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable) and wrote its figures to ``runs/signoff.csv``: ``fte_c2_eco2`` in 37 min 57 s, ``fte_eco2`` in 50 min 50 s and ``fte_1600_eco2`` in 54 min 19 s. The mutation check of ``fte_c2_eco2`` left one survivor besides the known equivalent, in the start comparison of column 1's generator, which led to the test ``exact_starts`` (below).

The run of ``fte_1600_eco2`` in run 40 is not counted. Two minutes after it started, the grade's picture was drawn with ``make picture`` and the level's folders but without the grade's period, so make took the default 689.65 ps, found the inputs' stamps changed and rebuilt the grade from synthesis at 1.45 GHz, replacing its final files while the run was reading them. Run 41, ``make signoff`` on a fresh clone of commit 6062d59, showed the mix-up: the final DEFs of ``fte_eco2`` and ``fte_c2_eco2`` came out byte for byte as in run 40, and that of ``fte_1600_eco2`` as ``d1275e6f...``, the layout that run 39 had made at 625 ps, where the working build then held ``1ca6a2eb...``. Run 41 was stopped by hand after its flows, because the two-column bench was about to change, so it gave no verdict. Since commit 262a336 each level has a picture target of its own (``grade2-picture``) that keeps its period.

Run 42 rebuilt the grade at 625 ps in the working build (``d1275e6f...`` again), ran its project checks (rules report with no clock shape off M6 and M7, SLVT share, scan shift through 17 chains, clock report, four-state reset on the RTL and the routed netlist, all passed) and ran ``signoff run --record -j 4`` on it alone: SIGNOFF PASS fte_1600_eco2 (28 passed, the same not applicable), with every input hash that of the grade's own layout and every figure the same as the rows that run 40 had written, so ``runs/signoff.csv`` did not change.

``exact_starts`` (commit 91c8171) runs generate clients at rates 32 to 256 whose credit reaches exactly 256 at a start decision on every block place of a cycle in each column, with at least 20 such starts in each place, counted by the model. The survivor of run 40 is the comparison for the fourth block of a cycle, which two columns never give one client, and the command proves it equivalent when its proof ends in time (it did in two later runs of the mutation check, and not in run 40, where three levels ran side by side). Each reachable comparison, mutated alone in column 1, was caught by the existing runs, one of them by only two runs. A copy with the comparison mutated in both columns fails ``exact_starts`` with 2,000 mismatches. With it the mutation check caught 29 of 30 mutants, the statistics read enable stuck high being the known equivalent, and 20 of 20 control mutants.

CI rehearsal
------------

``.ci/run`` in a fresh clone of commit 91c8171 with an empty HOME and an emptied build folder passed in 18 min 58 s (``ci: 2 passed, 0 failed``): ``make test`` with every level's function checks PARTIAL as intended and the saturation runs with both wrapping copies caught, then ``make ci-flow`` with the three flows, their early checks, project checks and proofs. Its final DEFs are those of runs 40 to 42 (``6c6f9fd7...``, ``d1275e6f...`` and ``b2ceba88...``).

Sign-off of the repaired levels (run 43)
----------------------------------------

Run 43 is ``make signoff`` on a fresh clone of commit 91c8171 with ``build/`` a link to a new, empty folder, under ``/usr/bin/time -v``, with nothing else of the project running. The three levels ran side by side, each with the thread counts that the committed files pin (4 or 8 in each layout stage, ``-j 4`` for each sign-off run, 4 threads for the proofs). It took 51 min 58 s and exited with status 0: SIGNOFF PASS fte_eco2, SIGNOFF PASS fte_1600_eco2 and SIGNOFF PASS fte_c2_eco2, each with 29 checks passed, record included, and frozen, antenna, rebuilt, levels and faults not applicable, and every project check passed. ``runs/signoff_repaired_levels_excerpt.txt`` holds its verdict lines and ``runs/rules_report_repaired_levels.txt`` the rules reports of its three layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Level
     - Final DEF, SHA-256 (run 43)
     - Against
   * - ``fte_eco2``
     - ``6c6f9fd7945265c34363a1806ad8b977064956acef71c435dfcb33984603af81``
     - runs 40 and 41 and the CI rehearsal, the same
   * - ``fte_1600_eco2``
     - ``d1275e6fa740cb421db1eca0f4a726da99ad2839f71bb169764f799d8af2264f``
     - runs 41 and 42 and the CI rehearsal, the same
   * - ``fte_c2_eco2``
     - ``b2ceba88ba3b84344d36e0be4f16cf688062fd5983f6f9ea7d6d2e40c047d2ff``
     - runs 40 and 41 and the CI rehearsal, the same

From the ``report.json`` of each level's sign-off run (the command's own figures), rounded as shown:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``fte_eco2``
     - ``fte_1600_eco2``
     - ``fte_c2_eco2``
   * - clock period
     - 689.65 ps
     - 625 ps
     - 689.65 ps
   * - setup slack at SS, TT, FF, func
     - +30.5, +149.3, +185.7 ps
     - +23.6, +116.9, +145.9 ps
     - +22.8, +146.1, +184.5 ps
   * - hold slack at SS, TT, FF, both modes
     - +23.0, +12.6, +7.8 ps
     - +22.6, +12.5, +7.7 ps
     - +22.5, +12.8, +7.7 ps
   * - scan shift setup at SS
     - +2.74 ns
     - +2.73 ns
     - +2.68 ns
   * - port skew at SS, clock skew
     - 7.4 ps, 16.0 ps
     - 6.8 ps, 17.5 ps
     - 12.8 ps, 21.6 ps
   * - throughput, latency
     - 371.2 Gb/s, 11 cycles
     - 409.6 Gb/s, 11 cycles
     - 371.2 Gb/s, 11 cycles
   * - tested payload, dropped lanes
     - (not a figure of this level)
     - (not a figure of this level)
     - 185.6 Gb/s, 0
   * - die, utilization (the command's figure)
     - 224 x 112 um, 63.3%
     - 224 x 112 um, 64.3%
     - 167.94 x 83.97 um, 64.7%
   * - logic cells (synthesized), placed cells
     - 50,536 (50,693), 60,595
     - 51,135 (51,368), 62,682
     - 35,060 (35,147), 41,144
   * - power at TT on the sustained workload, of which register files
     - 280.2 mW, 227.0 mW
     - 306.8 mW, 246.4 mW
     - 112.4 mW, 75.6 mW
   * - static drop, VDD and VSS
     - 1.37% (9.59 mV), 1.19%
     - 1.44% (10.1 mV), 1.32%
     - 1.50% (10.5 mV), 1.80% (12.6 mV)
   * - lines, branches (the design's own bench alone)
     - 99.8%, 98.6% (98.1%)
     - 99.8%, 98.6% (98.1%)
     - 99.8%, 98.8% (98.4%)
   * - mutants caught, control mutants caught
     - 28 of 30 (93.3%), 20 of 20
     - 28 of 30 (93.3%), 20 of 20
     - 29 of 30 (96.7%), 20 of 20
   * - router violations, DRC (windows run)
     - 0, 0 (56 of 276)
     - 0, 0 (56 of 276)
     - 0, 0 (36 of 153)

The survivors are the statistics read enable stuck high at every level, which ``make formal`` proves equivalent, and at four columns the allocation pointer's low bit inverted, equivalent by argument (``runs/mutant_survivors.rst``). In ``fte_c2_eco2`` the start comparison that run 40 listed as a survivor was proven equivalent. The coverage lists as not reached the errored-block and data-block saturation branches of the statistics block, which only the longer saturation runs reach, and the last ``else`` of its counter select.

The project's own checks, from the run's log:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - ``fte_eco2``
     - ``fte_1600_eco2``
     - ``fte_c2_eco2``
   * - stage slack (routed stage, every corner and mode)
     - PASS
     - PASS
     - PASS
   * - floorplan check: overall and band utilization with padding on the placed design (band limit 65%)
     - PASS, 64.3%, 63.1%
     - PASS, 64.9%, 63.5%
     - PASS, 65.9%, 63.0%
   * - rules report: reserved tracks, clock layers, padded instances
     - PASS, 144 trunk nets, 0 of 31,981 unpadded
     - PASS, 144 trunk nets, 0 of 31,481
     - PASS, 121 trunk nets, 0 of 23,034
   * - SLVT share of logic cells (limit 32%); utilization overall and in the band with padding on the final layout
     - 15.9%; 67.1%, 67.5%
     - 22.0%; 68.1%, 68.5%
     - 7.7%; 69.7%, 67.5%
   * - scan shift through every chain
     - PASS, 17 chains, 11,084 flops
     - PASS, 17 chains, 11,084 flops
     - PASS, 17 chains, 8,662 flops
   * - hand-off views: abstract check, port timing of the three Liberty views
     - PASS, PASS (view tests 3 of 3)
     - PASS, PASS
     - PASS, PASS
   * - clock report: mean insertion delay at SS, TT, FF; skew at SS; port registers within (SS); least macro lead at FF
     - 295.7, 219.0, 176.0 ps; 17.9 ps; 8.8 ps; 44.3 ps
     - 301.6, 223.0, 179.0 ps; 20.9 ps; 7.8 ps; 47.8 ps
     - 270.2, 199.9, 160.2 ps; 23.8 ps; 13.9 ps; 42.7 ps
   * - four-state reset, RTL and routed netlist (seed 1)
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - equivalence: synthesis against RTL, routed netlist against synthesis
     - exit 0 (21 s), exit 0 (6 s)
     - exit 0 (17 s), exit 0 (5 s)
     - exit 0 (11 s), exit 0 (3 s)

The checks' own tests (``backend tests: 5 passed``, ``view tests: 3 passed``) and ``make formal`` (the read enable held high proven equal, held low failing at step 5, both as expected) ran once, after the three levels.

What was not run
----------------

- No release run (``--release``) of the repaired levels, and no run with another seed of the bench or of the design-rule windows.
- ``make saturation-long`` and ``make saturation-faults`` were not run on the repaired levels; the saturation runs of ``make test`` (bit errors and errored blocks on every level, and the two wrapping copies) passed in runs 37 and the CI rehearsal.
- The drop at the specification's 1.5 mW a register file, as for the released levels.
- The released levels were not built again at the head; their records stand, and run 36 rebuilt them at commit f3ff223.
