Functional ECO 1 on the release 1.0 layout
==========================================

ECO 1 keeps a client handled once it has been written to generate, so that a client written out of generate and then through check to pass before its exit is complete keeps its last generated frame whole. The RTL change is ``eco/fte_eco1_rtl.patch``, the bench change ``eco/fte_eco1_tb.patch`` and the design description's ``eco/fte_eco1_design.patch``. ``make eco-sources`` applies them to copies under ``build/fte_eco1``. The present form of the patch (commits b1cb231 and 9683ab6) changes the low mode bit of each client entry where it leaves the entry, ahead of the write's mode selection. Its ECO layout routes with no router violation, meets setup at SS by 18.8 ps and hold at FF by 8.0 ps in the flow, and adds 472 cells. Its sign-off is given under Sign-off of the ECO layout.

Specification and test
----------------------

Interface of the FlexE client test engine states the new rule under Client table and Mode changes, with a table of the handled bit and the pending exit after each order of writes, and keeps the 1.0 rule as a note. The reference model follows it. The bench's new test, ``exit_through_check``, was written from the specification: clients 50 to 54 are written out of generate and then through check to pass, pass then check, or back to generate, while their last frame or the incoming frame is still open, and the east edge is walked block by block for each of them, while clients 55 to 59 show that a client never written to generate is still cleared by check then pass and that other clients are unaffected. The command allows twelve bench runs, so the test runs in the ``mode_change`` run's simulation after a core reset of the specification's minimum length (``+test=mode_change +then=exit_through_check``), and it can also be run alone.

On the 1.0 RTL the test fails, alone and as the second part of the run (238 mismatches each). The first lines, from the run alone::

    MISMATCH client 50 reads mode 0 handled 0 after a write of mode 0 in cycle 339, expected handled 1
    client 50: generated frame started in cycle 290 cut at data block 18 of 40 (cycle 342): 15348ff9914c3449e
    client 51: 1764413802ab08c4c presented in cycle 832 while its exit is pending, expected an idle block

On the patched copy ``signoff run signoff/fte_eco1.toml --only lock,design,bench,coverage,mutants`` passed: the design check with twelve runs, all twelve runs (bench 16 of 16 items), 371.2 Gb/s and 11 cycles as on 1.0, coverage 3 of 3 items and mutants 2 of 2 items, with the same two survivors as 1.0 (19 and 31, see ``mutant_survivors.rst``). The ``tables`` run also fails on 1.0 under the new model, since it reads back handled bits that the new rule keeps set.

Cone
----

Synthesis of the patched copy gives 52,274 cells against 52,127 for 1.0, and restructures logic far from the change, so ``scripts/eco_cone.py`` compares nets by logic: random values over the registers, macros and ports of the three netlists (1.0 synthesis, patched synthesis, routed 1.0) nominate pairs of equal nets, and z3 decides each pair. The changed bit of each entry (``entry_mode_written_low``) is a named net of the patched synthesis that reads one old register, the entry's low mode bit. The script tries it in place of that register's output on each of the register's loads in the layout, keeps the loads where random values leave every other register unchanged (the stage-3 reads of the mode are exercised by random values and drop out), and then proves with z3 that the changed registers take the patched synthesis's value with the bit in place on all kept loads together. Its report::

    eco cone: 184 changed registers, 64 new registers
    eco cone: 64 named terms that change one old register's value
    eco cone: 64 layout pins on which a term may stand
    eco cone: 64 layout pins take a term, settling 184 of 184 register inputs
    new logic cells: 297
    layout pins given a new term: 64

The changed registers are the 64 handled bits of the client table and their 120 copies in the calendars, and the 64 new ``entry_generated`` registers, as the plan states. The 64 pins are the leaves of the layout's selection of the low mode bit by the write's client number, one an entry. The first run of this form (b1cb231) also moved 24 hold buffers that carry a mode register's output to the next flop's shift input: the proof leaves shift inputs out, and the scan shift check then failed on chains 1 and 2 (lengths 297 and 228). Since 9683ab6 a load that leads to a shift, enable or clock input stays on the register. The new logic is the changed bit of each entry, an inverter where the layout reads the register's inverted output, and the new registers' inputs.

ECO stage
---------

