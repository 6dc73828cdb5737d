Sign-off at the head (run 36)
=============================

Release 1.3 was signed off by ``make signoff`` run 31 on a clean checkout of commit 9f7e800. Since then the sign-off configuration of every level lists the saturation bench's bit-error run as an extra bench (commit c5cf8e7), ``make test`` and the saturation make targets were added or changed, and the documents changed. The RTL, patches, the design's own benches, constraints and layout scripts are those of 9f7e800. Run 35 ran the command's function checks on the new configurations, but no whole sign-off run had been made on them.

Run 36 is ``make signoff`` on a fresh clone of commit f3ff223, main's head when it started, with ``build/`` a link to a new, empty folder. The thread counts are those the committed files pin: 4 or 8 threads in each layout stage as its script sets them, ``-j 8`` for each sign-off run, 4 threads for the proofs and one for each simulation. No other run of the project was on the 15-core machine while it ran.

A first attempt, at 10:50 UTC on 27 December on a fresh clone of the same commit, was ended after about 50 minutes when the machine's session was stopped, which ends every process. It had rebuilt ``fte`` to GDS with the same final DEF and was inside that level's sign-off run, with every check so far passed, but it gave no verdict, so nothing from it is counted here. Run 36 started again on a new clone and a new empty folder at 11:51 UTC and ended at 14:33 UTC.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Time
     - Verdict
   * - ``make signoff`` (run 36) under ``/usr/bin/time -v``: ``fte`` from synthesis to GDS with its views, checks, proofs and ``signoff run signoff/fte.toml -j 8``; the ECO on the routed 1.0 database with its sign-off run, views, checks and proofs; the grade from synthesis to GDS with the same; the derivative from synthesis to GDS with the same
     - 2 h 42 min 15 s (exit status 0, 531% of one CPU on average, peak 9.5 GB resident, 13 GB in the build folder)
     - every project check passed; SIGNOFF PASS fte (29 passed, 5 not applicable), SIGNOFF PASS fte_eco1 (30 passed, 4 not applicable), SIGNOFF PASS fte_1600 (29 passed, 5 not applicable), SIGNOFF PASS fte_c2 (29 passed, 5 not applicable)

``runs/signoff_run36_excerpt.txt`` holds the verdict lines of the sign-off command at every level and those of the project's own checks, in the order of the run's log, with the command that took them from it.

Every layout came out byte for byte as released:

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Level
     - Final DEF, SHA-256 (run 36)
     - Against
   * - ``fte``
     - ``d4bcc1086f67e0dd9b69ec881871da3e8a1cf0d50ea8221eb1bf75e367227172``
     - release 1.0, the same
   * - ``fte_eco1``
     - ``68f971e7ae4309f3f49edd81f0e77fe791cb9207dcc8a2fb850f5774ef29de0b``
     - release 1.1, the same
   * - ``fte_1600``
     - ``a0011252ad09f9be04187c2019113155f54836c6d1419392592afd39e6d2ad56``
     - release 1.2, the same
   * - ``fte_c2``
     - ``bfefb3616457d865f38a020fb3ea0980d4f5be2077dfc89d12d78b87361da572``
     - release 1.3, the same

The release records give the first 16 hexadecimal digits of each hash, and the hand-off views record the whole hash of ``fte``; all match.

Figures
-------

