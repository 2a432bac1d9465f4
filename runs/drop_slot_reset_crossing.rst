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

A combined reset asserts at once in both clocks. When the fabric domain alone is reset
(a fabric ``RESET``), the done-side flops of the core clear at an arbitrary point of a
``clk_core`` cycle while the ``rst_core_n`` flops keep running. When the core alone is
reset, the same happens to the fabric side's done-side flops in a ``clk_fab`` cycle. A
``rst_n`` flop that samples a function of the clearing flops in that cycle can take the
old value, the new value, or a mix of the two bit by bit. Releases are synchronous and
are not judged here.

Crossings
---------

``tests/formal/drop_slot_reset/crossings.tcl`` flattens ``inchworm_core`` and lists, for
every clock, the flops whose D or enable cone (through combinational cells only) starts
at a flop of the drop-slot units on another reset net, or at that net itself. The scope
is ``u_drop_assembler_*``, ``u_done_fifo_*``, ``u_sent_sync_*`` and ``u_fabric_tx``; the
capturing flop may be anywhere on the same clock. ``make drop-slot-crossings`` compares
the list with ``tests/formal/drop_slot_reset/crossings.txt``, 100 rows, grouped here.
West and East are alike and each row stands for both.

.. list-table::
   :header-rows: 1

   * - Row
     - Clock
     - Source (reset)
     - Capturing flops (reset)
     - Source reset alone in
   * - C1
     - ``core_clk``
     - slot bookkeeping and ``u_sent_sync_w`` (``w_done_side_rst_n``)
     - ``base``, ``pending``, ``pending_j1``, ``pending_slot``, ``sequence_number``,
       ``payload_valid``, ``overflow_event`` (``rst_core_n``)
     - a fabric reset
   * - C2
     - ``core_clk``
     - the same, the net through ``write_ready``, and the synchronizer's stages
     - done FIFO ``storage`` (none)
     - a fabric reset
   * - C3
     - ``core_clk``
     - drop assembler and header writer (``rst_core_n``)
     - slot bookkeeping, done FIFO ``write_pointer``, ``write_gray``, ``storage``
       (``w_done_side_rst_n``, none)
     - never: a core reset asserts both
   * - C4
     - ``core_clk``
     - ``u_read_rst_at_write`` stages, through ``write_ready``
     - done FIFO ``write_pointer``, ``write_gray`` (``w_done_side_rst_n``)
     - never: the stages drive that reset
   * - F1
     - ``fab_in_clk``
     - ``west_index``, ``west_live``, done FIFO read pointer and the net through
       ``read_valid`` (``w_done_side_rst_fab_n``)
     - ``next_source``, ``next_channel``, ``next_index``, ``last_east``, ``reply``
       (``rst_fab_n``)
     - a core reset
   * - F2
     - ``fab_in_clk``
     - the same (``w_done_side_rst_fab_n``)
     - East read pointer, ``east_index``, ``east_live`` (``e_done_side_rst_fab_n``)
     - never: a core or fabric reset asserts both
   * - F3
     - ``fab_in_clk``
     - the same (``w_done_side_rst_fab_n``)
     - reply FIFO ``read_pointer``, ``read_gray`` (its read side's combined reset)
     - never: a core or fabric reset asserts both
   * - F4
     - ``fab_in_clk``
     - the cell schedule (``rst_fab_n``)
     - done-side flops and ``w_sent_count`` (``w_done_side_rst_fab_n``)
     - never: a fabric reset asserts both
   * - F5
     - ``fab_in_clk``
     - ``u_write_rst_at_read`` stages, through ``read_valid``
     - the captures of F1 to F3
     - as F1 to F3

Rows C3, C4, F2, F3 and F4 are no hazard. The source's reset also asserts the capturing
flop's reset, within the same cycle, so whatever the flop takes in that cycle is cleared.
In C4 and F5 a synchronizer's output gates ``write_ready`` or ``read_valid``, which is
the same net as the reset of the flops it feeds. C2 can write an entry of the done FIFO's
storage in the cycle the FIFO is emptied, and that entry is written again before it is
read. That leaves C1 and F1.

Core side in a fabric reset (C1)
--------------------------------

The captures happen only in the cycle the reset asserts, and only when that cycle also
moves a byte of the channel. After it the done-side flops are cleared, so ``live`` and
``pending_live`` are 0 and the fabric side holds no slot.

.. list-table::
   :header-rows: 1

   * - Register
     - Captures from
     - Old, new, mixed
     - After the reset
   * - ``base``
     - ``slot``, ``allocated``, sent count, at a first byte
     - the next slot's address, slot 0's, or any mix
     - unused: with ``live`` clear no payload word is written, and the next allocation
       writes ``base`` and ``live`` together
   * - ``payload_valid``
     - ``live``, at the last byte of a word
     - one payload word written or not, in the slot being packed
     - harmless: the fabric side is in reset and the slot is free; its next cell writes
       all 14 words
   * - ``pending``, ``pending_slot``, ``pending_j1``
     - ``live``, ``slot``, at the 48th byte
     - a header queued or not, for any mix of the old slot and the last pending slot
     - harmless: ``pending_live`` is clear, so the header goes to a slot of the channel
       during the reset and is not handed on; it is written within a few cycles
   * - ``sequence_number``
     - ``live``, at the 48th byte
     - s (cell pending, number used at its header) or s+1, bit by bit
     - **wrong**, see Findings
   * - ``overflow_event``
     - ``allocated``, sent count, at a first byte
     - one overflow counted or not
     - acceptable: the cell is discarded either way, and ``DROP_OVERFLOW`` may or may
       not count it

The slot counters themselves restart from zero on both sides, and no ``rst_core_n`` flop
feeds back into them in the reset cycle, so no slot leaks or overlaps once the reset ends.
The slot proof below covers every mix.

Fabric side in a core reset (F1)
--------------------------------

``fabric_tx`` samples the done FIFO heads once a cell, at byte 52 of the cell on the
pins (``decide``). If the core reset asserts in that cycle, the old values pop the head
and choose its cell, which is then sent, as a cell in flight would be. The new values see
both FIFOs empty and choose no drop cell, and the waiting cells are lost. Both are what
the interface document allows. ``west_live`` is cleared, so the cell sent is not counted
and the core's counts, also cleared, stay in step.

A mix is not allowed. ``next_source`` can take the old West choice while ``next_channel``
and ``next_index`` keep their values, which name the cell on the pins. The same cell is
then sent again, with its own header and HEC. Other mixes load an older cell of a
channel (an earlier sequence number) or a slot that no cell of that channel uses, and a
reply can leave with a mix of the old and the next reply's tag and data. After a core
reset every drop channel is disabled, and no configuration request is read before the
connection tables are cleared, about 320 core cycles in all. The extra cell is read
within 56 fabric cycles, so the buffer is not written under it. At most one cell is
affected per core reset, and only when the reset asserts in a ``decide`` cycle.

Checks
------

``drop_assembler`` and ``fabric_tx`` are checked as they are in ``rtl/``. In the sby
script the capturing flops become ports (``expose -evert-dff``) and the harness holds
them. Two instances share every input and the held values: ``u_old`` sees the done-side
flops and the FIFO outputs as they are, and ``u_new`` sees them in reset, so their D
outputs are the old and the new next values. In the cycle the reset asserts each held
bit takes one or the other by a free choice (``$anyseq``), and in every other cycle the
old one. The held flops are exactly the capturing flops of rows C1 and F1. With
``UNIFORM_CAPTURE`` all bits take the same choice, which is the reset landing just
before or just after the clock edge.

``drop_slot_reset.sv`` runs ``drop_assembler`` with two channels. The core reset is low
in the first cycle only. Fabric resets come at any cycle after it and last 16 cycles or
more. In the chip the done side stays in reset for at least 66 core cycles (the 64 of
``reset_ctrl`` and two synchronizer edges), so every reset of the chip is a trace of the
model. The fabric side takes each channel's handed cells in slot order from index 0 and
frees the oldest at any later cycle. The properties, in every cycle:

* ``held`` is at most six and equals the cells in flight, plus the cell being packed
  (``live`` with a count above zero), plus ``pending_live``, so no slot leaks or is
  counted twice;
* no buffer write falls in a slot that the fabric side may still read, and every write is
  below word 168;
* a cell handed on (``done_write``) has its header in the slot that the fabric side reads
  next;
* no header is pending when a fabric reset ends;
* with ``SEQUENCE_CHECK``, each channel's ``sequence_number`` plus ``pending`` equals the
  cells ended since the channel was enabled, so each cell uses exactly one number. This
  check takes configuration requests 16 cycles apart or more (see Not checked).

The proofs are k-induction of depth 14. Induction also needs these invariants, which are
proved with the properties: ``u_new`` holds the same counts, byte register and header
state as ``u_old``; ``slot`` is one behind the handed index plus the cells being packed and
waiting; a waiting header has the handed index as its slot; a channel's next cell has
fewer than 12 bytes while its header waits; ``base`` and every payload word belong to the
cell being packed, or word 13 to the cell just ended; and ten cycles into a fabric reset
no header is pending and the header writer is idle.

``fabric_tx_reset.sv`` runs ``fabric_tx`` with free FIFO heads (channels 0 to 5), free
entries at read pointer 0 and core resets at any cycle after the first. A drop cell loaded
at ``read_next`` must be the one that the old values chose at the preceding ``decide``,
and a reply must be the old choice with the old data.

The crossing list's self-test runs it on ``crossing_bad.v``, one flop on ``side_rst_n``
sampled by a flop on ``rst_n``, and must see exactly that row. ``live_kept.patch`` makes
the done-side reset set ``live``, so that the cell being packed keeps its slot through a
fabric reset; the slot proof must fail on it. ``reach`` must find a fabric reset asserting
at the 48th byte of a live cell, followed after the reset by a cell handed on; it does at
step 116 (reset at step 49, released at step 66).

Each target was run twice, at the commit and again from a clean clone of it, with the
four targets side by side (one solver thread each). Times are of the whole target:

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Result
     - Time
   * - ``make drop-slot-crossings``
     - crossing list against the judged one
     - 100 rows, equal
     - 125 s, 71 s
   * - ``make prove-drop-slot-reset``
     - ``slots`` bit by bit, ``sequence_uniform``, ``choice_uniform``, all k-induction
     - three proofs, PASS
     - 7 s, 8 s
   * - ``make prove-drop-slot-reset-selftest``
     - bad input, ``live_kept.patch`` on ``slots``, ``reach`` (``abc bmc3``, 140 steps)
     - one row; FAIL at step 3; FAIL at step 116, as expected
     - 219 s, 294 s
   * - ``make prove-drop-slot-sequence``, ``make prove-drop-slot-choice``,
       ``make cover-drop-slot-duplicate``
     - ``sequence`` (60 steps), ``choice`` (12 steps), ``duplicate`` cover (64 steps)
     - FAIL at step 50; FAIL at step 4; reached at step 60
     - 138 s, 164 s

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   drop_assembler -, task slots: sby status PASS, expected PASS
   drop_assembler tests/formal/drop_slot_reset/live_kept.patch, task slots: sby status FAIL, expected FAIL

Other set-ups tried:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Result
   * - slot properties, ``abc pdr``, bit by bit, twice
     - no result after about 7 and 4 minutes, stopped
   * - sequence property, ``abc pdr``, uniform
     - no result after about 15 minutes, stopped
   * - slot properties, ``abc bmc3``, 110 steps from reset, bit by bit
     - PASS (bounded) in 154 s
   * - the ``sequence_uniform`` proof with requests at any pace
     - induction counterexample; a bounded run then fails at step 52 (see Not checked)

The first two targets expect the properties to hold, so they fail on the RTL and stay
as open misses; the cover target passes when it reaches the cell sent twice. Run again
side by side from the project's checkout after the merge, the six targets gave the same
results: the crossing list equal (132 s), the three proofs PASS (12 s), the self-test as
expected (286 s), ``sequence`` failing at step 50 (159 s), ``choice`` at step 4 (1 s),
and the cover reached at step 60 (12 s).

Findings
--------

* **A sequence number can go unused in a fabric reset.** When the reset asserts in the
  cycle of the 48th byte of a live cell, ``pending`` and ``sequence_number`` capture
  independently. In the trace of ``sequence`` a cell of channel 1 ends at step 49 as the
  reset asserts. At step 50 ``pending`` is 0 (new) and ``sequence_number`` is 0 (old), so
  the discarded cell uses no number and the next cell carries it; the far end loses a
  cell and sees no gap. With ``pending`` old and the number new, two numbers are used.
  Bit by bit the number can take any mix of s and s+1 (from 0x00FF, anything from 0x0000
  to 0x01FF), so numbers can jump ahead or repeat. The plan (section Resets) has the
  discarded cell use its number.
* **The egress can load a drop cell that no done entry chose, in a core reset.** In the
  trace of ``choice`` the reset asserts at the first ``decide`` (step 3) with both FIFOs
  holding a cell. The old values choose East channel 5 slot 0, and the loaded cell is East
  channel 1 slot 0, a bit-by-bit mix of channel 5 and the channel held from before. The
  ``duplicate`` cover shows the worst case. West channel 2 slot 0 is loaded at step 4, the
  reset asserts at the next ``decide`` (step 59) with West channel 2 slot 1 at the head,
  ``next_index`` keeps 0, and channel 2 slot 0 is loaded again at step 60, so the same
  cell leaves twice. The interface document (section Egress) has the cells of a channel
  leave in sequence order.

Both are in the frozen RTL and stay open. One way to remove them is to make the combined
resets of these flops assert synchronously as well (through the two stages that already
release them), so that the capturing flops never see them change inside a cycle. That
has not been tried.

Whole core
----------

The same lister with the scope widened to every flop of ``inchworm_core``
(``CROSSING_SCOPE="*"``, the other settings as in ``make drop-slot-crossings``) lists
399 crossings in 4 min 11 s, the 100 above among them. Grouped by the FIFO whose reset
the source flop or net belongs to:

.. list-table::
   :header-rows: 1

   * - Source
     - Crossings
   * - ingress FIFO (``ingress_read_rst_n``, ``ingress_write_rst_n`` and its stages)
     - 83
   * - West and East receive FIFOs (``w_rx_side_rst_n``, ``e_rx_side_rst_n`` and their stages)
     - 102
   * - West and East transmit FIFOs (``w_tx_side_rst_n``, ``e_tx_side_rst_n`` and their stages)
     - 66
   * - done FIFOs (judged above)
     - 74
   * - reply FIFO
     - 22
   * - the domain resets themselves (``rst_core_n``, ``rst_fab_n``, ``rst_line_w_n``, ``rst_line_e_n``)
     - 52

Every Gray-pointer FIFO has the same structure as the done FIFOs, so a reset of one side
asserts the other side's combined reset inside a cycle of its clock there too. The other
299 rows are judged in the record Reset crossings of the core.

Not checked
-----------

* The harness has two drop channels; the other four are the same logic, but the header
  writer's wait with six channels queued is not covered. The proofs are on the RTL with a
  cycle-based reset, and a flop that settles to neither value is not modelled.
* The sequence property needs configuration requests 16 cycles apart. Without that a
  bounded run (``abc bmc3``) fails at step 52, with no reset involved: a disable and an
  enable of channel 0 in the two cycles after its 48th byte restart the numbers while its
  header still waits, so that cell carries number 0 and the next one number 1.
  ``config_ctrl`` issues requests at least four cycles apart, and a header can wait longer
  when other channels are queued, so this may be reachable in the chip. It is not a reset
  crossing and was not pursued.
* Rows C2 to C4 and F2 to F5 are judged by reasoning only. Releases and every crossing
  outside the listed units are not judged.