``flow/eco.tcl`` reads the routed 1.0 database, takes out the fill, applies the edits, sweeps dead gates, places the new cells at the middle of the cells they connect to and legalizes them with every start cell locked, repairs the new logic on the placement and again on the global routes with every start cell held, routes the touched nets and writes the routed database. The final stage of the base flow then fills the rows and writes the DEF, netlist and parasitics.

The attempts, in order, all at the slow corner in func mode:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 14 12

   * - Attempt
     - New logic cells
     - Placement (ps)
     - Global route (ps)
     - Routed (ps)
     - Equivalence
   * - first patch, random values, one net replaced, no repair
     - 325
     - -200
     - -285
     - -240
     - not run
   * - the same with repair of the new cells
     - 325
     - -8.9
     - -29.1
     - not routed
     - not run
   * - new term last, random values, one net replaced
     - 200
     - -1.9
     - -20.1
     - -13.3
     - not run
   * - the same, repair on the global routes and start cells in place
     - 200
     - -1.9
     - +2.8
     - +2.2
     - NOT-EQUIVALENT
   * - rarely true nets not reused
     - 417
     - n/a
     - n/a
     - -94.3
     - NOT-EQUIVALENT
   * - no net replaced, every input mended
     - 651
     - n/a
     - n/a
     - -63.3
     - NOT-EQUIVALENT
   * - logic that reads a new register never reused (f041260)
     - 364
     - n/a
     - n/a
     - -73.5
     - NOT-EQUIVALENT
   * - whole cones copied, nothing reused
     - 1,247
     - -66.9
     - -131.1
     - 7,514 router violations
     - not run
   * - z3 decides, one shared net replaced
     - 497
     - n/a
     - -93.2
     - 2,447 router violations
     - not run
   * - z3 decides, shared nets joined through a gate
     - 479
     - -48.0
     - -75.5
     - -83.0
     - NOT-EQUIVALENT (13 registers)
   * - the same, settled only where the layout net reaches
     - 479
     - -88.1
     - -132.5
     - router violations
     - not run
   * - the same, with the layout's copies of the replaced net
     - 480
     - -84.6
     - -127.0
     - 229 router violations, 154 after two more calls
     - not run
   * - the same cone with the new cells' repair left out (runs 13 and 14)
     - 480
     - -223.8
     - -285.4
     - -313.6, 0 router violations, 0 unrouted
     - EQUIVALENT, both proofs
   * - second form: a generate copy in each calendar entry, a term of the entry's own registers joined at each handled register, no repair
     - 1,171
     - -408.9
     - -586.0
     - -501.3, 0 router violations
     - not run
   * - the same with repair
     - 1,171
     - -46.1
     - -76.8
     - -81.2, 0 router violations, 2,356 cells added
     - not run
   * - third form: the term read by each lane's command index ahead of the write's priority, joined at 121 nets, no repair
     - 601
     - -474.5
     - -639.5
     - stopped in extraction
     - not run
   * - the same with repair
     - 601
     - +2.9
     - +13.0
     - over 800 router violations after 27 rounds, stopped
     - not run
   * - present form: the low mode bit changed in the data of the write's mode selection, 88 layout pins, no repair
     - 297
     - -174.9
     - -279.6
     - -275.8, 0 router violations, hold -50.8 at FF
     - not run
   * - the same with repair (b1cb231, 88 pins, scan chains 1 and 2 cut)
     - 297
     - +6.0
     - +14.3
     - +18.6, 0 router violations, 470 cells added
     - not run
   * - the same with the shift paths kept (committed, 9683ab6, 64 pins)
     - 297
     - +6.0
     - +14.2
     - +18.8, 0 router violations, 472 cells added
     - see Sign-off of the ECO layout

Random values proved a poor judge here: the new term is true only on a client write of mode 0, to a handled client in check mode that has been written to generate, and a random value almost never spells such a command, so nets that differ only there looked equal, and the proof found them. With z3 deciding each pair the logic copied is right, but the routed 1.0 layout feeds 13 calendar registers through a copy of the replaced net (``net8998``), which the layout's repair made. The script of runs 13 and 14 therefore settles only the registers that a layout net reaches, and gives the copies of a replaced net the same replacement. Its cone is 480 cells and three joining gates, but in that placement the new cells and the repair's buffers crowd the lookup's west strip: global routing leaves an overflow of 2,309 on 1,654 nets (1,175 after its passes), and detailed routing stops with 229 violations after 42 rounds (154 after two more calls, tried once and not kept in the stage), so no routed netlist of this cone reached the proof while the stage repaired its new cells. With that repair left out the same cone routes clean, and both proofs pass on its netlist::

    equivalence: exit 0 after 13 s      (patched synthesis against the patched RTL)
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ... clock_gates: as_enables
    equivalence: exit 0 after 7 s       (ECO netlist against the patched synthesis)

