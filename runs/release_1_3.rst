Release 1.3 (runs 30 to 32)
===========================

Release 1.3 adds the two-column derivative ``fte_c2`` beside releases 1.0 to 1.2, signed off within the outline frozen with its RTL (167.94 x 83.97 um, 14,101.92 um²), which is now a goal of its locked limits (die area at most 14,102 um²). It was built from commit 9f7e800 in a fresh clone beside the project's folder, with an empty build folder. The derivative's RTL is that of its freeze (91e5070); since run 29 its bench has one more test, ``overflow_saturation`` (``runs/fte_c2.rst``). The later commits change documents and run records only, so the release layouts are the ones that commit builds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Time
     - Verdict
   * - ``make c2-signoff`` (run 30) in a fresh clone of 5834dac outside the project's folder, ahead of the release, to try the derivative's part of ``make signoff`` with the outline goal
     - 22 min 15 s
     - SIGNOFF PASS fte_c2 (28 passed; the lock not applicable, since no locked limits stand beside that folder), every project check passed
   * - ``make signoff`` (run 31): ``fte`` from synthesis to GDS with its views, checks, proofs and ``signoff run signoff/fte.toml -j 8``; the ECO on the routed 1.0 database with its sign-off run, views, checks and proofs; the grade from synthesis to GDS with the same; then the derivative from synthesis to GDS with ``signoff run signoff/fte_c2.toml -j 8``, its floorplan check, views and their checks, its own checks and both proofs
     - 121 min 17 s
     - every project check passed; SIGNOFF PASS fte (29 passed, 5 not applicable), SIGNOFF PASS fte_eco1 (30 passed, 4 not applicable), SIGNOFF PASS fte_1600 (29 passed, 5 not applicable), SIGNOFF PASS fte_c2 (29 passed, 5 not applicable)
   * - ``signoff run signoff/fte_c2.toml --release -j 8 --out build/signoff/release_c2`` (run 32)
     - 19 min 16 s
     - SIGNOFF PASS (29 passed, 5 not applicable)

Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Final DEF, SHA-256 (run 31)
     - Against
   * - ``fte``
     - ``d4bcc1086f67e0dd...``
     - release 1.0, the same
   * - ``fte_eco1``
     - ``68f971e7ae4309f3...``
     - release 1.1, the same
   * - ``fte_1600``
     - ``a0011252ad09f9be...``
     - release 1.2 (run 20), the same
   * - ``fte_c2``
     - ``bfefb3616457d865...``
     - run 27, the same (also in run 30)

``runs/signoff.csv`` holds the derivative's figures from the ``--record`` run 28, with which the release run compared its own (record, 20 of 20 items). The command takes ``--release`` and ``--record`` only in separate runs, and run 28's rows stand for the same layout, so no new ``--record`` run was made.

The verdict lines of all four levels in run 31 are in ``runs/signoff_release_1_3_excerpt.txt``.

