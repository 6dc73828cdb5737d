Surviving mutants
=================

The mutant check of the sign-off command draws 30 changes from all modules and 20 from the control logic, and
counts a mutant as caught when a bench run fails on it. In run 7, the clean sign-off, three of the 30 mutants
drawn from all modules survived (90% caught), and every control mutant was caught. This record gives the
cause of each survivor and what was done about it. Mutant 20 is now caught by the bench. Mutants 19 and 31
are equivalent to the design, so they still survive, and they are documented here instead.

A test sees the engine only at its ports. An equivalent mutant gives the same values at every port as the
design does, for every sequence of inputs, so no test of any length can tell the two apart. Mutants 19 and 31
are therefore not caught by any test, and no test can be written that catches them.

Survivors
---------

The lines of the mutants list of the run after commit 8e6d8d0::

    19,all,survived,,rtl/fte_stats.sv:76: g_stats[0].u_stats.u_ram_b.read_enable stuck at 1
    20,all,caught,"test=tables,verilator+rand+reset+2,verilator+seed+11","rtl/fte_lookup.sv:124: u_lookup.copied_handled stuck at 1 in 'end else if (entry_write) begin', in the logic of u_lookup.g_calendar[0].g_entry[4].g_slot.entry_handled"
    31,all,survived,,"rtl/fte_lookup.sv:267: u_lookup.pointer_next[0] inverted (Yosys's $add, pin Y, bit 0 of 3)"

======= ============================================ =============== ==========================================
Mutant  Change                                       Run 7           After commit 8e6d8d0
======= ============================================ =============== ==========================================
19      read enable of statistics macro B, column 0, survived        survived, proven equivalent
        stuck at 1
20      handled bit of a copied calendar entry       survived        caught by the run ``test=tables``
        stuck at 1
31      bit 0 of the next column pointer inverted    survived        survived, equivalent by argument only
all     mutants caught                               90% (27 of 30)  93.3% (28 of 30)
control mutants caught                               100% (20 of 20) 100% (20 of 20)
======= ============================================ =============== ==========================================

The figures after the fix come from ``signoff run signoff/fte.toml --only mutants``, with its output in
``/var/cache/fte-mut/signoff/mutants-1``::

    PASS  mutants      2 of 2 items passed, 272 s
            note: survivor 19 (all): rtl/fte_stats.sv:76: g_stats[0].u_stats.u_ram_b.read_enable stuck at 1
            note: survivor 31 (all): rtl/fte_lookup.sv:267: u_lookup.pointer_next[0] inverted (Yosys's $add, pin Y, bit 0 of 3)

The bench and coverage run on the same files, with its output in ``/var/cache/fte-mut/signoff/cov-1``, passed
16 of 16 bench items and covered 99.8% of lines and 98.3% of branches.

Mutant 20, caught
-----------------

Before the fix, 21 of the 120 calendar entries were only ever written with clients whose handled bit was set,
so a calendar write that always stored the bit as set was never seen. The ``tables`` run now writes every
calendar entry a second time with a client of the other handled state and reads each entry back (commit
8e6d8d0). The run fails on the mutant, and the mutant check counts it caught.

Mutant 19, proven equivalent
----------------------------

Macro B of a statistics block is read for the counting interval or for counter reads, depending on the bank
that counts. Its read data is used only after a read that the block asked for, because the base of an update
and the frozen word of a counter read are both taken from the macro of their own bank, one cycle after its
read. Extra reads only refresh the read data with words that nothing selects, so the mutant changes the
macro's power and nothing that leaves the block.

The proof in ``tests/formal/stats_read_enable`` places the statistics block next to its mutant, both made
from the current ``rtl/fte_stats.sv`` by ``scripts/stats_variants.py``. The script cuts both macros out and
turns their pins into ports, and fails when it does not find the module, both macro instances or every pin of
the macro wrapper. The macros are modelled by their read data alone. Both copies write the same words to the
same addresses, which is asserted, so a read of one address at the same edge returns one shared free word in
both copies, and any other read returns any word. The assertions compare the counter read value and every
write enable of both macros in every cycle, and the address and data of every write.

Both copies start from one state with every flop at zero, and reset is a free input. The engine is abc pdr,
and a counterexample is replayed on z3, because the installed Yices can pass a false property on a 64-bit sum.
The same miter with the read enable stuck at 0 must fail, which shows that the proof is not vacuous. You can
run both with ``make formal``, which leaves each proof's folder and log in ``build/formal/stats_read_enable``:

============ ========================= ======== =================================== ======
Proof        Copy of the block         Expected Result                              Time
============ ========================= ======== =================================== ======
stuck_high   read enable B stuck at 1  pass     PASS, proved by pdr in 3.3 s        5 s
stuck_low    read enable B stuck at 0  fail     FAIL at step 5, counter read value  2 s
============ ========================= ======== =================================== ======

::

    formal: stuck_high PASS, expected pass, 5 s
    formal: stuck_low FAIL at step 5 (miter.sv:120), expected fail, 2 s

    stuck_high: engine_0: Property proved.  Time =     3.33 sec
    stuck_high: DONE (PASS, rc=0)
    stuck_low: engine_0: ##   0:00:00  Solver: z3
    stuck_low: summary:   failed assertion stats_miter._witness_.check_217 at miter.sv:120.9-120.49 step 5
    stuck_low: DONE (FAIL, rc=0)

The mutant lies in column 0, but every column instantiates the same module, so the proof covers all of them.
A copy of the RTL with the mutant, built with Verilator outside the make targets, also passed all 12 bench runs.

Mutant 31, equivalent by argument
---------------------------------

The lookup hands the tested lanes of a cycle to the four columns in turn, from a pointer that advances by the
number of lanes assigned. With bit 0 of the next pointer inverted, the columns of one cycle still follow each
other from the pointer, so every lane of a cycle still gets a column of its own. Only the column that a block
goes to changes. The columns are built alike and share the context store, so a block gives the same result in
any column. A counter read returns the handler's sum over the columns, and each column's count and the sum
saturate at the same width, so the split of a client's counts between the columns does not change what a read
returns.

Two copies of the RTL were built with Verilator outside the make targets and run with all 12 bench runs: the mutant, and a copy
whose pointer is scrambled by a 16-bit LFSR in every cycle. Both passed every run. No formal proof of this
mutant was run, because it would need the whole design (lookup, all four columns, the context store and the
command handler) in one miter, so the equivalence rests on the argument and these runs.

Open items
----------

- The proof of mutant 19 covers one statistics block with its macros cut out. It does not cover the macro
  wrapper or the macro model, which the bench covers.
- Mutant 31 has no formal proof. Its equivalence rests on the argument above and the two bench results.
- The sign-off command still counts mutants 19 and 31 as survivors. The mutant figures above are its own.
