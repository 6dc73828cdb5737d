Release 1.2 (runs 23 and 24)
============================

Release 1.2 adds the 1.6 GHz speed grade ``fte_1600`` beside the 1.45 GHz releases. It was built from commit b5a9824 in a fresh clone, with the build folder emptied first. The later commits change documents and run records only, so the release layouts are the ones that commit builds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Time
     - Verdict
   * - ``make signoff`` (run 23): the 1.0 level from synthesis to GDS with its views, checks, proofs and ``signoff run signoff/fte.toml -j 8``; the ECO on the routed 1.0 database with ``signoff run signoff/fte_eco1.toml -j 8``, its views, checks and proofs; then the grade from synthesis to GDS with ``signoff run signoff/fte_1600.toml -j 8``, its views and their checks, its own checks and both proofs
     - 97 min 24 s
     - every project check passed; SIGNOFF PASS fte (29 passed, 5 not applicable), SIGNOFF PASS fte_eco1 (30 passed, 4 not applicable), SIGNOFF PASS fte_1600 (29 passed, 5 not applicable)
   * - ``signoff run signoff/fte_1600.toml --release -j 8 --out build/signoff/release_1600`` (run 24)
     - 27 min 15 s
     - SIGNOFF PASS (29 passed, 5 not applicable)

All three layouts came out byte for byte as before: the 1.0 final DEF as release 1.0's (SHA-256 ``d4bcc1086f67...``), the ECO's as release 1.1's (``68f971e7ae43...``), and the grade's as run 20's (``a0011252ad09...``). ``runs/signoff.csv`` holds the grade's figures from the ``--record`` run 22, with which the release run compares its own.

Verdict lines of the release run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  macros       7 of 7 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 352 s
    PASS  corners      11 of 11 items passed, 353 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 638 s
    PASS  bench        16 of 16 items passed, 654 s
    PASS  power        4 of 4 items passed, 723 s
    PASS  routing      6 of 6 items passed, 916 s
    PASS  ir           2 of 2 items passed, 929 s
    PASS  gatesim      24 of 24 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  rtl          7 of 7 items passed, 1020 s
    PASS  mutants      2 of 2 items passed, 1129 s
    PASS  clocks       16 of 16 items passed, 1624 s
    PASS  exceptions   3 of 3 items passed, 1624 s
    PASS  constrained  19 of 19 items passed, 1624 s
    PASS  sdc          21 of 21 items passed, 1624 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fte_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (``fte_eco1``)
     - Release 1.2 (``fte_1600``)
   * - core clock
     - 1.45 GHz (689.65 ps)
     - 1.6 GHz (625.0 ps)
   * - setup slack at SS, func
     - +26.3 ps
     - +23.1 ps
   * - setup slack at TT and FF, func
     - +138.8 ps, +177.9 ps
     - +159.3 ps, +197.6 ps
   * - hold slack at SS, TT, FF
     - +22.3, +12.2, +7.9 ps
     - +21.9, +11.4, +7.3 ps
   * - power, static drop (VDD)
     - 280.5 mW, 1.42%
     - 307.8 mW, 1.61%
   * - throughput, latency
     - 371.2 Gb/s, 11 cycles
     - 409.6 Gb/s, 11 cycles
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The project's own checks in ``make signoff`` on the grade's layout: rules report PASS, SLVT 26.3% of 63,733 logic cells (limit 32%), utilization with padding 68.7% overall and 68.6% in the band on the final layout, the scan shift through all 17 chains (692 or 693 flops on chains 0 to 15, 3 on chain 16), the four-state reset PASS on the patched RTL and the routed netlist at 625 ps, the grade's synthesis equal to the patched RTL (exit 0 after 20 s) and its routed netlist equal to its synthesis (exit 0 after 6 s), and the grade's views (abstract check PASS, port timing of the three Liberty views within 2 ps). The clock report gave insertion delays of 298.9, 221.0 and 177.4 ps (mean) at the slow, typical and fast corners, skews of 18.5, 13.0 and 11.5 ps, the port registers within 10.4, 7.0 and 5.4 ps of their mean, and the macros' lead at least 48.7 ps at the fast corner. On the 1.0 and ECO layouts the same checks gave the figures of releases 1.0 and 1.1.

The rules report of the grade's layout is in ``runs/rules_report_release_1_2.txt``: nothing on or too near the reserved tracks, no clock wiring above the leaf level off M6 and M7, and every one of the 31,453 listed instances padded.