Verdict lines of the release run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  crossings    6 of 6 items passed, 268 s
    PASS  electrical   13 of 13 items passed, 373 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  corners      11 of 11 items passed, 376 s
    PASS  slack        42 of 42 items passed, 377 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  macros       7 of 7 items passed, 419 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  bench        16 of 16 items passed, 455 s
    PASS  power        4 of 4 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 547 s
    PASS  ir           2 of 2 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 568 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 650 s
    PASS  constrained  19 of 19 items passed, 1149 s
    PASS  exceptions   3 of 3 items passed, 1149 s
    PASS  clocks       16 of 16 items passed, 1149 s
    PASS  sdc          21 of 21 items passed, 1150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_throughput_gbps=371.2 bench_tested_gbps=185.6 bench_overflow_lanes=0 bench_latency_cycles=11 bench_cycles=2464
        synth_cells=34573 die_area_um2=14102 core_area_um2=13562 cell_area_um2=6698.6 wire_length_um=3.7274e+05 power_mw=111.75
        period_ns=0.68965 setup_slack_ns=0.022003 hold_slack_ns=0.007725 timed_endpoints=36497 exceptions=20 excepted_endpoints=56
        max_delays_ns=8.8896
    SIGNOFF PASS fte_c2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Limit or goal
     - Release run
   * - setup slack at SS, TT, FF, func
     - at least 0
     - +22.0, +178.9, +209.0 ps
   * - hold slack at SS, TT, FF, both modes
     - at least 0
     - +20.9, +12.1, +7.7 ps
   * - scan shift setup at SS
     - at least 0
     - +2.70 ns
   * - egress output setup at SS
     - at least 0
     - +121.8 ps
   * - port skew at SS, clock skew
     - the command's limits (34.5 ps for port skew)
     - 9.1 ps, 16.5 ps
   * - throughput, tested payload, dropped lanes, latency
     - at least 371 Gb/s and 185 Gb/s, none, at most 11 cycles
     - 371.2 Gb/s, 185.6 Gb/s, 0, 11 cycles
   * - die, core, utilization
     - die at most 14,102 um²
     - 167.94 x 83.97 um (14,101.92 um²), core 165.78 x 81.81 um, 63.8% (the command's figure)
   * - synthesized cells, placed cells
     - (the level's limit)
     - 34,573 (34,497 logic), 40,394
   * - power at TT on the sustained workload
     - (none)
     - 111.7 mW, of which 75.5 mW in the register files
   * - static drop, VDD and VSS
     - at most 2%
     - 1.54% (10.8 mV), 1.49% (10.4 mV)
   * - lines and branches covered, mutants caught, control mutants caught
     - 90%, 90%, 85%, 70%
     - 99.8%, 98.5%, 93.3% (28 of 30), 100% (20 of 20)
   * - router violations, DRC, LVS
     - none, no class beyond a stock block's, pass
     - 0, pass, pass

The project's own checks in ``make signoff`` on the derivative's layout: the floorplan check PASS (outline 167.94 x 83.97 um, 8 macros in facing pairs with a 15.19 um channel, pins on their edges in lane order, 64.9% overall and 63.8% in the band with padding on the placed design, 656 of 656 reserved tracks blocked, 17 chains), the rules report PASS (``runs/rules_report_release_1_3.txt``: nothing on or too near the 656 reserved tracks, no clock wiring above the leaf level off M6 and M7, every one of the 22,710 listed instances padded), SLVT 12.6% of 40,394 logic cells (limit 32%), utilization 68.7% overall and 69.1% in the band on the final layout, the scan shift through all 17 chains (528 or 529 flops on chains 0 to 15, 3 on chain 16), the four-state reset PASS on the patched RTL and on the routed netlist, the synthesis equal to the patched RTL (exit 0 after 10 s) and the routed netlist equal to the synthesis (exit 0 after 2 s), and the views (abstract check PASS, the port timing of the three Liberty views within 0.7 ps of the block's). The clock report gave insertion delays of 268.2, 198.6 and 159.1 ps (mean) at the slow, typical and fast corners, skews of 17.4, 13.0 and 10.3 ps, the port registers within 10.5, 8.0 and 6.5 ps of their mean, and the macros' lead at least 48.2 ps at the fast corner. On the other three levels the same checks passed with the figures of their releases.

The band figure of the floorplan check is 63.8% on the placed design that the release rebuilds, where the record of run 27 gave 63.1%. That figure came from the check of an earlier placement, whose log was kept. The placed design that the final DEF of run 27 grew from gives 63.8%, as in run 31. Both are within the limit of 65%.

CI (``.ci/run`` in a fresh clone of commit 9f7e800, with an empty HOME and an emptied build folder) passed in 25 min 48 s, beside run 31, and again at commit 3b4d5d5 (documents only since 9f7e800) in 23 min 32 s on an otherwise idle machine. Both rebuilt all four final DEFs as in the table above.

Open and not checked
--------------------

``signoff/pending`` is empty, and no limit misstates the requirements. The command's ``rtl`` check rests 12 of its 26,837 compare points (bits of the checkers' error counts) on random cycles, which the project's two proofs cover in full. Mutant 30 is equivalent by argument only, and mutant 4 rests on the release 1.0 proof of the unchanged statistics block. No bench run reaches the saturation of the statistics counters. Most of column 1's stage 6 registers stand in the east strip rather than the band, where the loop meets its clock. The drop was run only with the command's macro power, higher than the specification's 1.5 mW a register file. The register files' timing and power rest on their typical-only view and are estimates. The design-rule deck ran on 36 of the die's 153 windows, as the command samples it. The weaknesses of the earlier releases stand as their records give them.

.. image:: ../doc/images/layout_fte_c2.png
   :width: 400
   :alt: routed layout of fte_c2, four register files along the north edge and four along the south edge in facing pairs, clock trunk and spine

The picture is the derivative's routed layout, drawn by ``make picture`` on ``build/fte_c2/flow/final.def`` (run 27, the same DEF as the release's).
