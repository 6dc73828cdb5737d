Interface of the FlexE client test engine
=========================================

The engine sits inline in one direction of one FlexE group. Every ``clk`` cycle it takes up to four 66b blocks on the west edge and returns them, or blocks that replace them, on the east edge exactly 11 cycles later, in the same lanes, slots and calendars. For each of 64 clients it passes the blocks, checks a received PRBS31 test stream, or replaces the blocks with generated test frames. You configure it and read its counters with command blocks on the local management client, which are answered in place.

This document gives everything that is seen at the ports and in the registers that commands reach, fully enough to verify the engine from. The parameter ``COLUMNS`` is 4 in ``fte_eco2`` and its speed grade ``fte_1600_eco2``, and 2 in the derivative ``fte_c2_eco2``. Everything below holds for both settings, apart from what Two test columns gives for ``fte_c2_eco2``.

Ports
-----

Lane ``j`` (0 to 3) of a bus occupies the bits given below. Every port is synchronous to ``clk`` except those of the time base and the test ports.

============== ===== ===== ====================================================================
Port           Width Dir   Description
============== ===== ===== ====================================================================
``ing_block``  264   in    lane ``j`` in bits 66j+65 to 66j
``ing_valid``  4     in    lane ``j`` carries a block
``ing_slot``   24    in    slot tag of lane ``j`` in bits 6j+5 to 6j
``ing_cal``    4     in    calendar in use for lane ``j`` (0 for A, 1 for B)
``egr_block``  264   out   lane ``j`` in bits 66j+65 to 66j
``egr_valid``  4     out   lane ``j`` carries a block
``egr_slot``   24    out   slot tag of lane ``j``
``egr_cal``    4     out   calendar of lane ``j``
``clk``        1     in    core clock, 1.45 GHz
``rst_n``      1     in    core reset, asynchronous assertion, active low
``tb_clk``     1     in    time-base clock, 312.5 MHz, asynchronous to ``clk``
``tb_rst_n``   1     in    time-base reset, asynchronous assertion, active low
``tb_strobe``  1     in    counter snapshot strobe, sampled on ``tb_clk``
``test_mode``  1     in    test mode, 0 in normal operation
``scan_en``    1     in    scan shift enable, 0 in normal operation
``scan_in``    17    in    scan chain inputs (chains 0 to 15 on ``clk``, 16 on ``tb_clk``)
``scan_out``   17    out   scan chain outputs, 0 in the RTL until the chains are stitched
============== ===== ===== ====================================================================

Timing at the lanes
-------------------

A block is presented in cycle ``t`` when ``ing_valid[j]`` is 1 at the rising edge ``t`` of ``clk``. The block, or the block that replaces it, is on the east edge with ``egr_valid[j]`` set after rising edge ``t+10`` and is sampled by the next stage at edge ``t+11``. The latency is therefore 11 cycles for every accepted block, whatever the client's mode. ``egr_slot`` and ``egr_cal`` of a lane always equal the ingress values of the same block. A lane that was not valid on the west edge is not valid on the east edge. The content of ``egr_block``, ``egr_slot`` and ``egr_cal`` is undefined while ``egr_valid`` is 0.

Every valid lane is accepted outside reset (see Resets). There is no back-pressure, and the engine neither drops nor adds blocks. A replaced block keeps its sync header position, slot tag and calendar bit.

Blocks
------

A 66b block has its sync header in bits 65 and 64 of the lane and its 64-bit payload in bits 63 to 0. Payload byte ``i`` is bits 8i+7 to 8i, and byte 0 is the first byte on the line. The engine decodes the following.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Sync header (bits 65:64)
     - Type (byte 0)
     - Kind
   * - ``01``
     - (none)
     - data block
   * - ``10``
     - ``0x78``
     - start block
   * - ``10``
     - ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``, ``0xD2``, ``0xE1``, ``0xFF``
     - terminate block
   * - ``10``
     - any other
     - other control block (idle, error, ordered set)
   * - ``00`` or ``11``
     - (any)
     - invalid block, taken as an other control block

The header column gives the value of bits 65:64, so bit 64 is 1 in a data block.

Blocks that the generator sends are:

=========== ========================================================================
Block       Content
=========== ========================================================================
idle        header ``10``, byte 0 ``0x1E``, bytes 1 to 7 zero
start       header ``10``, byte 0 ``0x78``, bytes 1 to 6 ``0x55``, byte 7 ``0xD5``
data        header ``01``, the next 64 bits of the client's PRBS31 sequence
terminate   header ``10``, byte 0 ``0x87``, bytes 1 to 7 zero
=========== ========================================================================

Slot tags and calendars
-----------------------

The slot tag of a valid lane selects how the lane is handled.

========= ===============================================================================
Slot tag  Handling
========= ===============================================================================
0 to 59   calendar slot: the calendar named by the lane's ``ing_cal`` bit gives the client
60 to 62  reserved: passed unchanged
63        local management client: data blocks are commands, answered in place; other blocks are passed unchanged
========= ===============================================================================

Calendars A and B each hold 60 entries. An entry holds a client number (0 to 63) and a copy of that client's handled bit (see Client table). After a core reset entry ``s`` of both calendars holds client ``s`` with the handled bit clear. The engine uses the calendar that each lane's ``ing_cal`` bit names, so a switch between calendars takes effect on exactly the block on which the demux switches, and lanes of one cycle can use different calendars.

Client table
------------

The client table holds for each client the fields below. After a core reset every client is in pass mode with all fields zero.

========== ===== ============================================================================
Field      Width Meaning
========== ===== ============================================================================
mode       2     0 pass, 1 check, 2 generate (3 is refused)
rate       9     generator rate in 1/256 of the client's blocks, 0 to 256
length     8     data blocks in each generated frame, 0 to 255
handled    1     the client's blocks go to a test column (read only)
========== ===== ============================================================================

A client whose handled bit is set is a tested client. A write that sets mode 1 or 2 sets the handled bit. A write that sets mode 0 clears it only when the client's mode was 1 and the client has not been written to generate since the last core reset. A client that has been in generate therefore stays handled until the next core reset, because its generator must be able to finish its frame (see Mode changes), and while its mode is 0 its blocks are passed by its column.

A client whose handled bit goes from 0 to 1 is marked for initialization. The first handled block of the client after the write starts from the initial context, and every block of the client in that cycle does too. Blocks that carry a clear handled bit are passed unchanged, whatever the client table says, and leave the mark in place. A write that clears the handled bit leaves the mark as it is.

Client modes
------------

In pass mode a client's blocks leave unchanged and are not counted.

In check mode a client's blocks leave unchanged and its data blocks are checked against PRBS31 and counted.

In generate mode every block of the client is replaced by the generator's output.

PRBS31
------

The sequence is ``s[n] = s[n-31] xor s[n-28]`` (polynomial x^31 + x^28 + 1), not inverted. Bit ``i`` of the payload of a data block (bit ``i`` of the lane, 0 to 63) is ``s[m+i]``, where ``m`` counts the sequence bits sent before the block since the client's generator started. Control blocks carry none of the sequence. The sequence is continuous while the client stays in generate, and a generator that starts again after a completed exit begins at ``s[0]``.

The generator state is the 31 last bits sent, ``lfsr[k] = s[n-1-k]`` for ``k`` from 0 to 30, so that ``s[n] = lfsr[30] xor lfsr[27]``. The initial generator state is all ones, so the first data block of a client starts with ``s[0] = 0`` (``1 xor 1``), followed by the rest of the sequence that the recurrence gives.

Generator
---------

The generator sends frames of one start block, ``length`` data blocks and one terminate block, and idle blocks between them. It keeps a signed credit, initially 0. For each block of the client, in lane order within a cycle and in cycle order:

1. The credit is increased by ``rate``.
2. Inside a frame, the next block of the frame is sent and the credit is decreased by 256.
3. Between frames, if the credit is at least 256 a start block is sent and the credit is decreased by 256. Otherwise an idle block is sent.

The credit therefore always stays below 256, and its long-run share of frame blocks is ``rate/256``. At rate 256 no idle is sent between frames. At rate 0 a frame in progress is finished and then only idles are sent. A rate change takes effect at the client's next block. A length change takes effect at the next frame.

Checker
-------