From the ``report.json`` of each level's sign-off run under ``build/signoff/`` (the command's own figures), rounded as shown.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``fte``
     - ``fte_eco1``
     - ``fte_1600``
     - ``fte_c2``
   * - clock period
     - 689.65 ps
     - 689.65 ps
     - 625 ps
     - 689.65 ps
   * - setup slack at SS, TT, FF, func
     - +28.0, +138.8, +178.4 ps
     - +26.3, +138.8, +177.9 ps
     - +23.1, +114.3, +141.8 ps
     - +22.0, +178.9, +209.0 ps
   * - hold slack at SS, TT, FF, both modes
     - +22.2, +12.2, +7.8 ps
     - +22.3, +12.2, +7.9 ps
     - +21.9, +11.4, +7.3 ps
     - +20.9, +12.1, +7.7 ps
   * - scan shift setup at SS
     - +2.72 ns
     - +2.73 ns
     - +2.74 ns
     - +2.70 ns
   * - port skew at SS, clock skew
     - 7.7 ps, 17.2 ps
     - 8.4 ps, 18.4 ps
     - 9.7 ps, 17.1 ps
     - 9.1 ps, 16.5 ps
   * - throughput, latency
     - 371.2 Gb/s, 11 cycles
     - 371.2 Gb/s, 11 cycles
     - 409.6 Gb/s, 11 cycles
     - 371.2 Gb/s, 11 cycles
   * - tested payload, dropped lanes
     - (not a figure of this level)
     - (not a figure of this level)
     - (not a figure of this level)
     - 185.6 Gb/s, 0
   * - die, utilization (the command's figure)
     - 224 x 112 um, 63.7%
     - 224 x 112 um, 63.9%
     - 224 x 112 um, 65.0%
     - 167.94 x 83.97 um, 63.8%
   * - logic cells (with macros and ties), placed cells
     - 51,850 (52,103), 61,863
     - 51,988 (52,250), 62,466
     - 52,402 (52,710), 63,733
     - 34,497 (34,573), 40,394
   * - power at TT on the sustained workload, of which register files
     - 280.3 mW, 227.0 mW
     - 280.5 mW, 227.0 mW
     - 307.8 mW, 246.4 mW
     - 111.7 mW, 75.5 mW
   * - static drop, VDD and VSS
     - 1.41% (9.9 mV), 1.27%
     - 1.42% (9.9 mV), 1.27%
     - 1.61% (11.2 mV), 1.31%
     - 1.54% (10.8 mV), 1.49%
   * - lines, branches
     - 99.8% (1,006 of 1,008), 98.7% (227 of 230)
     - 99.8% (1,008 of 1,010), 98.7% (227 of 230)
     - 99.8% (1,008 of 1,010), 98.7% (227 of 230)
     - 99.8% (1,206 of 1,208), 98.9% (262 of 265)
   * - mutants caught, control mutants caught
     - 28 of 30 (93.3%), 20 of 20
     - 28 of 30 (93.3%), 20 of 20
     - 28 of 30 (93.3%), 20 of 20
     - 28 of 30 (93.3%), 20 of 20
   * - router violations, DRC (windows run)
     - 0, 0 (56 of 276)
     - 0, 0 (56 of 276)
     - 0, 0 (56 of 276)
     - 0, 0 (36 of 153)

The project's own checks, from the run's log:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - ``fte``
     - ``fte_eco1``
     - ``fte_1600``
     - ``fte_c2``
   * - stage slack (routed or ECO stage, every corner and mode)
     - PASS
     - PASS
     - PASS
     - PASS
   * - floorplan check: overall and band utilization with padding on the placed design (band limit 65%)
     - PASS, 64.9%, 63.1%
     - (not run: the ECO keeps the 1.0 placement)
     - PASS, 65.8%, 64.2%
     - PASS, 64.9%, 63.8%
   * - rules report: reserved tracks, clock layers, padded instances
     - PASS, 0 of 31,734 unpadded
     - PASS, 0 of 31,813
     - PASS, 0 of 31,453
     - PASS, 0 of 22,710
   * - SLVT share of logic cells (limit 32%); utilization overall and in the band on the final layout
     - 19.5%; 67.5%, 66.7%
     - 19.6%; 67.7%, 67.3%
     - 26.3%; 68.7%, 68.6%
     - 12.6%; 68.7%, 69.1%
   * - scan shift through every chain
     - PASS, 17 chains, 11,020 flops
     - PASS, 17 chains, 11,084 flops
     - PASS, 17 chains, 11,084 flops
     - PASS, 17 chains, 8,454 flops
   * - hand-off views: abstract check, port timing of the three Liberty views
     - PASS, PASS (view tests 3 of 3)
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - clock report: mean insertion delay at SS, TT, FF; skew at SS; port registers within (SS); least macro lead at FF
     - 288.0, 213.3, 171.7 ps; 18.8 ps; 9.0 ps; 37.9 ps
     - 288.9, 213.9, 172.1 ps; 20.2 ps; 9.4 ps; 37.2 ps
     - 298.9, 221.0, 177.4 ps; 18.5 ps; 10.4 ps; 48.7 ps
     - 268.2, 198.6, 159.1 ps; 17.4 ps; 10.5 ps; 48.2 ps
   * - four-state reset, RTL and routed netlist (seed 1)
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - equivalence: synthesis against RTL, routed netlist against synthesis
     - exit 0 (23 s), exit 0 (6 s)
     - exit 0 (20 s), exit 0 (8 s)
     - exit 0 (23 s), exit 0 (7 s)
     - exit 0 (11 s), exit 0 (3 s)

``make formal`` ran once, on the statistics block, which no level's patches change: the copy whose read enable is held high was proven equal (pass, as expected) and the copy with it held low failed at step 5 (as expected). The view tests, which must see the abstract check and the port timing comparison fail on bad inputs, ran once, in the base level's part.

What differs from run 31
------------------------

- Coverage now counts the saturation bench's bit-error run beside the design's own bench, as each configuration's extra bench lists it. Branch coverage rose from 98.3% to 98.7% (226 to 227 of 230) on ``fte``, ``fte_eco1`` and ``fte_1600`` and from 98.5% to 98.9% (261 to 262 of 265) on ``fte_c2``; line coverage stayed at 99.8%. The branch now reached is the bit-error count's saturation in ``rtl/fte_stats.sv`` (line 149). The command still lists as not reached, at every level: the errored-block and data-block saturation branches (lines 147 and 148), which only the longer saturation runs reach and which the command does not count, and the last ``else`` of the counter select in the same file, for a counter code that the bench does not send (branch at line 198, lines 200 and 201). The command notes at every level that the design's own bench alone gives 98.3% of branches (98.5% in ``fte_c2``), the release figures, and that this is what binds at a release.
- Mutants: the same 28 of 30 and 20 of 20 control mutants at every level, with the same survivors as run 31 (19 and 31 on the base levels, 4 and 30 on ``fte_c2``). No mutant that the command drew lies in the saturation logic, so the score does not measure the saturation tests.
- Every other figure above that the release records give (``runs/release_1_0.rst`` to ``runs/release_1_3.rst``) is the same in run 36, on the same final DEFs. Run 31's own sign-off folders were not kept, so the comparison is with those records and with run 31's verdict lines, not with its reports.
- Time: 2 h 42 min against 2 h 1 min for run 31. The layout stages rebuilt the same files, and each sign-off run took longer, most of all in its constraint checks (``sdc`` ended at 1,882, 2,129, 2,173 and 1,338 s against 1,485, 1,382, 1,712 and 1,057 s). The extra bench takes about a second a run, so it does not explain the difference; the machine's speed has varied between runs before (the CI rehearsals in ``runs/saturation.rst`` took 21 to 38 minutes for the same work). The cause was not measured.

What it did not cover
---------------------

- It was not a release run: no level was run with ``--release`` or ``--record``. The release runs 9, 18, 24 and 32 stand for the same final DEFs, and ``runs/signoff.csv`` still holds run 9's recorded figures.
- The data-block and errored-block saturation runs are not part of ``make signoff``; only the bit-error run ran, inside the command's coverage, mutants and bench checks. ``make saturation`` and ``make saturation-long`` were not run here (runs 33 and 35 and CI run them on the same sources).
- The saturation bench runs on the sources only, not on a synthesized or routed netlist; the command's gate-level simulation runs the design's own bench.
- One seed: the four-state reset ran with seed 1 only, as in every earlier run.
- The design-rule deck ran on the windows the command samples (56 of 276, 36 of 153 for ``fte_c2``). The drop was run only with the command's register file power, not at the specification's 1.5 mW. The register files' timing and power rest on their typical-only view with a 10% derate, so they are estimates.
- ``make test``, ``make ci-flow`` and ``.ci/run`` are not part of this run; the CI rehearsal below ran them after it.
- The weaknesses listed in the README and the release records stand as they were; this run found no new one.

``signoff/pending`` is empty, and no check failed, so no file was changed for this run.

CI rehearsal
------------

After run 36 and the commits that record it, ``.ci/run`` ran in a fresh clone of commit 86a058c (documents only since f3ff223) with an empty HOME and an emptied build folder, on an otherwise idle machine. It passed in 18 min 40 s (``ci: 2 passed, 0 failed``, exit 0): ``make test`` with every level's function checks PARTIAL as intended and the saturation runs, then ``make ci-flow``. Its final DEFs begin ``d4bcc1086f67e0dd9b69``, ``68f971e7ae4309f3f49e``, ``a0011252ad09f9be0418`` and ``bfefb3616457d865f38a``, the same as run 36's and the releases'.
