Statistics counters at saturation
=================================

Until these runs no bench run took a statistics counter to its largest value (24 bits for data blocks, 20 for errored blocks and bit errors, a client, column and interval). The coverage of every level listed the three saturating branches of ``fte_stats.sv`` (lines 147 to 149) as not reached, so a counter that wrapped instead of saturating would have passed the bench. In the field a fully errored check client takes one column's bit-error count to its largest value within milliseconds and its data-block count within a fraction of a second, so saturation is normal operation.

The saturation bench (``tb/fte_saturation_tb.sv``, plan section Verification, Statistics counters at saturation) was written from Interface of the FlexE client test engine, sections Statistics and Management commands, separately from the RTL and without reference to ``fte_stats.sv`` or ``fte_handler.sv``. It runs on the block's ports and computes every expected value from the specification, not from the reference model. No RTL, locked file or layout changed for this work. The released sources, the patches in ``eco/`` and ``derivative/`` and every final DEF are as released.

Runs on every level (run 33)
----------------------------

``make saturation-long`` at commit c5cf8e7 ran the three runs on the sources of every level with the project's simulator, one thread a run and eight runs side by side, in 13 min 35 s. Every run passed on every level, with 38 checks each and no mismatch.

============ ======= ============================== ============================== ==============================
Level        Columns ``bit_errors``                 ``errored_blocks``             ``data_blocks``
============ ======= ============================== ============================== ==============================
``fte``      4       51,389 cycles, 2.5 s, pass     1,577,984 cycles, 56.3 s, pass 17,042,259 cycles, 527.2 s, pass
``fte_eco1`` 4       51,389 cycles, 1.8 s, pass     1,577,984 cycles, 57.4 s, pass 17,042,259 cycles, 530.9 s, pass
``fte_1600`` 4       51,392 cycles, 1.9 s, pass     1,577,992 cycles, 56.5 s, pass 17,042,266 cycles, 531.2 s, pass
``fte_c2``   2       96,541 cycles, 2.6 s, pass     3,029,034 cycles, 79.8 s, pass 33,819,474 cycles, 810.0 s, pass
============ ======= ============================== ============================== ==============================

``fte`` runs the 1.0 RTL, ``fte_eco1`` and ``fte_1600`` the 1.1 copies at 689.65 ps and 625 ps, and ``fte_c2`` the derivative's patched copies. The data-block run gives the simulator's speed on the block: 32,300 cycles a second at four columns and 41,800 at two, with one thread. The longest run, data blocks at two columns, takes 13.5 minutes, well under an hour, so every test runs on the ports and no bench of the statistics block alone was written. Trial runs before run 33, built with Verilator as the sign-off command builds benches, ran at 60,000 to 90,000 cycles a second.

The counts that the data-block run reached, per lane (each lane meets one column) and read back::

    fte, interval 1
    client 5 (T1):  16777263 0 0 0, read 16777215
    client 9 (T3):  0 16777263 0 0, read 16777215
    client 12 (T5): 0 0 16777214 0, read 16777214
    client 33 (T2): 262143 262143 262143 15990834, read 16777215
    fte, interval 2 (T4): client 5 reads 1200, and snapshot 1 still reads 16777215
    fte_c2, interval 2
    client 12 (T5): 16777214 0, read 16777214
    client 33 (T2): 262143 16515120, read 16777215

Client 5 crosses the largest value with its blocks 8 cycles apart on both sides, so the add reads the stored word. Client 9 crosses with a block in every cycle, so the add takes the forwarded sums.

Copies that wrap or saturate early (run 34)
-------------------------------------------

``scripts/saturation_variants.py`` writes copies of a level's RTL outside ``rtl/`` with one line changed: a column counter that keeps the low bits of its sum (``column_wrap_*``), a column counter that takes its largest value one count early (``column_early_*``), and a read sum that keeps the field's low bits (``sum_wrap``) or saturates one count early (``sum_early``). ``make saturation-faults`` ran every copy of ``fte`` and of ``fte_c2`` with the runs of its counter (the sum copies with all three), at commit b65263e, and each run had to end in BENCH FAIL with a mismatch line.

========================== ============================= ======================================================================
Copy                       Runs                          Caught at four and at two columns by
========================== ============================= ======================================================================
``column_wrap_bit_errors`` ``bit_errors``                T1, T3 and T4 (reads 3,076 and 3,081 where 1,048,575 is expected)
``column_wrap_errored``    ``errored_blocks``            T1, T3 and T4 (reads 47)
``column_wrap_data``       ``data_blocks``               T1, T3 and T4 (reads 47)
``column_early_*``         the run of its counter        T5 (reads the largest value where one below it is expected)
``sum_wrap``               all three                     T2 in each run (reads 47, or 3,098 bit errors), and the spread
                                                         client's bit-error sum in the errored-block run
``sum_early``              all three                     T5 in each run
========================== ============================= ======================================================================

All 24 runs on the 16 copies ended in BENCH FAIL with the lines above, in 35 min 16 s with up to nine runs side by side. The two wrapping copies of the bit-error run are also caught in every ``make saturation``, so CI sees them fail.

