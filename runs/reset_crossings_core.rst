Reset crossings of the core
===========================

Every Gray-pointer FIFO of the core resets as a whole. A reset of one side asserts the
other side's combined reset at once, inside a cycle of that side's clock, while that
side's own domain reset stays high. The crossing lister of the drop-slot record, run on
all of ``inchworm_core`` (``make reset-crossings``), lists 399 rows. The 100 of the drop
path are judged in the drop-slot record. Here we judge the other 299, grouped by FIFO.

In every group the combined reset asserts together with the source domain's own reset,
so rows whose capturing flop is on the combined reset, the FIFO's own stages or the
source domain's reset are no hazard. Storage entries (no reset) written in the
assertion cycle are written again after the reset before they are read, because both
pointers restart at 0. What remains are the ``rst_core_n``, ``rst_fab_n`` or line
flops of the other side that sample the FIFO's outputs in that cycle.

Checks
------

The checks follow the drop-slot harnesses. The capturing flops become ports
(``expose -evert-dff``), ``u_old`` sees the FIFO outputs as they are and ``u_new`` sees
them in reset (no entry, the entry at read pointer 0, cleared counts), and each held
bit takes the old or new next value by a free choice in the assertion cycle. With
``UNIFORM_CAPTURE`` all bits take the same choice. Alias wires of a captured register
are hidden before ``expose`` (``rename -hide``), so that every exposed flop is held by
the harness. The ``add_steer`` model starts after the clear sweep (``clearing`` held
low) and reads free table data, the same for both units.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
     - Bit by bit
     - Uniform (or legal host)
   * - ``add_steer`` ``cells``
     - a cell stored by the add channels (last word) had words 0 to 12 in order, with
       no abort since its header
     - FAIL at step 58 (35 s)
     - PASS, bounded to 80 steps (after the alias fix, see Not checked)
   * - ``add_steer`` ``counts``
     - ``HEADER_ERRORS``, ``UNKNOWN_CELLS``, ``SHORT_CELLS`` step by one at most
     - FAIL at step 4 (1 s)
     - PASS, bounded to 40 steps (30 s)
   * - ``ring_path`` ``frame``
     - the transmit frame position is a frame position
     - FAIL at step 3 (1 s)
     - PASS, k-induction (1 s)
   * - ``ring_path`` ``flip``
     - ``flip`` pulses exactly when ``flipped`` rises
     - FAIL at step 3 (1 s)
     - PASS, k-induction (1 s)
   * - ``ring_path`` ``bytes``
     - a dropped byte is the byte received three cycles before
     - FAIL at step 5 (2 s)
     - PASS, k-induction (2 s)
   * - ``config_ctrl`` ``queue``, ``discards``
     - at most two requests queued, each one the request presented, and
       ``REQUEST_DISCARDS`` steps by one at most
     - FAIL at step 9 (2 s, 1 s)
     - ``queue_legal`` (host at most four outstanding): PASS, bounded to 30 steps (44 s)
   * - ``fabric_tx`` ``reply`` (no drop cells)
     - a reply sent is the one chosen, with its data
     - FAIL at step 4 (1 s)
     - PASS, k-induction

The self-tests fail as they must: ``flip_without_slip.patch`` (the flip is suppressed
in a cycle with ``tx_slip``) fails ``flip_uniform`` at step 3, and
``count_by_two.patch`` (``HEADER_ERRORS`` counts by two) fails ``counts_uniform``.
Bounded passes are not proofs.

Ingress FIFO (fabric to core)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - read side and stages (``ingress_read_rst_n``), 60 rows
     - ``add_steer``: entry register, parser, request fields, counters, cell words to
       the add channels (``rst_core_n``)
     - a fabric reset
     - **faults**
     - ``cells``, ``counts``
   * - the same, into ``read_pointer``, ``read_gray``
     - FIFO read side (``ingress_read_rst_n``)
     - never: the stages drive that reset
     - no hazard
     - reasoning
   * - write side and stages (``ingress_write_rst_n``), 23 rows
     - ``fabric_rx`` delineation, write slot, ``level``, ``fab_in_ready`` (``rst_fab_n``)
     - a core reset
     - harmless
     - reasoning

In ``fabric_rx`` every captured register except ``crc`` and ``cell_type`` is cleared by
the synchronous ``!ingress_side_rst_n`` branch in the next cycle, and the side reset
stays low for the whole core reset. ``crc`` and ``cell_type`` are loaded again at the
next ``soc``. ``fab_in_ready`` can stay high for one more cycle, which is the same as the
reset coming a cycle later.

