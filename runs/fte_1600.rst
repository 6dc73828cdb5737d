Speed grade fte_1600 at 1.6 GHz
===============================

The grade is the function of release 1.1 synthesized and laid out at a core period of 625.0 ps, in the outline and pins of ``fte``, on the shared scripts (Speed grade fte_1600 in the plan). ``make grade`` builds it under ``build/fte_1600`` from the ECO's patched copies, with ``CORE_PERIOD_PS`` at 625.0. All figures are at the slow corner (SS, 0.63 V, 100 C) in func mode with 5% OCV and 20 ps of setup uncertainty, unless a row says otherwise. Hold is at the fast corner with 8 ps of uncertainty.

Paths of the 1.1 layout at 625 ps
---------------------------------

Before the first layout of the grade, the routed ECO 1 database was timed at 625 ps with its own tree and extracted parasitics (``make paths CORE_PERIOD_PS=625.0 BUILD=build/fte_eco1/flow PATHS_SLACK_MAX=700``, which runs ``scripts/path_groups.tcl`` and sums its table by register group with ``scripts/path_summary.py``). 642 endpoints miss, the worst by 45.9 ps. The groups and the fixes are in the plan's Budgets at 625 ps. The first lines of the summary::

    path summary: 24696 endpoints, 1021 groups, counted below 0.0 ps
       worst  below     total listed  group
       -45.9     36    -884.7     81  u_lookup s5 -> u_column s6
       -45.3     75   -1693.3     84  top s2 -> u_lookup s3
       -39.9      2     -64.6     33  u_handler s6 -> u_handler s7
       -38.7    169   -3688.1    308  u_column s6 -> u_column s6
       -38.2      4    -127.2      4  u_reset_sync chain -> port egr_valid
       -37.3     11    -263.4     31  u_column.u_checker s6 -> u_column.u_checker s7
       -35.1    165   -3255.8    192  top s2 -> u_lookup entry_handled

The same database timed with ideal clocks (``PATHS_IDEAL=1``, compared by ``scripts/path_summary.py --ideal``) gave the clock loss that the plan's placement uncertainty rests on::

    clock loss: 1595 ends, mean 31.2 ps, 90th percentile 40.4 ps, most 47.4 ps, least 1.7 ps

That is, on 1,595 register-to-register endpoints within 80 ps of failing, the built tree costs 31.2 ps on the mean, 40.4 ps at the 90th percentile and 47.4 ps at most.

Trial: the 1.0 flow at 625 ps
-----------------------------

The trial ran the flow of ``fte`` unchanged on the patched copies at 625 ps (commit e160205; the stage stamps of the run hold the same file contents as that commit). Synthesis gave 52,734 cells (11,093 registers, 13,378.3 um²), against 52,127 for the 1.0 netlist. Its estimate misses 625 ps by 59 ps, where the 1.0 netlist's estimate missed 689.65 ps by 39 ps and the layout then met it, so the estimate was not taken as a bar. The floorplan starts at 63.2% with padding (8,829.4 um² of cells and 921.2 um² of padding), against 62.8% for 1.0.

With ideal clocks and the constraints' 20 ps, placement met 625 ps by 18.6 ps. After the tree, before its repair, the worst slack was -60.2 ps, 78.8 ps below placement. The worst ends were clock gate enables of the client table, which the ideal clock times as if the gate were clocked with its registers, and the egress valid bits. Repair after the tree took it to +4.5 ps (6,222 cells resized in its first pass, 9,374 threshold swaps in all, 1,133 buffers, 1,869 hold buffers). Global route met setup by 14.2 ps with an overflow of 232 tracks on 221 edges and no edge short of tracks, the same order as 1.0's. The layout routed with no router violation, at +14.1 ps and hold +8.4 ps at FF. The sign-off command's slack and electrical checks on it (``--only slack,electrical``) passed, at +19.8 ps setup and +7.9 ps hold.

The trial showed that the grade closes with the flow's own fixes and no RTL change, as the plan expected. It also showed that placement judged with the ideal clock is 79 ps too hopeful at the clock gates, which is the case of review row G2. The fix that it justified is the plan's: time and repair placement with a setup uncertainty of 60 ps and the macros' clock pins 60 ps early.

Attempt 1: placement timed as the tree will time it
---------------------------------------------------

Commit 299523b sets the grade's placement uncertainty (``flow/placement_clock.tcl``, values by level in ``flow/settings.tcl``). The 1.45 GHz levels keep their figures, and the 1.0 layout rebuilt from this state to the released final DEF (SHA-256 ``d4bcc108...``).

Placement repair went from -73.7 ps to -5.6 ps against the raised uncertainty and ended at -7.3 ps after legalization, 32.7 ps beyond the constraints' own uncertainty. It spent more than the trial's placement (22,706 cells resized, 13,180 of them threshold swaps, 1,340 buffers). After the tree, before repair, the worst slack was -83.3 ps (clock gate enables again), and after repair +13.9 ps, against +4.5 ps in the trial. Detailed routing was started from +13.7 ps at global route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Trial (e160205)
     - Attempt 1 (299523b)
   * - placement, worst setup slack
     - +18.6 ps (20 ps uncertainty)
     - -7.3 ps (60 ps uncertainty)
   * - band utilization at placement, with padding
     - 63.5%
     - 64.2% (limit 65%)
   * - after the tree, before and after repair
     - -60.2, +4.5 ps
     - -83.3, +13.9 ps
   * - global route, setup, overflow
     - +14.2 ps, 232 tracks on 221 edges
     - +13.7 ps, 221 tracks on 214 edges
   * - routed, setup and hold (FF)
     - +14.1, +8.4 ps
     - +16.6, +7.5 ps
   * - router violations
     - 0
     - 0
   * - final utilization with padding
     - 69.0%
     - 68.7%
   * - SLVT share of the routed logic cells
     - 25.7%
     - 26.3% (16,769 of 63,733)
   * - clock at SS: insertion delay, skew, port registers
     - 288.6 to 304.8 ps, 16.2 ps, 8.7 ps
     - 291.7 to 310.2 ps, 18.5 ps, 10.4 ps

