Release 1.1 (runs 17 and 18)
============================

Release 1.1 is the release 1.0 layout with Functional ECO 1. It was built from commit ea1b9e3 in a fresh clone, with the build folder emptied first. The later commits change documents and run records only, so the release layouts are the ones that commit builds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Time
     - Verdict
   * - ``make signoff`` (run 17): the 1.0 level from synthesis to GDS, its views, ``backend-checks``, ``views-check``, ``views-tests``, ``clock-report``, ``formal``, the four-state reset on the RTL and the routed netlist, both equivalence proofs and ``signoff run signoff/fte.toml -j 8``; then the ECO: the patched copies and their synthesis, the cone, the ECO stage on the routed 1.0 database, the final stage and GDS, ``signoff run signoff/fte_eco1.toml -j 8``, the ECO's views and checks, and both ECO proofs
     - 63 min 34 s
     - every project check passed; SIGNOFF PASS fte (29 passed, 5 not applicable) and SIGNOFF PASS fte_eco1 (30 passed, 4 not applicable)
   * - ``signoff run signoff/fte_eco1.toml --release -j 8 --out build/signoff/release_eco1`` (run 18)
     - 20 min 7 s
     - SIGNOFF PASS fte_eco1 (30 passed, 4 not applicable)

The rebuilt 1.0 layout has the release 1.0 final DEF byte for byte (SHA-256 ``d4bcc1086f67...``), and the ECO layout the final DEF of run 15 byte for byte (``68f971e7ae43...``), so both the flow and the ECO stage repeat exactly at their pinned thread counts. ``runs/signoff.csv`` holds the ECO's figures from the ``--record`` run 16, with which the release run compares its own.

Verdict lines of the release run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  frozen       7 of 7 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  corners      11 of 11 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  crossings    6 of 6 items passed, 360 s
    PASS  macros       7 of 7 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 465 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  bench        16 of 16 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  exceptions   3 of 3 items passed, 1192 s
    PASS  clocks       16 of 16 items passed, 1192 s
    PASS  constrained  19 of 19 items passed, 1192 s
    PASS  sdc          21 of 21 items passed, 1193 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fte_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS, func
     - +28.0 ps
     - +26.3 ps
   * - setup slack at TT and FF, func
     - see ``runs/release_1_0.rst``
     - +138.8 ps, +177.9 ps
   * - hold slack at SS, TT, FF
     - +7.8 ps at FF
     - +22.3, +12.2, +7.9 ps
   * - power, static drop
     - 280.3 mW, 1.41%
     - 280.5 mW, 1.42%
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 603, 0, 0, 0; 2,235 (targets at most 1,700, 50, none, 0; 4,000)
   * - throughput, latency
     - 371.2 Gb/s, 11 cycles
     - 371.2 Gb/s, 11 cycles
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The project's own checks in ``make signoff`` on the ECO layout: rules report PASS, SLVT 19.6% of 62,466 logic cells (limit 32%), the scan shift through all 17 chains (692 or 693 flops on chains 0 to 15, 3 on chain 16), the four-state reset PASS on the patched RTL and the ECO netlist, the patched synthesis equal to the patched RTL (exit 0 after 17 s) and the ECO netlist equal to the patched synthesis (exit 0 after 7 s), and the ECO's views (abstract check PASS, port timing within 2 ps). The clock report gave insertion delays of 288.9, 213.9 and 172.1 ps (mean) at the slow, typical and fast corners, skews of 20.2, 15.6 and 14.4 ps, the port registers within 9.4, 7.9 and 7.1 ps of their mean, and the macros' lead at least 37.2 ps at the fast corner. On the 1.0 layout the same checks gave release 1.0's figures.

The rules report of the ECO layout is in ``runs/rules_report_release_1_1.txt``: nothing on or too near the reserved tracks, no clock wiring above the leaf level off M6 and M7, and every one of the 31,813 listed instances padded.

.. image:: ../doc/images/layout_eco1.png
   :width: 480
   :alt: routed layout of the release 1.1 ECO, the same floorplan, macro rows and clock trunk as release 1.0

The picture is the routed layout of release 1.1, drawn by ``make picture`` on the ECO's build (``scripts/layout_picture.py`` on ``build/fte_eco1/flow/final.def``, the DEF of runs 15 and 17). The ECO's cells sit among the lookup's cells and do not show at this scale.