The checker looks at data blocks only. Control blocks, idles among them, are skipped, so idle insertion or deletion along the link does not disturb the check. Each bit of a data block is predicted from the 31 bits of received data before it, ``p[n] = r[n-31] xor r[n-28]``, where the history runs across the client's data blocks in arrival order. A bit whose prediction differs from the received bit is a bit error. A data block with at least one bit error is an errored block. One line error gives three bit errors, at distances 0, 28 and 31, because the check is self-synchronizing.

The first data block after the checker starts only fills the history and is neither clean nor errored. Every later data block is checked, and its bit errors are counted, as is one errored block if it has any. Data blocks are counted in every case, the first included.

Blocks of one client in one cycle
---------------------------------

Several lanes of one cycle can carry the same client. They are handled in lane order exactly as if they arrived one per cycle: the generator sends the next blocks of its sequence and the checker's history passes from one lane to the next. A client's blocks in consecutive cycles are handled without a gap.

Mode changes
------------

A change of mode never cuts a frame, either the one being generated or an incoming one. The engine tracks, for each tested client, whether the incoming stream is inside a frame. A start block opens a frame, and every other control block closes it. Data blocks leave it as it is. After initialization the incoming stream is taken to be inside a frame.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - When it takes effect
   * - into generate
     - At the first block of the client before which the incoming stream is outside a frame. That block is the first one replaced, by an idle or start block as the credit decides.
   * - out of generate
     - At the first block of the client that the generator would send between frames, and before which the incoming stream is outside a frame. Until then the generator finishes its frame and then sends idles. The new mode starts with that block.
   * - pass to check, check to pass
     - At once, for blocks presented from the time given under Command timing.
   * - rate only
     - At the client's next block, with the context kept.
   * - length only
     - At the next frame.

A checker that starts, after initialization, after leaving generate or on a change from pass to check, starts with an empty history. A generator that starts begins between frames with credit 0 and the initial PRBS state.

While a change out of generate is pending, the generator takes its rate as 0: the credit falls by 256 for each frame block and stays as it is for each idle. A client written back to generate before its exit is complete keeps its generator, and continues from that credit with the rate of the new write.

Any number of client writes can reach a client before its exit from generate is complete. Its handled bit stays set through all of them, and the exit stays pending until the generator would send a block between frames outside an incoming frame, or until a write puts the client back into generate. The table gives the state after each order of writes, starting from a client in generate with its last frame still being sent.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Writes, in order
     - Handled
     - Pending exit
     - When the exit completes
   * - check
     - 1
     - yes, at rate 0
     - the checker starts
   * - pass
     - 1
     - yes, at rate 0
     - blocks are passed by the column and not counted
   * - check, then pass
     - 1 after each write
     - yes, at rate 0
     - blocks are passed by the column and not counted
   * - pass, then check
     - 1 after each write
     - yes, at rate 0
     - the checker starts
   * - check or pass, then generate
     - 1 after each write
     - no: the generator continues from its credit at the new rate
     - no exit takes place

The mode that applies when the exit completes is the one of the last write. The generator's last frame therefore leaves whole, and every later block of the client is passed, checked or generated as that mode says.

Statistics
----------

Counts are kept per interval between snapshot strobes. For each client the engine counts:

=============== ===== ==================================================================
Counter         Width Counts
=============== ===== ==================================================================
data blocks     24    data blocks checked (check mode) or generated (generate mode)
errored blocks  20    errored blocks (check mode)
bit errors      20    bit errors (check mode)
=============== ===== ==================================================================

Every counter saturates at its largest value. A pass client, and a handled client whose blocks are passed after it left generate, is not counted.

A strobe on ``tb_strobe`` closes the current interval. Its counts become the frozen interval, which counter reads return, and a new interval starts from zero. Before the first strobe after a core reset the frozen interval holds zeros for every client. Blocks presented more than 40 ``clk`` cycles before the strobe's ``tb_clk`` edge count in the closing interval, and blocks presented more than 40 cycles after it count in the new one. A block near the boundary counts in exactly one of them.

Snapshot strobe
---------------