Attempt 1 meets setup by 2.5 ps more than the trial in the flow, and hold stays within the flow's margin, so it was taken to sign-off. Its final DEF (SHA-256 ``a0011252...``) came out byte for byte the same in ``build/exp`` and in ``build/fte_1600``. The groups nearest to failing on the final layout, by ``scripts/path_summary.py``::

    path summary: 565 endpoints, 88 groups, counted below 20.0 ps
       worst  below     total listed  group
        16.5      3      -5.6     67  u_lookup s5 -> u_column s6
        18.7      2      -1.5     44  top s2 -> u_lookup s3
        20.2      0       0.0    184  top s2 -> u_lookup entry_handled
        20.7      0       0.0      4  u_reset_sync chain -> port egr_valid
        21.2      0       0.0     75  u_column s6 -> u_column s6

Every group of the plan's table now meets 625 ps, and the egress valid bits meet it with no fix of their own.

Sign-off of attempt 1
---------------------

``signoff run signoff/fte_1600.toml -j 8`` on the layout of attempt 1 (run 21, in ``build/fte_1600`` at commit 299523b) passed 28 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the level yet; five checks had nothing to judge (frozen, antenna, rebuilt, levels, faults). Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or goal
     - Run 21
   * - setup at SS, func (worst path)
     - at least 0
     - +23.1 ps (``u_lookup.s5_blocks[856]`` to ``g_column[3].u_column.s6_context[34]``)
   * - egress output setup at SS
     - at least 0
     - +61.2 ps (``egr_valid[0]``)
   * - hold at FF, both modes
     - at least 0
     - +7.3 ps
   * - scan shift setup at SS
     - at least 0
     - +2.74 ns
   * - slew and capacitance, every corner and mode
     - Liberty and SDC limits
     - 0 pins over
   * - throughput and latency of the workload at 0.625 ns
     - at least 409.4 Gb/s, at most 11 cycles
     - 409.6 Gb/s, 11 cycles
   * - power, typical corner, workload
     - (none)
     - 307.8 mW
   * - static drop, VDD and VSS
     - at most 2%
     - 1.61% (11.2 mV), 1.31% (9.2 mV)
   * - clock skew, port skew
     - (the command's limits)
     - 17.1 ps, 9.7 ps
   * - utilization, die area
     - at most 25,088 um²
     - 65.0%, 25,088 um²

``signoff run signoff/fte_1600.toml --record -j 8`` on the same layout (run 22) then gave SIGNOFF PASS (28 passed, six not applicable, the record among them) and wrote the grade's rows to ``runs/signoff.csv``. The verdict lines of both runs are in ``signoff_fte_1600_excerpt.txt``.

Two notes of the run bear on the grade. The ``rtl`` check passed, but 24 of its 37,031 compare points (the checkers' ``s7_bit_errors`` bits) rest on 20,000 random cycles, not a proof, since repair rebuilt the error count's logic. The project's second equivalence proof covers them: the routed netlist is proven equal to the synthesized one register by register (exit 0), and the synthesized one to the patched RTL (exit 0). The mutants check has the same two survivors as releases 1.0 and 1.1 (19 and 31, ``mutant_survivors.rst``).

The project's own checks on the same layout (``make grade-checks grade-equivalence grade-views`` and ``make check-floorplan`` with the grade's settings) passed: the rules report, SLVT 26.3% of 63,733 logic cells, the scan shift through all 17 chains (11,084 flops, core chains of 692 and 693), the four-state reset on the patched RTL and on the routed netlist at 625 ps, both equivalence proofs (15 s and 5 s), the clock report at each corner, the abstract check and the port timing of the three Liberty views (within 2.0 ps), and the floorplan check (band 64.2% at placement). The clock report:

.. list-table::
   :header-rows: 1
   :widths: 16 32 14 20 18

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Port registers (ps)
     - Macro lead (ps)
   * - slow
     - 291.7 to 310.2, mean 298.9
     - 18.5
     - within 10.4
     - 87.9 to 101.0
   * - typical
     - 215.8 to 228.8, mean 221.0
     - 13.0
     - within 7.0
     - 63.1 to 72.5
   * - fast
     - 171.9 to 183.4, mean 177.4
     - 11.5
     - within 5.4
     - 48.7 to 56.2

The grade met its targets on the first attempt after the trial, so no further attempt was made. The 1.0 layout, rebuilt from the same scripts, kept its released final DEF.

.. image:: ../doc/images/layout_fte_1600.png
   :width: 480
   :alt: routed layout of the 1.6 GHz grade, the floorplan, macro rows and clock trunk of fte

The picture is the grade's routed layout, drawn by ``make picture`` on ``build/fte_1600/flow/final.def`` (run 20). In CI the grade's placed slack is not a gate, since its placement is timed with 40 ps of added uncertainty, and its routed slack is.