In ``add_steer`` two mixes outlive the reset. In the ``cells`` trace the last word of an
add cell is loaded as the reset asserts (step 57). ``out_valid`` and ``cell_last`` take
the load, ``cell_word_index`` takes 8 (a mix of 12 and 11), ``in_cell``, ``sending`` and
``sent`` are cleared and ``cell_abort`` stays low, so the add channels store a cell whose
last word is a mix of words 11 and 12 and play it. In the ``counts`` trace an
unknown-type event is taken as the reset asserts, and ``UNKNOWN_CELLS`` goes from 1 to 3.
From 0x00FF a mix can give anything from 0x0000 to 0x01FF.

West and East receive FIFOs (line to core)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - core side and stages (``w_rx_side_rst_n``, ``e_rx_side_rst_n``), 94 rows
     - ``ring_path``: ``position_*``, ``flip``, ``flipped``, ``t1_*``, ``r1_*``,
       ``aligned``, ``frame_seen``, ``idle_count``, ``stream_lost``, ``slip_frame``,
       ``u_side_sync`` (``rst_core_n``)
     - a line reset
     - **faults**
     - ``frame``, ``flip``, ``bytes``
   * - the same, into ``next_row``, ``next_column``, ``next_timeslot``, read pointer
     - ``line_rx`` core side (the side reset)
     - never: the stages drive that reset
     - no hazard
     - reasoning
   * - line side and stages, 8 rows
     - write pointer, ``write_gray``, ``storage`` (the side reset, none)
     - never, or storage written again before read
     - no hazard
     - reasoning

``u_side_sync`` is a two-flop synchronizer of the side reset and takes old or new by
design. ``aligned``, ``frame_seen``, ``idle_count`` and ``stream_lost`` are single bits or
are set again within a few cycles while the stream is absent. Three mixes outlive the
reset:

* The transmit frame position can take a mix of the received position and its own
  (``frame`` trace: column 91, from 2 and 89). The opposite transmit frame then jumps
  instead of running on at its last phase, and a column above 89 or a timeslot above 11
  runs outside the frame for up to a row.
* ``flipped`` can be set without ``flip`` (``flip`` trace, a swap armed and a C1 taken as
  the reset asserts). The direction never flips, ``switch_ctrl`` waits for it in
  ``ARMED``, and the tables stay busy, so table writes and ``VALIDATE`` get ``BUSY`` until
  a core reset. The other mix flips the bank and leaves ``flipped`` clear, so the
  direction flips back at its next C1 unless the other direction completes the swap
  first.
* ``r1_valid`` can take the byte while ``r1_data`` takes the entry at read pointer 0
  (``bytes`` trace: 0x00 dropped in place of 0x80). The drop channel, which a line reset
  does not reset, packs a byte that was never received, and a pass timeslot can carry it.

West and East transmit FIFOs (core to line)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - core side and stages (``w_tx_side_rst_n``, ``e_tx_side_rst_n``), 48 rows
     - ``ring_path``: ``tx_blocked``, ``slip_pending``, ``slip_frame``, ``slip_event``,
       ``tx_level_q``, ``t1_write`` to ``tx_write``, ``u_side_sync`` (``rst_core_n``)
     - a line reset
     - harmless
     - reasoning
   * - the same, into ``flush_request``, write pointer, ``storage``
     - ``line_tx`` core side (the side reset, none)
     - never
     - no hazard
     - reasoning
   * - line side stages, 18 rows
     - ``running``, ``draining``, ``flushed``, ``underrun_toggle``, transmit pins, read
       pointer (``line_side_rst_n``)
     - never: the stages drive that reset
     - no hazard
     - reasoning

The write bits only reach the FIFO while it refuses writes, and the overflow test reads
the live level, which is zero in reset. ``tx_level_q`` is sampled again every cycle. The
slip flags are single bits, and either value is what a slip just before the reset would
give, so at most the pass timeslots carry AIS for one more frame after the port
restarts. ``TX_SLIP`` is raised only if a slip was being detected in that cycle.

Reply FIFO (core to fabric)
---------------------------

