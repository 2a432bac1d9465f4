Drop-slot reset crossings
=========================

Each drop channel owns six slots of its port's drop buffer, and both sides use them in
order. In ``drop_assembler`` the slot bookkeeping (``slot``, ``allocated``, ``live`` and
``pending_live``) is reset by ``done_side_rst_n``, the write side of the port's done FIFO
with both resets combined. The rest of each channel (``base``, ``pending``,
``pending_slot``, ``sequence_number``, ``count``), the header writer and the overflow
event are reset by ``rst_core_n``. In ``fabric_tx`` the read indexes, the Gray counts of
cells sent and ``west_live``/``east_live`` are reset by the read side's combined resets,
and the cell schedule by ``rst_fab_n``. ``u_sent_sync_w`` and ``u_sent_sync_e`` bring the
counts back to the core and are reset by the core side's combined resets.

Reset timing
------------

Each side of a done FIFO makes its combined reset in its own ``reset_sync``
(``u_read_rst_at_write`` on ``core_clk``, ``u_write_rst_at_read`` on ``fab_in_clk``).
Before the fix both stages were cleared at once by the combined reset. When one domain
alone was reset, the other side's done-side flops cleared at an arbitrary point of its
clock cycle, and a ``rst_n`` flop sampling them could take the old value, the new value,
or a mix of the two bit by bit. The checks below found two faults that way (see
Findings).

The done FIFOs and the reply FIFO now have both sides ``AT_EDGE``. The first stage is
still cleared at once by the combined reset, but the second stage, which drives the
side's reset, is cleared at once only by the side's own domain reset. Otherwise it takes
the first stage on the next edge. The other domain's reset therefore reaches the side on
the first edge of its clock after it asserts, or on the second if the first stage is
late. The ``rst_n`` flops then take the old next values in the cycle before that edge and
see the side in reset from the next one. A reset of the side's own domain clears both
the side and the capturing flops at once, as before. Releases are synchronous and are
not judged here.

Crossings
---------

``tests/formal/drop_slot_reset/crossings.tcl`` flattens ``inchworm_core`` and lists, for
every clock, the flops whose D or enable cone (through combinational cells only) starts
at a flop of the drop-slot units on another reset net, or at that net itself. The scope
is ``u_drop_assembler_*``, ``u_done_fifo_*``, ``u_sent_sync_*`` and ``u_fabric_tx``, and the
capturing flop may be anywhere on the same clock. ``make drop-slot-crossings`` compares
the list with ``tests/formal/drop_slot_reset/crossings.txt``.

On the fixed RTL the list has 104 rows instead of 100. Each synchronizer's second stage
has its own reset net now (``stage2_rst_n``, the own domain reset in functional mode), so
the 36 rows whose source was the shared ``stage_rst_n`` name ``stage2_rst_n`` instead.
Each side of each done FIFO adds one row, the second stage sampling the first (C5, F6).
The list was regenerated with the same lister and every row is judged below. West and
East are alike and each row stands for both.