Runs 13 and 14 left the repair out, and setup missed by 313.8 ps at SS. Each of those forms added gates after the write's selections, on a path that the 1.0 layout met with 20 to 60 ps to spare into calendar registers whose gated clocks arrive about 50 ps early, and the repair may not take back gates of the start. The design review of the second form (Design review, Functional ECO 1) showed the same in its budget (row E1) and proposed the present form.

The second form met its own paths but not the new 64-to-1 selection that copies ``entry_generated`` into the calendar entries, at -54.4 ps at placement after repair, with 2,356 cells added against the bound of 1,700. The third form met setup on the global routes, but its four new selections and the buffers of its term crowd the lookup (an overflow of 1,430 after the global router's passes), and detailed routing was stopped at over 800 violations. The present form adds no gate on the write path: the changed bit comes from two registers of its own entry, and the selection, the decision and their buffers stay as they were. Only the new registers' inputs and the shift paths need repair, and its routing is local::

    ECO placement after repair
    timing slow       setup     6.0 ps (total       0.0), hold    22.6 ps (total       0.0)
    ECO global route after repair
    timing slow       setup    14.2 ps (total       0.0), hold    23.3 ps (total       0.0)
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 122. ...

The committed stage's routing summary::

    route: 0 violations
    route: 0 unrouted nets
    eco: 472 cells added, 0 cells swept
    timing slow       setup    18.8 ps (total       0.0), hold    22.0 ps (total       0.0)
    timing fast       setup   158.4 ps (total       0.0), hold     8.0 ps (total       0.0)
    clock slow       latency  279.0 to  299.2 ps (mean  288.9), skew  20.2 ps, 617 port registers within   9.4 ps of their mean, macro lead  67.4 to  90.6 ps

Each new flop is placed where a register of its own entry stands, next to their clock gate: in the second and third forms the new flops were placed at the middle of their logic, and their clocks came up to 75 ps late (skew 85.2 ps at SS). The new flops go into the core chains by share, each ahead of the nearest flop of a chain that is short of it, so the 16 core chains hold 692 or 693 flops.

Hold stays positive at every corner in both modes in every repaired attempt that routed (+22.0 ps at SS and +8.0 ps at FF in the committed stage, against +7.8 ps for 1.0 at sign-off). Without the repair the new flops' input and shift paths miss hold (-50.8 ps at FF in the present form).

The 1.0 design stays as it was: clean rebuilds from commits f041260, f778f69 and a39482c in fresh checkouts gave the release's final DEF byte for byte (sha256 d4bcc1086f67…).

Sign-off of the ECO layout
--------------------------

``signoff run signoff/fte_eco1.toml -j 8`` on the ECO layout of commit 9683ab6 (run 15, built in the working folder from the 1.0 database of the same scripts) passed every check but one: lock, design, bench, coverage, mutants, gate simulation, equiv, rtl, structure, crossings, frozen (7 of 7 items), placement, size, grid, macros, routing, parasitics, electrical (13 of 13), slack (42 of 42), corners, power, ir, drc, lvs, exceptions, constrained, clocks, sdc and goals (7 of 7). The one failure was the record check, since ``runs/signoff.csv`` had no row for ``fte_eco1`` yet::

    PASS  slack        42 of 42 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  frozen       7 of 7 items passed, 229 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fte_eco1: run once with --record, and commit it
    SIGNOFF FAIL fte_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/fte_eco1.toml --record -j 8`` on the same layout (run 16) then wrote the ECO's figures to ``runs/signoff.csv`` and gave ``SIGNOFF PASS fte_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` with the same figures.

The figures of run 15, with those of release 1.0 (run 9) beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 1.0 (run 9)
     - ECO 1 (run 15)
   * - setup slack at SS, func
     - +28.0 ps
     - +26.3 ps
   * - setup slack at TT and FF, func
     - see ``runs/release_1_0.rst``
     - +138.8 ps, +177.9 ps
   * - hold slack at SS, TT, FF
     - +7.8 ps at FF
     - +22.3, +12.2, +7.9 ps
   * - shift setup at SS
     - +2.72 ns
     - +2.73 ns
   * - clock skew, port registers' spread at SS
     - 18.8 ps, within 9.0 ps
     - 18.4 ps, 8.4 ps
   * - power, static drop
     - 280.3 mW, 1.41%
     - 280.5 mW, 1.42%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells added, removed, resized, moved
     - n/a
     - 603, 0, 0, 0 (bounds 1,700, 50, none, 0)
   * - nets rerouted
     - n/a
     - 2,235 (bound 4,000)
   * - mutants killed, line and branch coverage
     - 93.3%, 99.8%, 98.3%
     - 93.3%, 99.8%, 98.3%

The command counts 603 added cells, fill left out, against the 472 of the stage's own summary, which counts the edits and the repair at placement but not the repair on the global routes. The bench's throughput and latency are those of 1.0 (371.2 Gb/s, 11 cycles).

Earlier sign-off runs
~~~~~~~~~~~~~~~~~~~~~


``signoff run signoff/fte_eco1.toml -j 8`` on the layout of commit 242f2d2 (run 13) passed lock, design, bench, coverage, gate simulation, equiv, structure, crossings, frozen (7 of 7 items, the 64 new sinks excepted), placement, size, grid, macros, routing, corners, DRC and LVS, and failed these:

::

    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 137 pins over; worst eco1__084103_/B 0.7345 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst rebuffer3460/Y 103.5 fF (at most 92.16)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 259 of 64555 loaded nets have no or partial parasitics (unrouted or open?): _003573_, ...
    OPEN  slack        40 of 42 items passed
            fail setup/func/SS: -0.27954 ns, s2_block[230]$_DFF_P_/QN to u_lookup.g_client[38].entry_handled$_SDFF_PP0_/D
            fail setup/func/TT: -0.010638 ns

The slew misses are the new cells' nets that the left-out repair would have buffered. The nets without full parasitics were the nets of the 64 new registers: the stage had named them without the escaped brackets that the database gives its other registers, so the command's extraction and its netlist named them differently, and power and drop stopped on the same mismatch. Commit 4dc96d8 names them alike. On its layout (run 14) every extraction item of the parasitics check passes, frozen and routing pass, electrical and slack give the figures above again, and both proofs pass. Power and drop pass on it too (280.4 mW, 1.41% at the worst rail, the 1.0 figures within 0.1 mW), hold at FF is +7.8 ps as on 1.0, and the frozen figures meet the ECO's targets: 544 cells added, none removed, resized or moved, and 2,072 nets rerouted. The goals check of that partial run reports the bench figures as not measured, since the bench was left out of it; run 13 measured them. The project's own checks on the ECO layout: the rules report and the SLVT share pass, the four-state reset passes on the ECO netlist and on the patched RTL, the clock report gives the 1.0 figures within 2 ps (skew 20.3 ps at SS against 18.8, macro lead at least 37.3 ps at FF against 37.9), and the scan shift fails only its balance: all 17 chains shift, but the core chains hold 688 to 736 flops, since each new flop is stitched in ahead of a register of its own entry.

Project checks on the ECO layout
--------------------------------

``make eco-views eco-checks eco-equivalence`` on the layout of 9683ab6 passed: the rules report, the SLVT share (19.6% of 62,466 logic cells, utilization 67.7% overall and 67.3% in the band with padding), the scan shift through all 17 chains (11,084 flops, core chains of 692 or 693), the four-state reset on the patched RTL and on the ECO netlist, both proofs (patched synthesis against the patched RTL, exit 0 after 15 s; ECO netlist against the patched synthesis, register by register with clock gates as enables, exit 0 after 8 s), and the ECO's hand-off views (the abstract check, and the port timing of the three Liberty views against the layout within 2 ps). The clock report stays within 1.6 ps of 1.0 at every corner: skew 20.2 ps at SS against 18.8, the port registers within 9.4 ps of their mean against 9.0, and the macros' lead at least 37.2 ps at FF against 37.9.

What was not run
----------------

As for 1.0, the drop at the specification's 1.5 mW a register file was not run, and the ECO's views were not given to the sign-off command or used in chip-level timing.