``tb_strobe`` is sampled at rising edges of ``tb_clk`` and is one ``tb_clk`` cycle wide. A strobe starts a four-phase handshake into the ``clk`` domain. A strobe fewer than 6 ``tb_clk`` cycles after a taken one is ignored, and one 6 to 11 cycles after it may be taken or ignored. Strobes at least 12 ``tb_clk`` cycles apart are all taken. Each strobe taken increases the snapshot count in the status word by one, and wraps from 65,535 to 0. ``tb_clk`` may stop, and strobes are taken again once it runs.

Management commands
-------------------

Every valid data block on slot 63 is a command block, whatever blocks come before or after it. The engine writes its response into the same block, which leaves on the east edge 11 cycles later like any other block. Start, terminate and other control blocks on slot 63 are passed unchanged, so the management packets keep their framing.

=========== ====== =============================================================================
Bits        Field  Meaning
=========== ====== =============================================================================
7 to 0      opcode the command, returned unchanged
15 to 8     status 0 in a request. Set in the response
23 to 16    index  a calendar slot, a client number or a counter select, returned unchanged
31 to 24    (none) passed unchanged
63 to 32    data   written data in a request, read data in a response
=========== ====== =============================================================================

The sync header of a response is ``01``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Opcode
     - Command
     - Index
     - Data
   * - 0x00
     - no operation
     - unused
     - returned unchanged
   * - 0x01
     - calendar write
     - bit 7 calendar (0 A, 1 B), bits 5:0 slot
     - bits 5:0 client, returned unchanged
   * - 0x02
     - calendar read
     - as for calendar write
     - bits 5:0 client, bit 8 handled copy, other bits 0
   * - 0x03
     - client write
     - bits 5:0 client
     - bits 1:0 mode, bits 15:8 length, bits 24:16 rate, returned unchanged
   * - 0x04
     - client read
     - bits 5:0 client
     - as for client write, with bit 30 initialization pending and bit 31 handled, other bits 0
   * - 0x05
     - counter read
     - bits 5:0 client, bits 7:6 counter (0 data blocks, 1 errored blocks, 2 bit errors)
     - the counter summed over the columns, saturated at its width
   * - 0x06
     - status read
     - unused
     - bits 7:0 COLUMNS, bit 8 counters ready, bits 31:16 snapshot count, other bits 0

Index bits that a command does not name are ignored.

======= ====================================================================================
Status  Meaning
======= ====================================================================================
0x80    done
0x81    busy: another command of the same cycle took the resource
0x82    not ready: counter read just after a snapshot, try again
0x83    refused: unknown opcode, slot above 59, mode 3, rate above 256, counter select 3, or a calendar write to the calendar in use
======= ====================================================================================

A response with status other than 0x80 carries the request's data unchanged.

Requests that meet on one resource in one cycle are settled as follows.

- At most one write, to a calendar or to the client table, is done per cycle: the first in lane order. Every later write in that cycle is answered busy.
- At most one counter read is answered per cycle: the first in lane order. Every later one in that cycle is answered busy.
- Any number of calendar, client and status reads are answered in one cycle. They return the state from before any write of the same cycle.
- A calendar write to the calendar that the command's own lane names in ``ing_cal`` is refused, because that calendar is in use.
- A calendar write copies the written client's handled bit from the client table as it stood before the cycle.
- A client table write rewrites the handled copy in every entry of both calendars that holds that client.
- Counter reads answered in the 16 cycles that follow a snapshot are answered not ready (status 0x82), as is a status read's bit 8. The first of those cycles is the first in which a status read returns the new snapshot count, and a counter read before it returns the interval frozen by the earlier snapshot.

A refused command takes no write or read, so the first one in lane order that is not refused is done. Refused goes before busy and busy before not ready, so in the 16 cycles after a snapshot the first counter read of a cycle that is not refused is answered not ready and later ones busy.

Command timing
--------------

Take a command block presented in cycle ``t``.

- A client table write changes mode, rate and length for the client's handled blocks presented from cycle ``t+1`` on.
- A calendar write, and the handled bit of a client table write, take effect for blocks presented from cycle ``t+2`` on. A block presented in cycle ``t+1`` therefore still carries the old handled bit, and is passed if that bit was clear.
- A read in cycle ``t`` sees every write of cycles before ``t``.
- Bit 30 of a client read presented in cycle ``t`` is 0 once a block presented before ``t`` has taken the mark.

