Release 1.0 (run 9)
===================

Release 1.0 was built from commit 40d59d3 in a fresh clone, with the build folder emptied first. The later commits change documents, the layout picture's script, the CI's tool check and make targets that do not build the layout, so the release layout is the one that commit builds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Time
     - Verdict
   * - ``make signoff``: synthesis to GDS, the views, ``backend-checks``, ``views-check``, ``views-tests``, ``clock-report``, ``formal``, the four-state reset on the RTL and the routed netlist, both equivalence proofs and ``signoff run signoff/fte.toml -j 8``
     - 30 min 40 s
     - every project check passed; SIGNOFF PASS (29 passed, 5 not applicable)
   * - ``signoff run signoff/fte.toml --record -j 8``, which wrote ``runs/signoff.csv``
     - 30 min 25 s
     - SIGNOFF PASS (28 passed, 6 not applicable)
   * - ``signoff run signoff/fte.toml --release -j 8 --out build/signoff/release``
     - 26 min 44 s
     - SIGNOFF PASS (29 passed, 5 not applicable)

The command refused ``--release`` together with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so the record was written in a run of its own before the release run. The layout that ``make signoff`` built has the same final DEF, byte for byte, as run 8's (SHA-256 ``d4bcc108...``), so the flow repeats exactly at its pinned thread counts.

Verdict lines of the release run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    6 of 6 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  macros       7 of 7 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 366 s
    PASS  parasitics   3 of 3 items passed, 368 s
    PASS  corners      11 of 11 items passed, 372 s
    PASS  slack        42 of 42 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  bench        16 of 16 items passed, 633 s
    PASS  power        4 of 4 items passed, 857 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  drc          3 of 3 items passed, 911 s
    PASS  routing      6 of 6 items passed, 959 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1020 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  exceptions   3 of 3 items passed, 1593 s
    PASS  constrained  19 of 19 items passed, 1593 s
    PASS  clocks       16 of 16 items passed, 1593 s
    PASS  sdc          21 of 21 items passed, 1594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=371.2 bench_latency_cycles=11 synth_cells=52103 die_area_um2=25088
        core_area_um2=24317 cell_area_um2=9713.3 wire_length_um=6.3628e+05 power_mw=280.27 period_ns=0.68965
        setup_slack_ns=0.028036 hold_slack_ns=0.007823 timed_endpoints=49103 exceptions=20 excepted_endpoints=56
        max_delays_ns=8.8896
    SIGNOFF PASS fte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - func
     - shift
   * - setup slack at SS, TT, FF (ps)
     - +28.0, +138.8, +178.4
     - +2,723, +2,794, +2,834
   * - hold slack at SS, TT, FF (ps)
     - +22.2, +12.2, +7.8
     - +22.2, +12.2, +7.8

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - clock latency, skew, slew at SS
     - 288.8 ps, 17.2 ps, 24.0 ps
   * - port skew
     - 7.7 ps
   * - power at TT on the sustained workload
     - 280.3 mW, of which 227.0 mW in the register files
   * - static drop, VDD and VSS
     - 1.41% (9.9 mV) and 1.27% (8.9 mV)
   * - cells: synthesized, placed
     - 51,850 logic (52,103 with macros and ties), 61,863 placed
   * - cell area, core area, die area
     - 9,713 um², 24,317 um², 25,088 um²
   * - utilization (the command's figure)
     - 63.7%
   * - wire length, vias
     - 636,277 um, 817,577
   * - router violations, deck violations
     - 0, 0 (38,978 markers in the 14 rules that stock blocks break too)
   * - throughput, latency
     - 371.2 Gb/s, 11 cycles
   * - mutants caught, control mutants caught
     - 93.3%, 100%
   * - lines and branches covered
     - 99.8%, 98.3%

The project's own checks in ``make signoff`` gave: rules report PASS (``runs/rules_report_release.txt``), SLVT 19.5% of 61,863 logic cells (limit 32%), utilization 67.5% overall and 66.7% in the band with padding, the scan shift through all 17 chains (688 or 689 flops on chains 0 to 15, 3 on chain 16), the four-state reset PASS on the RTL and on the routed netlist, the synthesized netlist equal to the RTL (exit 0 after 13 s) and the routed netlist equal to the synthesized one (exit 0 after 5 s), the abstract check and the port timing of the three Liberty views within 2 ps, the view tests, and the formal check (the read-enable mutant proven equivalent in 4 s, its stuck-low variant failing at step 5). The clock report gave insertion delays of 288.0, 213.3 and 171.7 ps (mean) at the slow, typical and fast corners, skews of 18.8, 14.0 and 13.2 ps, the port registers within 9.0, 7.6 and 6.8 ps of their mean, and the macros' lead at least 37.9 ps at the fast corner. The rules report found nothing on or too near the 875 reserved tracks, with the clearance measured under the M7 spacing table, no clock wiring above the leaf level off M6 and M7, and every one of the 31,734 listed instances padded.

CI (``.ci/run`` in a fresh clone of commit e1ea727, with an empty HOME and an emptied build folder) passed in 14 min 45 s.

Open and not checked
--------------------

``signoff/pending`` is empty. The weaknesses that the README lists stand: ``scan_out`` can be unknown in functional mode while idle lane data is unknown, mutants 19 and 31 survive as equivalent mutants, the frame end that a fast generate-check-pass sequence loses, utilization after repair above the 65% band target, the deck's sampled windows, the unobstructed M8 and M9 in the abstract, and the estimates that rest on the register file's typical-only view and placeholder power. The drop at the specification's 1.5 mW a register file was not run.