.. list-table::
   :header-rows: 1

   * - Source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - write side and stages (``reply_write_rst_n``), 16 rows
     - ``config_ctrl``: ``slot0``, ``slot1``, ``count``, ``state``, ``soft_reset``,
       ``irq_status``, ``request_discards`` (``rst_core_n``)
     - a fabric reset
     - **fault**, only with a host over four outstanding
     - ``queue``, ``discards``, ``queue_legal``
   * - read side and stages, 6 rows
     - ``fabric_tx`` ``next_source``, ``reply`` (``rst_fab_n``); read pointer
     - a core reset
     - **fault** (as the egress finding of the drop-slot record)
     - ``reply``

In ``REPLY`` the reply FIFO is never full, so ``reply_done`` is the same old and new, and
only ``accept`` differs: old discards a request when four replies are pending, new
accepts it. The host may keep four outstanding, and then ``queue_legal`` holds. With a
fifth request, the ``queue`` trace queues a request with opcode 0x07, a mix of the SWAP
sent (tag 0xC0) and the old ``slot1``, and ``discards`` takes ``REQUEST_DISCARDS`` from 1
to 3. On the fabric side the ``reply`` trace sends a reply whose tag and data are the
new zeros while ``next_source`` took the old reply choice (tag 0x80 expected).

Domain resets as sources
------------------------

.. list-table::
   :header-rows: 1

   * - Source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_line_w_n``, ``rst_line_e_n``, 24 rows
     - FIFO pointers, ``framed``, ``flush_request`` (combined resets), ``storage``
     - never: the domain reset asserts the combined reset
     - no hazard
     - reasoning
   * - ``rst_core_n``, 2 rows
     - ``u_reset_ctrl`` ``hold_count``, ``domain_rst_n`` (``rst_control_n``)
     - a core soft reset
     - no hazard
     - reasoning

A core soft reset is launched by ``reset_ctrl`` at a ``core_clk`` edge, so
``rst_core_n`` falls a fixed delay after that edge and the next edge samples the cleared
``soft_reset``. The pad reset asserts ``rst_control_n`` as well. That the clear path
settles within a cycle is a timing question and is not checked here.

Findings
--------

All faults are in the frozen RTL and stay open. As for the drop path, asserting the
combined resets through the synchronizer stages would remove them. That has not been
tried.

* **A fabric reset can store a mixed add cell** (``add_steer``, ``cells``).
* **A fabric reset can corrupt the ingress counters** (``add_steer``, ``counts``).
* **A line reset can make the opposite transmit frame jump** (``ring_path``, ``frame``).
* **A line reset during an armed swap can leave the tables busy for good**, or flip a
  direction twice (``ring_path``, ``flip``).
* **A line reset can drop a byte that was never received** (``ring_path``, ``bytes``).
* **A fabric reset with a fifth outstanding request can queue a request never sent and
  corrupt ``REQUEST_DISCARDS``** (``config_ctrl``).
* **A core reset can send a reply with a mixed tag and data** (``fabric_tx``, ``reply``).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - lister on ``inchworm_core`` with ``CROSSING_SCOPE="*"``, the command of
       ``make reset-crossings``
     - 399 rows, stored in the crossing list
     - 4 min 19 s
   * - ``prove-reset-crossings`` tasks, run one by one
     - six PASS (four k-induction, two bounded), ``cells_uniform`` not valid
     - 30 s, 1 s, 1 s, 2 s, 44 s, under 1 min
   * - ``prove-reset-crossings-selftest`` tasks
     - FAIL and FAIL, as expected
     - under 1 min
   * - ``prove-reset-crossings-open`` tasks
     - eight FAIL
     - 1 s to 34 s each

Not checked
-----------

* The four make targets were then run from the project's checkout, side by side:
  ``make reset-crossings`` gave the committed 399 rows (264 s);
  ``make prove-reset-crossings`` passed all seven tasks (392 s), ``cells_uniform`` among
  them as a bounded run of 80 steps after the alias fix, so it is no proof;
  ``make prove-reset-crossings-selftest`` failed both patches as it must (3 s); and
  ``make prove-reset-crossings-open`` failed all eight bit-by-bit tasks (40 s), which
  stay as the open faults above.
* The transmit FIFO rows, the ``fabric_rx`` rows and the domain-reset rows were judged by
  reasoning only. The consequences of ``flipped`` in ``switch_ctrl``, and of a mixed cell
  in ``tsi``, are reasoned from the RTL and were not checked.
* The models use free table data and free received positions within the frame, and a
  reset of 8 cycles. A flop that settles to neither value is not modelled.