A test that a copy leaves untouched passes on it, which is expected: with columns that wrap, the sum of T2 stays below the largest value in every column, and T5 stays one below it, where a wrapping and a saturating counter agree. T5 is therefore shown to fail on the copies that saturate one count early. The first lines of the failing runs on ``fte``::

    fte-column_wrap_data data_blocks: PASS, failed as it must: BENCH FAIL 4 mismatches, 559.9 s
        MISMATCH T1 data blocks of client 5 in snapshot 1 reads 47, expected 16777215
        MISMATCH T3 data blocks of client 9 in snapshot 1 reads 47, expected 16777215
        MISMATCH T4 data blocks of client 5 in snapshot 1 reads 47, expected 16777215
        MISMATCH T4 data blocks of client 9 in snapshot 1 reads 47, expected 16777215
    fte-sum_wrap errored_blocks: PASS, failed as it must: BENCH FAIL 2 mismatches, 53.1 s
        MISMATCH T2 errored blocks of client 33 in snapshot 1 reads 47, expected 1048575
        MISMATCH bit errors of client 33 in snapshot 1 reads 549295, expected 1048575
    fte-column_early_errored errored_blocks: PASS, failed as it must: BENCH FAIL 1 mismatches, 49.5 s
        MISMATCH T5 errored blocks of client 12 in snapshot 1 reads 1048575, expected 1048574
    fte-sum_early data_blocks: PASS, failed as it must: BENCH FAIL 1 mismatches, 521.7 s
        MISMATCH T5 data blocks of client 12 in snapshot 1 reads 16777215, expected 16777214

``scripts/saturation_runs.py`` itself was run once on each kind of bad input. Told to expect a failure on the unchanged RTL it failed (``FAIL, not caught (exit 0, last line 'BENCH PASS')``), and told to expect a pass on the ``sum_wrap`` copy it failed with ``MISMATCH T2 bit errors of client 33 in snapshot 1 reads 3098, expected 1048575``.

Sign-off command's coverage and mutants (run 35)
------------------------------------------------

Every level's sign-off configuration lists the bit-error run as an extra bench, since it takes about a second. ``signoff run --only lock,design,bench,coverage,mutants -j 4`` then gave on each level:

============ ============================= ============================= ================== =================
Level        Lines                         Branches, before and after    Mutants            Control mutants
============ ============================= ============================= ================== =================
``fte``      99.8% (1,006 of 1,008)        98.3% to 98.7% (227 of 230)   28 of 30           20 of 20
``fte_eco1`` 99.8% (1,008 of 1,010)        98.3% to 98.7% (227 of 230)   28 of 30           20 of 20
``fte_1600`` 99.8% (1,008 of 1,010)        98.3% to 98.7% (227 of 230)   28 of 30           20 of 20
``fte_c2``   99.8% (1,206 of 1,208)        98.5% to 98.9% (262 of 265)   28 of 30           20 of 20
============ ============================= ============================= ================== =================

The bit-error branch (line 149) is now covered at every level. The data-block and errored-block branches (lines 147 and 148) are reached by the long runs, which the command does not count, so its report still lists them. The surviving mutants are those of the releases, and no mutant of the command's draw lies in the saturation logic, so the mutant score does not measure these tests. The command notes that a release counts the design's own bench alone, and by it alone every level gives the figures of its release (98.3% of branches, 98.5% in ``fte_c2``). The run on ``fte`` was made at commit c5cf8e7 and the others at b65263e, which adds ``make saturation`` to ``make test`` and leaves the sources as they were.

CI
--

``make test`` runs ``make saturation``. From commit 4bcf400 that runs the bit-error and errored-block runs on the sources of every level, the four levels side by side, and then the bit-error run on the two wrapping copies of ``fte``, in 1 min 13 s. The data-block run stays outside CI.

Rehearsals of ``.ci/run`` in a fresh clone with an empty HOME and an emptied build folder all passed and rebuilt the final DEFs of ``fte``, ``fte_eco1``, ``fte_1600`` and ``fte_c2`` byte for byte as released (d4bcc1086f67..., 68f971e7ae43..., a0011252ad09..., bfefb3616457...):

========= ============ ======================================================================================
Commit    Time         Conditions
========= ============ ======================================================================================
b65263e   21 min 51 s  bit-error run only in ``make saturation``, ``make test`` one check after the other
                       (about 10 minutes), the first ten minutes beside other simulation runs
4bcf400   33 min 1 s   errored-block run added, ``make test`` 13 minutes, on a machine that ran about half as
                       fast (the same bit-error run took 2.1 to 2.2 s against 1.1 to 1.5 s before, and the
                       proofs twice as long)
edde10f   38 min 4 s   documents only after 4bcf400, the machine still about half as fast
65072ae   27 min 32 s  ``make test`` with its checks side by side (about 7.5 minutes), the flows at the slower speed
45db359   25 min 38 s  documents only after 65072ae (the tree of 4a95d39, whose commit message alone differs)
========= ============ ======================================================================================

The machine's speed changed between the rehearsals, which accounts for most of their spread. To keep CI within its budget ``make test`` now runs the function checks of ``fte`` and of the derivative side by side with the rest (65072ae). ``signoff lock`` passes, with the derivative's three patches among the 31 locked files.

What was not run
----------------

- The reference model (``tb/fte_model.sv``) saturates a client's summed count at the field's width. By the specification a read returns the same value whichever column saturates, since a saturated column alone brings the sum to the largest value, so the model follows the specification here. The saturation bench does not use it.
- Each run uses seed 1. Strobes and reads fall in quiet periods, so the 40-cycle boundary around a strobe is not tested at saturation.
- The command's gate-level simulation runs only the design's own bench, so the saturation bench has not run on a netlist.
- The lane-to-column mapping that T1, T3 and T5 rely on is the allocation rule of the plan (Test columns). A different mapping would leave every expected value the same and only weaken what the tests can find. The wrapping copies are caught at both four and two columns.
