Functional ECO 1 on the release 1.0 layout
==========================================

ECO 1 keeps a client handled once it has been written to generate, so that a client written out of generate and then through check to pass before its exit is complete keeps its last generated frame whole. The RTL change is ``eco/fte_eco1_rtl.patch``, the bench change ``eco/fte_eco1_tb.patch`` and the design description's ``eco/fte_eco1_design.patch``. ``make eco-sources`` applies them to copies under ``build/fte_eco1``. The ECO is not closed: its layout routes clean and its netlist is proven equal to the patched RTL, but it misses setup at SS by 313.8 ps, and release 1.1 was not made.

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

Synthesis of the patched copy gives 52,149 cells against 52,127 for 1.0, and restructures logic far from the change. ``scripts/eco_cone.py`` therefore compares nets by logic: random values over the registers, macros and ports of the three netlists (1.0 synthesis, patched synthesis, routed 1.0) nominate pairs of equal nets, and z3 decides each pair. Its last report::

    eco cone: 184 changed registers, 64 new registers
    eco cone: 2 shared nets replaced, settling 184 of 184 register inputs
    new logic cells: 479
    nets replaced: 2, 2 of them through a gate that joins the old net
      _053512_ -> eco1_glue_0_Y
      _052410_ -> eco1_glue_1_Y
    eco cone: 1460 proofs of equal logic by z3

The changed registers are the 64 handled bits of the client table and their 120 copies in the calendars, and the 64 new ``entry_generated`` registers, as the plan states. The new logic is larger than the plan's estimate of about 250 cells, because the patched synthesis builds the write's client selection in other gates than the routed 1.0 netlist has, and only nets proven equal are taken from the layout.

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
   * - the same cone with the new cells' repair left out (committed)
     - 480
     - -223.8
     - -285.4
     - -313.6, 0 router violations, 0 unrouted
     - EQUIVALENT, both proofs

Random values proved a poor judge here: the new term is true only on a client write of mode 0, to a handled client in check mode that has been written to generate, and a random value almost never spells such a command, so nets that differ only there looked equal, and the proof found them. With z3 deciding each pair the logic copied is right, but the routed 1.0 layout feeds 13 calendar registers through a copy of the replaced net (``net8998``), which the layout's repair made. The committed script therefore settles only the registers that a layout net reaches, and gives the copies of a replaced net the same replacement. Its cone is 480 cells and three joining gates, but in that placement the new cells and the repair's buffers crowd the lookup's west strip: global routing leaves an overflow of 2,309 on 1,654 nets (1,175 after its passes), and detailed routing stops with 229 violations after 42 rounds (154 after two more calls, tried once and not kept in the stage), so no routed netlist of this cone reached the proof while the stage repaired its new cells. With that repair left out the same cone routes clean, and both proofs pass on its netlist::

    equivalence: exit 0 after 13 s      (patched synthesis against the patched RTL)
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ... clock_gates: as_enables
    equivalence: exit 0 after 7 s       (ECO netlist against the patched synthesis)

The committed stage therefore leaves the repair out (``repair_new_cells`` in ``flow/eco.tcl``), and setup misses by 313.8 ps at SS, listed in ``signoff/pending``. Setup can't close until the new logic is smaller or faster than the patched synthesis makes it, or until the calendar registers' clocks may move, which the frozen clock tree forbids.

Timing misses on one path, from the write's client number through the 64-to-1 selections into the calendar registers, whose gated clocks arrive about 50 ps before the launching register's. The 1.0 layout met this path with about 20 ps to spare, and each attempt adds gates after the selections. The repair may only change new cells, and the start cells only in place, so it can't take back the gates that the copy adds. The repaired attempts' logs show the crowding (placement, global route and the router's last line)::

    ECO placement after repair
    timing slow       setup   -84.6 ps (total  -11779.8), hold    22.6 ps (total       0.0)
    [INFO GRT-0752] Incremental routing of 1654 nets left an overflow of 2309.
    ECO global route after repair
    timing slow       setup  -127.0 ps (total  -22863.6), hold    23.3 ps (total       0.0)
    [WARNING DRT-9910] 229 violations are left after 42 rounds; this call does not close the route.

The committed stage's routing summary::

    route: 0 violations
    route: 0 unrouted nets
    eco: 544 cells added, 0 cells swept
    timing slow       setup  -313.6 ps (total  -63487.0), hold    22.0 ps (total       0.0)
    timing fast       setup   119.3 ps (total       0.0), hold     8.0 ps (total       0.0)

Hold stays positive at every corner in both modes in every attempt that routed (+22.0 ps at SS and +8.0 ps at FF, against +7.8 ps for 1.0 at sign-off).

The 1.0 design stays as it was: clean rebuilds from commits f041260, f778f69 and a39482c in fresh checkouts gave the release's final DEF byte for byte (sha256 d4bcc1086f67…).

Sign-off of the ECO layout
--------------------------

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

What was not run
----------------

The ECO's views and their checks were not run, and release 1.1 was not made. The change had no design review of its own.
