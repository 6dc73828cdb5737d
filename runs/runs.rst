Runs
====

Each row is one run of the flow at full size, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 20 ps setup uncertainty in func mode. Slack and area figures come from the run's own reports under ``build/flow/`` (``build/fte_eco1/flow/`` for the ECO, ``build/fte_1600/flow/`` for the grade and ``build/fte_c2/flow/`` for the derivative, and ``build/fte_eco2/flow/``, ``build/fte_1600_eco2/flow/`` and ``build/fte_c2_eco2/flow/`` for the repaired levels, whose rows give their figures in that order). Timing before the clock tree is with ideal clocks and placement parasitics. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 9 9 9 9 12 13

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - 1
     - synthesis
     - 09b0cc5
     - (estimate) -225.7
     - (estimate)
     - n/a
     - n/a
     - n/a
     - 51,917
     - 13,266.5
   * - 2
     - detailed placement
     - 09b0cc5
     - +22.3
     - 0
     - +15.2
     - not run
     - not run
     - 51,917 before repair
     - 24,317 core
   * - 3
     - detailed route, fill, GDS
     - after c375922
     - +31.4
     - 0
     - +8.0 (FF)
     - 0 over real tracks
     - 0 router, 6,367 deck (grid)
     - 61,923 logic
     - 15,528 cells and macros
   * - 4
     - sign-off of run 3
     - after c375922
     - +25.1
     - 0
     - +8.0 (FF)
     - n/a
     - 6,367 deck (grid)
     - 51,695 logic
     - 9,763 cells
   * - 5
     - clean rebuild to GDS and sign-off
     - bda0b75
     - +32.4
     - 0
     - +7.7 (FF)
     - 0 over real tracks
     - 0 router, 0 deck
     - 51,850 logic
     - 9,738 cells
   * - 6
     - denser grid, to GDS, power, drop and drc
     - bd79f7a
     - +25.2 (flow)
     - 0
     - +8.3 (FF, flow)
     - 0 over real tracks
     - 0 router, 0 deck
     - as run 5
     - as run 5
   * - 7
     - clean rebuild to GDS and sign-off
     - bd79f7a
     - +32.6
     - 0
     - +7.8 (FF)
     - 0 over real tracks
     - 0 router, 0 deck
     - 51,850 logic, 61,572 placed
     - 9,737 cells
   * - 8
     - register files' grid, to GDS, sign-off without the function group
     - 2153f7b
     - +28.0
     - 0
     - +7.8 (FF)
     - 0 over real tracks
     - 0 router, 0 deck
     - 51,850 logic
     - 9,713 cells
   * - 9
     - release 1.0: clean rebuild to GDS, views, own checks, whole sign-off, record and release runs
     - 40d59d3
     - +28.0
     - 0
     - +7.8 (FF)
     - 0 over real tracks
     - 0 router, 0 deck
     - 51,850 logic, 61,863 placed
     - 9,713 cells
   * - 10
     - ECO 1: routed 1.0 layout with the cone chosen by random values alone, to GDS
     - f041260
     - -73.5
     - not kept
     - +8.0 (FF)
     - n/a
     - 0 router
     - 52,149 patched synthesis, 364 new logic cells
     - not run
   * - 11
     - ECO 1: cone decided by z3, two shared nets joined through a gate, routed
     - working files between f041260 and f778f69
     - -83.0
     - not kept
     - +8.0 (FF)
     - n/a
     - 0 router
     - 479 new logic cells, 1,108 cells added
     - not run
   * - 12
     - ECO 1: the committed cone, with the layout's copies of a replaced net; stops in detailed routing
     - 13b7a9e
     - -127.0 (global route)
     - -22,863.6
     - +23.3 (SS)
     - 2,309 (1,175 after its passes)
     - 229 router violations
     - 480 new logic cells
     - not run
   * - 13
     - ECO 1: the committed cone with the new cells' repair left out, to GDS, both proofs pass
     - 242f2d2
     - -313.8
     - -63,487.0
     - +8.0 (FF)
     - n/a
     - 0 router
     - 480 new logic cells, 544 cells added
     - not run
   * - 14
     - ECO 1: new registers named as the database names its registers; parasitics, power, drop, slack and frozen checks run again
     - 4dc96d8
     - -279.5 (sign-off)
     - not kept
     - +8.0 (FF)
     - n/a
     - 0 router
     - 480 new logic cells, 544 cells added
     - not run
   * - 15
     - ECO 1 with the low mode bit changed in the data of the write's selection, to GDS; whole sign-off fails only its record check
     - 9683ab6
     - +26.3 (sign-off), +18.8 (flow)
     - 0
     - +7.9 (FF)
     - 122 after the global router's passes
     - 0 router, 0 deck
     - 297 new logic cells, 603 cells added
     - 9,781.9 cells
   * - 16
     - ECO 1: whole sign-off with ``--record`` on the layout of run 15, SIGNOFF PASS (29 passed, five not applicable)
     - 9683ab6
     - +26.3 (sign-off)
     - 0
     - +7.9 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 15
     - as run 15
   * - 17
     - release 1.1: ``make signoff`` on a clean checkout, the 1.0 level and the ECO to GDS with both sign-offs (SIGNOFF PASS each) and every project check
     - ea1b9e3
     - +28.0 (1.0), +26.3 (ECO)
     - 0
     - +7.8, +7.9 (FF)
     - n/a
     - 0 router, 0 deck
     - as runs 9 and 15
     - as runs 9 and 15
   * - 18
     - release 1.1: ``signoff run signoff/fte_eco1.toml --release``, SIGNOFF PASS (30 passed, four not applicable)
     - ea1b9e3
     - +26.3
     - 0
     - +7.9 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 15
     - as run 15
   * - 19
     - speed grade trial: the 1.0 flow at 625 ps on the 1.1 function, to GDS
     - e160205
     - +14.1 (flow), +19.8 (sign-off slack check)
     - 0
     - +8.4 (FF, flow), +7.9 (sign-off)
     - 232 tracks on 221 edges, none short
     - 0 router
     - 52,734 synthesized
     - 15,856 cells and macros
   * - 20
     - speed grade attempt 1: placement timed with 60 ps uncertainty and the macros' lead, to GDS
     - 299523b
     - +16.6 (flow)
     - 0
     - +7.5 (FF, flow)
     - 221 tracks on 214 edges, none short
     - 0 router
     - 52,734 synthesized, 63,733 logic
     - 15,801 cells and macros
   * - 21
     - speed grade: whole sign-off of run 20's layout; every check but the record passes
     - 299523b
     - +23.1 (sign-off)
     - 0
     - +7.3 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 20
     - as run 20
   * - 22
     - speed grade: whole sign-off with ``--record`` on run 20's layout, SIGNOFF PASS (28 passed, six not applicable)
     - 299523b
     - +23.1 (sign-off)
     - 0
     - +7.3 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 20
     - as run 20
   * - 23
     - release 1.2: ``make signoff`` on a clean checkout, the 1.0 level, the ECO and the grade to GDS with their sign-offs (SIGNOFF PASS each) and every project check
     - b5a9824
     - +28.0 (1.0), +26.3 (ECO), +23.1 (grade)
     - 0
     - +7.8, +7.9, +7.3 (FF)
     - n/a
     - 0 router, 0 deck
     - as runs 9, 15 and 20
     - as runs 9, 15 and 20
   * - 24
     - release 1.2: ``signoff run signoff/fte_1600.toml --release``, SIGNOFF PASS (29 passed, five not applicable)
     - b5a9824
     - +23.1
     - 0
     - +7.3 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 20
     - as run 20
   * - 25
     - derivative trial: release 1.1 at two columns without the overflow path, to global route
     - 22b4d32 (RTL patch with the ``COLUMNS`` default only)
     - +30.4 (placed), +16.9 (global route)
     - 0
     - +8.2 (FF, global route)
     - 287 tracks
     - n/a
     - 38,508 synthesized
     - 7,462.8 cells and macros (synthesis)
   * - 26
     - derivative, first form of the overflow RTL: first synthesis, outline, to GDS; bench 6 of 12 runs failed (lane 0 waiting alone), sign-off run stopped
     - 534529c's outline, RTL patch before 91e5070's one-line fix
     - +33.7 (placed), +22.4 (flow)
     - 0
     - +7.8 (FF, flow)
     - n/a
     - 0 router
     - 34,568 synthesized
     - 7,115.1 cells and macros (synthesis)
   * - 27
     - derivative, first full pass to GDS and ``signoff run signoff/fte_c2.toml``: 28 passed, record failed (no row yet)
     - 534529c
     - +27.4 (placed), +18.1 (flow), +22.0 (sign-off)
     - 0
     - +6.9 (FF, flow), +7.7 (sign-off)
     - 813 tracks on 723 edges, none short
     - 0 router, 0 deck
     - 34,581 synthesized
     - 14,102 die, 6,698.6 cells

   * - 28
     - derivative: ``signoff run signoff/fte_c2.toml --record`` on the layout of run 27 with the bench of 4167bfe, SIGNOFF PASS (28 passed), rows written to ``runs/signoff.csv``
     - 4167bfe
     - +22.0
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 27
     - as run 27

   * - 29
     - derivative: ``signoff run signoff/fte_c2.toml`` on the layout of run 27, SIGNOFF PASS (29 passed, the record compared)
     - da10b9a
     - +22.0
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 27
     - as run 27

   * - 30
     - derivative: ``make c2-signoff`` in a fresh clone with the outline goal in its limits, from synthesis to GDS with the sign-off run, views, own checks and proofs, SIGNOFF PASS (28 passed, lock not applicable outside the project's folder), final DEF as run 27
     - 5834dac
     - +22.0
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 27
     - as run 27

   * - 31
     - release 1.3: ``make signoff`` from a clean checkout, all four levels to GDS with views, own checks, proofs and sign-off runs, each SIGNOFF PASS, every final DEF as released or as run 27
     - 9f7e800
     - +22.0 (``fte_c2``)
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 27
     - as run 27

   * - 32
     - release 1.3: ``signoff run signoff/fte_c2.toml --release`` on the layout of run 31, SIGNOFF PASS (29 passed, 5 not applicable)
     - 9f7e800
     - +22.0
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - as run 27
     - as run 27

   * - 33
     - statistics saturation: ``make saturation-long``, the saturation bench's three runs on the sources of every level, each passed (simulation only, no layout)
     - c5cf8e7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 34
     - statistics saturation: ``make saturation-faults``, every run on copies of ``fte`` and ``fte_c2`` whose column counter or read sum wraps or saturates early, each caught (simulation only)
     - b65263e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 35
     - statistics saturation: ``signoff run --only lock,design,bench,coverage,mutants`` on every level with the bit-error run as an extra bench, each PARTIAL with its five checks passed
     - b65263e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 36
     - sign-off at the head: ``make signoff`` in a fresh clone with an emptied build folder, all four levels to GDS with views, own checks, proofs and sign-off runs, each SIGNOFF PASS, every final DEF as released (a first attempt, ended by a machine stop before any verdict, is not counted)
     - f3ff223
     - +22.0 (``fte_c2``)
     - 0
     - +7.3 (FF, ``fte_1600``)
     - n/a
     - 0 router, 0 deck
     - as released
     - as released
   * - 37
     - repaired levels' bench: the new tests on the released RTL (each fails) and the command's function checks on the repaired copies (each PARTIAL with its checks passed), saturation runs (simulation only)
     - 0952396
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 38
     - repaired levels from synthesis to GDS side by side, the command's layout, logic and timing checks (19 passed on each) and the project's checks; the grade's rules report fails on one clock net
     - 6e2dbeb
     - +21.9, +17.7, +18.0 (flow)
     - 0
     - +8.0, +8.1, +8.0 (FF, flow)
     - 349, 398, 342 tracks, none short
     - 0 router
     - 50,717, 51,392, 35,155 synthesized
     - 9,630, 9,869, 6,821 cells
   * - 39
     - route stage routes a clock net that left M6 and M7 again on those layers alone; the grade rerouted, the other two byte for byte
     - 915bdad
     - +16.0 (grade, flow)
     - 0
     - +8.1 (FF, flow)
     - as run 38
     - 0 router
     - as run 38
     - as run 38
   * - 40
     - ``signoff run --record`` on each repaired level: SIGNOFF PASS at each; the grade's run overlapped a rebuild of its layout at the wrong period and is not counted
     - 915bdad
     - +30.5, (+23.6), +22.8
     - 0
     - +7.8, (+7.7), +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - 50,536, 51,135, 35,060 logic
     - 9,630, 9,869, 6,821 cells
   * - 41
     - ``make signoff`` on a fresh clone, stopped after the flows: two final DEFs as in run 40, the grade's as run 39 made it
     - 6062d59
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 42
     - the grade rebuilt at 625 ps, its project checks and ``signoff run --record``: SIGNOFF PASS, the figures of its rows unchanged
     - 6062d59
     - +23.6
     - 0
     - +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - 51,135 logic
     - 9,869 cells
   * - 43
     - ``make signoff`` on a fresh clone with an emptied build folder: the three repaired levels to GDS with views, own checks, proofs and sign-off runs, each SIGNOFF PASS with record, every final DEF as in runs 40 to 42
     - 91c8171
     - +30.5, +23.6, +22.8
     - 0
     - +7.8, +7.7, +7.7 (FF)
     - n/a
     - 0 router, 0 deck
     - 50,536, 51,135, 35,060 logic
     - 9,630, 9,869, 6,821 cells

Records of the runs that decided something:

- ``first_synthesis.rst``: the first count at four columns, and the choice of ``COLUMNS``.
- ``first_placement.rst``: placed timing at the slow corner in both modes.
- ``first_route.rst``: the clock tree, routing and the final layout's checks.
- ``four_state_and_equivalence.rst``: the four-state reset simulation and equivalence of the first netlists.
- ``first_signoff.rst``: the first whole sign-off (run 4) and what it failed.
- ``clean_rebuild_and_drop.rst``: the rebuild from a clean checkout (run 5), its sign-off, the grid change against the static drop (run 6) and the whole sign-off of that grid (run 7).
- ``register_file_grid.rst``: the register files' own grid against the static drop, the reserved-track clearance, and run 8.
- ``handoff_views.rst``: the hand-off views and their checks against the block.
- ``mutant_survivors.rst``: the three surviving mutants of run 7 and what became of each.
- ``release_1_0.rst``: the release run (run 9) from a clean checkout, with its verdict lines and figures, and ``rules_report_release.txt``, the rules report of its layout.
- ``fte_eco1.rst``: the functional ECO 1 on the release layout (runs 10 to 16): the specification change, the new test and its failure on 1.0, the cone, every attempt, the form that closed and its sign-off.
- ``signoff_fte_eco1_excerpt.txt``: the verdict lines of the ECO's sign-off runs 13 to 16 (run 13's power and drop errors came from the naming mismatch fixed in 4dc96d8).
- ``release_1_1.rst``: the release 1.1 runs (17 and 18) from a clean checkout, with the release run's verdict lines and figures.
- ``fte_1600.rst``: the 1.6 GHz speed grade (runs 19 to 22): the 1.1 layout's paths at 625 ps, the trial, attempt 1 and its sign-off; ``signoff_fte_1600_excerpt.txt`` holds the verdict lines of runs 21 and 22.
- ``release_1_2.rst``: the release 1.2 runs (23 and 24) from a clean checkout, with the release run's verdict lines and figures, and ``rules_report_release_1_2.txt``, the rules report of the grade's layout.
- ``signoff_run7_excerpt.txt``: the verdict lines of run 7. ``signoff.csv`` holds the figures that the command's ``--record`` wrote in run 9.
- ``fte_c2.rst``: the derivative fte_c2 (runs 25 to 29): the trial at two columns and the overflow tests failing on it, the first synthesis of the overflow RTL and its outline, the bench failure of its first form and the fix, the first full pass with its sign-off run, and the test of the overflow count at saturation; ``signoff_fte_c2_excerpt.txt`` holds the verdict lines of runs 27 to 29 and ``rules_report_fte_c2.txt`` its rules report.
- ``release_1_3.rst``: the release 1.3 runs (30 to 32), with the verdict lines of every level, the final DEF of each against its release, the release run's verdict lines and figures, ``signoff_release_1_3_excerpt.txt``, the verdict lines of every level in run 31, and ``rules_report_release_1_3.txt``, the rules report of the derivative's release layout.
- ``saturation.rst``: the statistics counters at saturation (runs 33 to 35): the saturation bench's runs on every level with their cycles and times, the copies whose counters wrap or saturate early and the lines that caught them, and the command's coverage before and after.
- ``signoff_run36.rst``: ``make signoff`` at the head (run 36) with the extra bench in every configuration: the verdict of every level, the final DEFs against the releases, the figures of every level and of the project's checks, what differs from run 31 and what the run did not cover; ``signoff_run36_excerpt.txt`` holds its verdict lines.
- ``repaired_levels.rst``: the repaired levels (runs 37 to 43): the faults and the repair, the new tests failing on the released RTL, the first layouts and the clock net that left M6 and M7 in the grade, the route stage's fix, the sign-off runs, the grade's run that overlapped a rebuild, the test for the generator's start decisions, the CI rehearsal and ``make signoff`` run 43; ``signoff_repaired_levels_excerpt.txt`` holds the verdict lines of run 43 and ``rules_report_repaired_levels.txt`` the rules reports of its three layouts.