Resets
------

Both resets are asserted asynchronously and released through synchronizers. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``tb_rst_n`` low for at least 4 ``tb_clk`` cycles, with the clocks running.

``rst_n`` resets the calendars, the client table, the initialization marks, the statistics intervals, the snapshot count and the lane pipeline. Contexts are not reset: a client gets its context from the initialization that its configuration starts. ``egr_valid`` falls as soon as ``rst_n`` falls, and stays 0 until the first block accepted after the reset leaves. While ``rst_n`` is low, and at the first 8 rising edges after it rises, no block is accepted. A block presented then is dropped and does not appear on the east edge. A block at the 9th rising edge after ``rst_n`` rises is accepted or dropped, depending on where ``rst_n`` rises against ``clk``, and from the 10th every valid block is accepted.

``tb_rst_n`` resets the time-base side of the snapshot handshake. A strobe during ``tb_rst_n``, or within 4 ``tb_clk`` cycles after it rises, is ignored. A strobe at the 5th ``tb_clk`` edge after ``tb_rst_n`` rises may be ignored, and from the 6th strobes are taken as Snapshot strobe says. A strobe whose handshake is cut by either reset is taken once or not at all. A strobe pending in the ``clk`` domain when ``rst_n`` is asserted is dropped, not replayed after the reset. A strobe sampled while ``rst_n`` is low is dropped, except that one in the last ``clk`` cycle before ``rst_n`` rises may be taken.

A reset of one domain alone leaves the other running. ``rst_n`` alone stops and clears the lanes and tables and leaves the time base as it is. ``tb_rst_n`` alone leaves traffic and counts running.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed and every clock gate is open while ``scan_en`` is 1. In normal operation hold both at 0.

Two test columns
----------------

The derivative ``fte_c2_eco2`` is the engine of ``fte_eco2`` built with two test columns. Every block still passes at four a cycle with the 11-cycle latency, but at most two blocks a cycle can be generated or checked, which is 2 x 1.45 G blocks/s or 185.6 Gb/s of payload under test. The ports, commands and counters are those of the sections above, with the additions below. The status read returns 2 in bits 7:0.

Tested lanes and their class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tested lane is a valid lane with a slot tag below 60 whose calendar entry has its handled copy set. Each calendar entry also holds a generate copy, which is set when its client's mode in the client table is generate. Client table writes rewrite this copy in every entry that holds the client, and a calendar write copies it from the client table as it stood before the cycle, exactly as for the handled copy (see Management commands and Command timing). A tested lane whose generate copy is set is in the generate class, and every other tested lane is in the check class. All lanes of one client in one cycle are of the same class. The generate copy takes effect like the handled copy, for blocks presented from cycle ``t+2`` on after a client table write in cycle ``t``, so a lane presented in cycle ``t+1`` after a write to generate is still in the check class. The class sets only the order in which lanes are served, so a client whose change out of generate is pending is in the check class, and one whose change into generate is pending is in the generate class. What leaves in place of a dropped lane follows the client's mode in force (see Dropped lanes).

A client that has been written to generate stays handled until the next core reset, even while its mode is pass or check. Its lanes keep taking a column and count toward the bound below.

Columns and the overflow register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cycle the engine serves the tested lanes in this order:

1. the lanes that wait in the overflow register, in their own order,
2. this cycle's generate-class lanes, in lane order,
3. this cycle's check-class lanes, in lane order.

The first two lanes in this order are served in this cycle. The next two wait in the overflow register and are served first in the next cycle, so a waiting lane always finds a column. Every later lane is dropped from test.

A waiting lane leaves on the east edge in its own lane exactly 11 cycles after it was presented, like every other block. Its client, its tested status and its class come from its own cycle's calendar lookup, so a calendar switch on ``ing_cal`` or a calendar write in the next cycle does not change them. In every other respect it is handled as a block presented in the next cycle, ahead of that cycle's blocks:

- it takes the client's mode, rate and length from the client table as the blocks of the next cycle see it, so a client table write presented in the lane's own cycle applies to it (see Command timing),
- it takes a pending initialization mark of its client, and then starts from the initial context together with the client's other blocks of that cycle,
- its counts go to the statistics interval of the cycle in which it is served.