.. list-table::
   :header-rows: 1

   * - Row
     - Clock
     - Source (reset)
     - Capturing flops (reset)
     - Crossings
     - Judgement
   * - C1
     - ``core_clk``
     - slot bookkeeping and ``u_sent_sync_w`` (``w_done_side_rst_n``)
     - ``base``, ``pending``, ``pending_j1``, ``pending_slot``, ``sequence_number``,
       ``payload_valid``, ``overflow_event`` (``rst_core_n``)
     - 14
     - source clears at a ``core_clk`` edge in a fabric reset, proved below
   * - C2
     - ``core_clk``
     - the same, and the second stage through ``write_ready`` (``stage2_rst_n``)
     - done FIFO ``storage`` (none)
     - 4
     - no hazard, changed source name
   * - C3
     - ``core_clk``
     - drop assembler and header writer (``rst_core_n``)
     - slot bookkeeping, done FIFO ``write_pointer``, ``write_gray``, ``storage``
       (``w_done_side_rst_n``, none)
     - 14
     - no hazard
   * - C4
     - ``core_clk``
     - ``u_read_rst_at_write`` second stage, through ``write_ready`` (``stage2_rst_n``)
     - done FIFO ``write_pointer``, ``write_gray`` (``w_done_side_rst_n``)
     - 4
     - no hazard, changed source name
   * - C5
     - ``core_clk``
     - ``u_read_rst_at_write`` first stage (``stage1_rst_n``)
     - ``u_read_rst_at_write`` second stage (``stage2_rst_n``)
     - 2
     - new, the synchronizer itself
   * - F1
     - ``fab_in_clk``
     - ``west_index``, ``west_live``, done FIFO read pointer and the net through
       ``read_valid`` (``w_done_side_rst_fab_n``)
     - ``next_source``, ``next_channel``, ``next_index``, ``last_east``, ``reply``
       (``rst_fab_n``)
     - 10
     - source clears at a ``fab_in_clk`` edge in a core reset, proved below
   * - F2
     - ``fab_in_clk``
     - the same (``w_done_side_rst_fab_n``)
     - East read pointer, ``east_index``, ``east_live`` (``e_done_side_rst_fab_n``)
     - 8
     - no hazard, judgement changed
   * - F3
     - ``fab_in_clk``
     - the same (``w_done_side_rst_fab_n``)
     - reply FIFO ``read_pointer``, ``read_gray`` (its read side's combined reset)
     - 4
     - no hazard, judgement changed
   * - F4
     - ``fab_in_clk``
     - the cell schedule (``rst_fab_n``)
     - done-side flops and ``w_sent_count`` (``w_done_side_rst_fab_n``)
     - 12
     - no hazard
   * - F5
     - ``fab_in_clk``
     - ``u_write_rst_at_read`` second stage, through ``read_valid`` (``stage2_rst_n``)
     - the captures of F1 to F3 and the FIFO's own read pointer
     - 30
     - no hazard, changed source name and judgement
   * - F6
     - ``fab_in_clk``
     - ``u_write_rst_at_read`` first stage (``stage1_rst_n``)
     - ``u_write_rst_at_read`` second stage (``stage2_rst_n``)
     - 2
     - new, the synchronizer itself

C3 and F4 are unchanged. A core reset asserts ``rst_core_n`` and, as the write side's own
reset, clears ``w_done_side_rst_n`` at once, so whatever the capturing flop takes in that
cycle is cleared. A fabric reset does the same to F4. C2 can write an entry of the done
FIFO's storage in the cycle the FIFO is emptied, and that entry is written again before
it is read. In C4 the second stage drives ``write_ready`` and is the reset of the flops
it feeds.

F2 and F3 were no hazard because the old RTL asserted the West, East and reply read
sides together. With ``AT_EDGE`` each side has its own synchronizer, so in a core reset
they can assert one edge apart. Both the source and the capturing flop then change only
at ``fab_in_clk`` edges, and the capturing flop is cleared one edge later, so a cycle in
which one FIFO already shows no entry is an ordinary cycle. The harness of F1 lets the
three sides take one or two edges each. F5 changes the same way, since its source is now
cleared either at an edge or by ``rst_fab_n``, which also clears every capturing flop of
F1 to F3.

C5 and F6 are the path that the fix adds on purpose. The first stage clears inside a
cycle and the second stage samples a single bit, so there is no bit-by-bit mix. A late or
metastable sample resolves to 1 or 0 and gives the one or two edges of latency that the
harnesses take.

That leaves C1 and F1, which are the captures the checks hold.

Core side in a fabric reset (C1)
--------------------------------

The captures matter only in the cycle before the done-side flops clear, and only when
that cycle also moves a byte of the channel. After it ``live`` and ``pending_live`` are 0
and the fabric side holds no slot. The core sees the fabric reset through
``u_read_rst_at_write`` and through ``u_sent_sync_w``. Because the sent counts take two
edges through the synchronizer, the cleared count is never seen before the side is in
reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Captures from
     - Inside a cycle (old RTL)
     - At an edge (fixed RTL)
   * - ``base``
     - ``slot``, ``allocated``, sent count, at a first byte
     - the next slot's address, slot 0's, or any mix, unused because no payload word is
       written with ``live`` clear
     - the next slot's address, unused likewise
   * - ``payload_valid``
     - ``live``, at the last byte of a word
     - one payload word written or not
     - the word is written into the slot being packed, which is free, and its next cell
       writes all 14 words
   * - ``pending``, ``pending_slot``, ``pending_j1``
     - ``live``, ``slot``, at the 48th byte
     - a header queued or not, for any mix of the old slot and the last pending slot
     - the header is queued for the cell's own slot and, with ``pending_live`` clear, is
       written during the reset and not handed on
   * - ``sequence_number``
     - ``live``, at the 48th byte
     - s or s+1, bit by bit, independent of ``pending`` (**wrong**)
     - s with the cell pending, so the discarded cell uses its number at its header
   * - ``overflow_event``
     - ``allocated``, sent count, at a first byte
     - one overflow counted or not
     - counted

Fabric side in a core reset (F1)
--------------------------------

``fabric_tx`` samples the done FIFO heads once a cell, at byte 52 of the cell on the pins
(``decide``). If a side's reset takes effect at the edge that ends a ``decide`` cycle,
the old values pop the head and choose its cell, which is then sent as a cell in flight
would be. ``west_live`` is cleared, so the cell is not counted and the core's counts,
also cleared, stay in step. If the reset takes effect one edge earlier, the FIFO shows no
entry at ``decide`` and its waiting cells are lost. Both are what the interface document
allows. With the sides a cycle apart, ``decide`` can see West empty while East still
offers a cell, and then takes East or a reply, which is the choice for an empty West FIFO.
The mixes of the old RTL (``next_source`` from the new choice while ``next_channel`` and
``next_index`` keep the cell on the pins) no longer occur.

Checks
------

``drop_assembler`` and ``fabric_tx`` are checked as they are in ``rtl/``. In the sby
script the capturing flops become ports (``expose -evert-dff``) and the harness holds
them. Two instances share every input and the held values. ``u_old`` sees the done-side
flops and the FIFO outputs as they are, and ``u_new`` sees them in reset, so their D
outputs are the old and the new next values. The held flops are exactly the capturing
flops of C1 and F1.

By default the harnesses model the fixed RTL. The side's reset falls at a clock edge and
the held flops take the old next value in every cycle. With ``ASYNC_ASSERT`` they model
the old RTL: in the cycle the reset asserts each held bit takes the old or the new value
by a free choice (``$anyseq``). The ``*_async`` tasks use it, and the sequence and choice
properties must fail there, which shows that they see the fault.

``drop_slot_reset.sv`` runs ``drop_assembler`` with two channels. The core reset is low
in the first cycle only. Fabric resets come at any cycle after it and last 16 cycles or
more. In the chip the done side stays in reset for at least 66 core cycles (the 64 of
``reset_ctrl`` and two synchronizer edges), so every reset of the chip is a trace of the
model. The fabric reset input is free and nothing else in the harness sees the fabric
domain, so the one or two edges that the core takes to see it need no state of their own.
The fabric side takes each channel's handed cells in slot order from index 0 and frees
the oldest at any later cycle. The properties, in every cycle:

* ``held`` is at most six and equals the cells in flight, plus the cell being packed
  (``live`` with a count above zero), plus ``pending_live``, so no slot leaks or is
  counted twice.
* No buffer write falls in a slot that the fabric side may still read, and every write is
  below word 168.
* A cell handed on (``done_write``) has its header in the slot that the fabric side reads
  next.
* No header is pending when a fabric reset ends.
* With ``SEQUENCE_CHECK``, each channel's ``sequence_number`` plus ``pending`` equals the
  cells ended since the channel was enabled, so each cell uses one number. This check
  takes configuration requests 16 cycles apart or more (see Not checked).

The proofs are k-induction of depth 14, with the invariants of the earlier bit-by-bit
proof:

* ``u_new`` holds the same counts, byte register and header state as ``u_old``.
* ``slot`` is one behind the handed index plus the cells being packed and waiting.
* A waiting header has the handed index as its slot.
* A channel's next cell has fewer than 12 bytes while its header waits.
* ``base`` and every payload word belong to the cell being packed, or word 13 to the cell
  just ended.
* Ten cycles into a fabric reset no header is pending and the header writer is idle.

``fabric_tx_reset.sv`` runs ``fabric_tx`` with free FIFO heads (channels 0 to 5), free
entries at read pointer 0 and core resets at any cycle after the first. The West, East
and reply read sides each assert one or two edges after the core reset, by a free choice
per side, and release together 54 cycles after it. A drop cell loaded at ``read_next``
must be the one that the old values chose at the preceding ``decide``, and a reply must
be the old choice with the old data. The ``duplicate`` cover asks for a West cell loaded
again right after itself although no entry chose it. sby reports FAIL for a cover it
cannot reach, which is the expected result on the fixed RTL.

The crossing list's self-test runs the lister on ``crossing_bad.v``, one flop on
``side_rst_n`` sampled by a flop on ``rst_n``, and must see exactly that row.
``live_kept.patch`` makes the done-side reset set ``live``, so that the cell being packed
keeps its slot through a fabric reset, and the slot proof must fail on it. ``reach`` must
find a fabric reset at the 48th byte of a live cell followed after the reset by a cell
handed on.

Results
-------

Every target was run from a clone of commit da8e031 with these changes, at most two
side by side, on a machine shared with other long runs. The times are of the last run.
``sequence_async`` took 100 s in an earlier run and 155 s in the last. The old timing is
the same harness with ``ASYNC_ASSERT``.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
     - Old timing
     - Edge timing
   * - ``slots``
     - slot accounting, writes outside busy slots, handed header, no header at release
     - PASS, k-induction depth 14, 4 s
     - PASS, k-induction depth 14, 2 s
   * - ``sequence``
     - one sequence number per cell
     - FAIL at step 50 (60-step bounded run), 155 s
     - PASS, k-induction depth 14, 3 s
   * - ``choice``
     - the cell loaded is the one the old values chose
     - FAIL at step 4 (12-step bounded run), under 1 s
     - PASS, k-induction depth 4, under 1 s
   * - ``duplicate`` cover
     - a drop cell sent twice
     - reached at step 60, 6 s
     - not reached in 64 steps (sby FAIL, expected), 5 s
   * - ``reach``
     - reset at the end of a live cell, then a cell handed on
     - not run
     - reached at step 116 (``abc bmc3``), 211 s
   * - ``slots`` with ``live_kept.patch``
     - slot accounting
     - not run
     - FAIL at step 3, 1 s

The cover alone is bounded, to 64 steps. Its condition contradicts the ``choice``
property (a West cell loaded equal to the previous one while the choice differs), so the
``choice`` proof rules it out at any depth. In the ``reach`` trace the done-side reset
asserts at the end of step 49, the side leaves reset at step 66 and a cell is handed on
at step 116.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Result
     - Time
   * - ``make drop-slot-crossings``
     - crossing list against the judged one
     - 104 rows, equal
     - 101 s
   * - ``make prove-drop-slot-reset``
     - ``slots``, ``sequence``, ``choice`` at the edge, all k-induction
     - three proofs, PASS
     - 6 s
   * - ``make prove-drop-slot-sequence``, ``make prove-drop-slot-choice``
     - ``sequence`` and ``choice`` alone (prerequisites of the above)
     - two proofs, PASS
     - 4 s
   * - ``make cover-drop-slot-duplicate``
     - ``duplicate`` at the edge, 64 steps
     - unreached, FAIL as expected
     - 5 s
   * - ``make prove-drop-slot-reset-selftest``
     - bad input, ``live_kept.patch``, ``reach``, ``slots_async``, ``sequence_async``,
       ``choice_async``, ``duplicate_async``
     - one row, FAIL at step 3, FAIL at step 116, PASS, FAIL at step 50, FAIL at step 4,
       reached at step 60, all as expected
     - 381 s

.. code-block:: text

   drop_assembler -, task sequence: sby status PASS, expected PASS
   fabric_tx -, task choice: sby status PASS, expected PASS
   summary: successful proof by k-induction.
   drop_assembler -, task slots: sby status PASS, expected PASS
   summary: unreached cover statements:
   fabric_tx -, task duplicate: sby status FAIL, expected FAIL
   fabric_tx -, task choice_async: sby status FAIL, expected FAIL
   fabric_tx -, task duplicate_async: sby status PASS, expected PASS

``sequence_uniform`` and ``choice_uniform`` are gone. They took all held bits from one
side, old or new, and the edge timing is the case with all bits old, now proved without
that restriction on the rest of the model.

Findings
--------

Both faults found on the old timing are removed by the fix, as far as these models
reach.

* **A sequence number could go unused in a fabric reset.** With the reset inside the
  cycle of the 48th byte of a live cell, ``pending`` and ``sequence_number`` captured
  independently. In the ``sequence_async`` trace a cell of channel 1 ends at step 49 as the
  reset asserts. At step 50 ``pending`` is 1 (old) and the number is 1 (new), so the
  discarded cell uses two numbers. The earlier run of the same check showed the opposite
  mix, with no number used. With the edge timing both take the old value, and the
  ``sequence`` proof holds.
* **The egress could load a drop cell that no done entry chose, in a core reset.** In the
  ``choice_async`` trace the reset asserts at the first ``decide`` (step 3) with a reply at
  the head. The reply source is loaded at step 4, but the data is the value held from
  before (0 instead of 0x80000000000000). In the ``duplicate_async`` trace West channel 0
  slot 0 is loaded at step 4, a reset asserts at the next ``decide`` (step 59) as West
  channel 1 slot 0 is chosen, ``next_channel`` keeps 0, and channel 0 slot 0 is loaded
  again at step 60. With the edge timing ``choice`` is proved and the cover is not
  reached.

Not checked
-----------

* The reply checks of the record Reset crossings of the core read
  ``fabric_tx_reset.sv``. Run from the same clone with its own files unchanged,
  ``reply_uniform`` passes (k-induction) and the open ``reply`` check, which failed on the
  old RTL, now passes its 12-step bounded run, because both take the edge timing by
  default. That record's results for the reply path must be read with this in mind.
* The harnesses take the one or two edges of latency as given. The resolution time of the
  second stage, which drives the side's reset and ``write_ready`` or ``read_valid`` in the
  cycle it changes, is not analysed, and neither is the reset tree delay that follows it.
* The harness has two drop channels. The other four are the same logic, but the header
  writer's wait with six channels queued is not covered. The proofs are on the RTL with a
  cycle-based reset, and a flop that settles to neither value is not modelled.
* The sequence property needs configuration requests 16 cycles apart. Without that a
  bounded run failed at step 52 with no reset involved: a disable and an enable of
  channel 0 in the two cycles after its 48th byte restart the numbers while its header
  still waits. ``config_ctrl`` issues requests at least four cycles apart, and a header
  can wait longer when other channels are queued, so this may be reachable in the chip. It
  is not a reset crossing and was not rerun.
* Rows C2 to C5 and F2 to F6 are judged by reasoning only. Releases and every crossing
  outside the listed units are not judged here.