The blocks of one client are generated and checked in the order in which they were presented (cycle, then lane), whether or not some of them waited. The generator sends the next blocks of the client's frame and PRBS31 sequence in that order, and the checker's history passes from each data block to the next in that order. A clean test stream therefore gives no bit errors whatever its lanes waited.

Dropped lanes
~~~~~~~~~~~~~

A dropped lane is not seen by the generator or the checker, so the client's context does not advance for it, and it does not change the tracking of the incoming frame (see Mode changes). It is not counted in the statistics. It is counted in the overflow count.

============================= ========================================================================================
Client's generator            What leaves on the east edge
============================= ========================================================================================
in force                      an error block: header ``10``, payload ``0x3C78F1E3C78F1E1E`` (type ``0x1E`` in byte 0 and eight /E/ control codes ``0x1E``)
not in force                  the received block, unchanged
============================= ========================================================================================

The generator is in force for a dropped lane when, after the client's blocks presented before the lane, a change into generate has taken effect and no change out of generate has taken effect since (see Mode changes). While a change into generate is pending the generator is not in force, and while a change out of generate is pending it still is, whatever the client table's mode and the lane's class. After a core reset no client's generator is in force until a change into generate takes effect.

The generator goes on with the client's next served block, which carries the block that the dropped lane would have carried. The generated frame then holds the error block in place of the dropped block and is otherwise whole, and the PRBS31 sequence has no gap.

A dropped lane marks its client for a checker restart. The first tested lane of the client presented in a later cycle takes the mark, whether it is served at once or waits. If that lane is checked, the checker restarts before it with an empty history, as when it enters check mode, so no error is counted for the missing block. The client's lanes presented before the dropped one keep their history. A lane that takes the mark and is itself dropped marks the client again. A mark taken by a lane that is generated or passed has no effect.

No lane is dropped while every run of ``k`` consecutive cycles (``k`` of 1 or more) carries at most ``2k + 2`` tested lanes. In particular, two tested lanes in every cycle are never dropped. A client on adjacent calendar slots that brings three or four tested lanes in several cycles in a row can exceed the bound. For example, a 100G client on 20 adjacent slots of one calendar with four valid lanes every cycle brings four tested lanes in each of five cycles of a 15-cycle round. With no other tested client, it loses 2 lanes in each of the second to fifth cycles of the run, 8 of its 20 blocks a round. The same client on every third slot brings at most two tested lanes a cycle and loses none.

Overflow count
~~~~~~~~~~~~~~

The overflow count holds the number of tested lanes dropped since the last overflow read or core reset. It is 16 bits wide and saturates at 65,535. It is read, and cleared, with a command that only ``fte_c2_eco2`` accepts.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Opcode
     - Command
     - Index
     - Data
   * - 0x07
     - overflow read
     - unused
     - bits 15:0 the overflow count, other bits 0; the count is cleared

An overflow read presented in cycle ``t`` returns the lanes dropped that were presented before cycle ``t``. Lanes presented in cycle ``t`` and later that are dropped count after the clear. Only the first overflow read of a cycle, in lane order, is answered. Every later one in that cycle is answered busy (0x81) and leaves the count as it is. The other engines refuse opcode 0x07 (0x83).

Waiting lanes and other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ===============================================================================================
Event while a lane waits            Outcome for the waiting lane
=================================== ===============================================================================================
client table write to its client    applies to it if the write was presented in the lane's own cycle or earlier (see above)
mode change of its client           it is handled with the mode change rules as the client's first block of the next cycle
initialization mark of its client   it takes the mark and starts from the initial context with the client's blocks of that cycle
calendar switch or calendar write   none: its client comes from its own cycle's lookup
core reset (``rst_n``)              it is lost with the lane pipeline and leaves no block; the overflow register, the overflow count and the restart marks are cleared
management block in the next cycle  none: management lanes are never tested, never wait and are never dropped, and their responses are as in the sections above
counter read in the next cycle      none: counter reads return the frozen interval
snapshot in the next cycle          its counts go to the interval of the cycle in which it is served
=================================== ===============================================================================================
