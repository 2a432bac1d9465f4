Reset crossings of the core
===========================

Every Gray-pointer FIFO of the core resets as a whole: a reset of either side clears
both pointers. Each side has a ``reset_sync`` that combines the two domain resets
(``async_rst_n``) and drives the side's reset (``write_side_rst_n`` or
``read_side_rst_n``). Before ``da8e031`` both stages of that synchronizer were cleared
at once by the combined reset, so a reset of one domain alone cleared the other side in
the middle of a cycle of that side's clock. That side's own domain reset stayed high,
and its ``rst_n`` flops that sample the FIFO outputs could take the old or the new next
value bit by bit. We found seven faults that way (listed under Findings).

Since ``da8e031`` a synchronizer with ``AT_EDGE = 1`` still clears its first stage at
once from the combined reset, but its second stage, which drives the side reset, is
cleared at once only by the side's own domain reset. Otherwise it takes the cleared
first stage on the next edge of the side's clock. The other domain's reset therefore
reaches the side on the first edge after it asserts, or on the second if the first
stage is cleared too close to that edge. The sides set to ``AT_EDGE`` are:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Side at the edge
     - Reset taken there
   * - ``u_done_fifo_w``, ``u_done_fifo_e``
     - both
     - core or fabric
   * - ``u_reply_fifo``
     - both
     - core or fabric
   * - ``u_ingress_fifo``
     - read (core)
     - fabric
   * - ``u_line_rx_w.u_fifo``, ``u_line_rx_e.u_fifo``
     - read (core)
     - line

The line transmit FIFOs and the write sides of the ingress and receive FIFOs keep the
assertion at once. Their crossings were judged harmless or no hazard below and are not
changed.

Crossing list
-------------

The crossing lister of the drop-slot record, run on all of ``inchworm_core``
(``make reset-crossings``), now lists 420 rows instead of 399. All 399 old rows are
still there. In 189 of them the source is now named ``stage2_rst_n`` instead of
``stage_rst_n``, because each synchronizer's stages have separate reset nets and the
output stage sits on ``stage2_rst_n``. These rows are the same flops with the same
verdicts as before. The 21 new rows are each synchronizer's first stage into its own
second stage (``stage1_rst_n`` to ``stage2``):

.. list-table::
   :header-rows: 1

   * - Rows
     - Synchronizers
     - Verdict
   * - 5
     - the domain resets ``u_rst_control``, ``u_rst_core``, ``u_rst_fab``,
       ``u_rst_line_w``, ``u_rst_line_e``
     - no hazard: without ``AT_EDGE`` both reset nets are the same select of the pad
       and the combined reset, so both stages clear together
   * - 7
     - FIFO sides without ``AT_EDGE`` (ingress write, both receive line sides, all four
       transmit sides)
     - no hazard, as above
   * - 5
     - FIFO sides with ``AT_EDGE`` outside the drop path (ingress read, both receive
       core sides, both reply sides)
     - the intended synchronizing crossing: ``stage2`` samples ``stage1`` while the
       other domain clears it, and may resolve on the first or second edge (modelled by
       the checks, see Not checked)
   * - 4
     - both sides of both done FIFOs
     - drop path, left to the drop-slot record

The drop path now has 104 rows, so 316 are judged here, grouped by FIFO as before.

In every group the combined reset asserts together with the source domain's own reset,
so rows whose capturing flop is on the combined reset, the FIFO's own stages or the
source domain's reset are no hazard. Storage entries (no reset) written in the
assertion cycle are written again after the reset before they are read, because both
pointers restart at 0. What remains are the ``rst_core_n``, ``rst_fab_n`` or line flops
of the other side that sample the FIFO's outputs.

.. list-table::
   :header-rows: 1

   * - FIFO, source (reset)
     - Capturing flops (reset)
     - Crossing alone in
     - Verdict
     - Judged by
   * - ingress, read side and stages (``ingress_read_rst_n``), 60 rows
     - ``add_steer``: entry register, parser, request fields, counters, cell words to the
       add channels (``rst_core_n``)
     - a fabric reset
     - fixed
     - ``cells``, ``counts``
   * - ingress, write side and stages (``ingress_write_rst_n``), 23 rows
     - ``fabric_rx`` delineation, write slot, ``level``, ``fab_in_ready``
       (``rst_fab_n``)
     - a core reset
     - harmless
     - reasoning
   * - receive, core side and stages (``w_rx_side_rst_n``, ``e_rx_side_rst_n``),
       94 rows
     - ``ring_path``: ``position_*``, ``flip``, ``flipped``, ``t1_*``, ``r1_*``,
       ``aligned``, ``frame_seen``, ``idle_count``, ``stream_lost``, ``slip_frame``,
       ``u_side_sync`` (``rst_core_n``)
     - a line reset
     - fixed
     - ``frame``, ``flip``, ``bytes``
   * - receive, line side and stages, 8 rows
     - write pointer, ``write_gray``, ``storage``
     - never, or storage written again before read
     - no hazard
     - reasoning
   * - transmit, core side and stages (``w_tx_side_rst_n``, ``e_tx_side_rst_n``),
       48 rows
     - ``ring_path``: ``tx_blocked``, ``slip_pending``, ``slip_frame``, ``slip_event``,
       ``tx_level_q``, ``t1_write`` to ``tx_write``, ``u_side_sync`` (``rst_core_n``)
     - a line reset
     - harmless
     - reasoning
   * - transmit, line side and stages, 18 rows
     - ``running``, ``draining``, ``flushed``, ``underrun_toggle``, transmit pins, read
       pointer (``line_side_rst_n``)
     - never: the stages drive that reset
     - no hazard
     - reasoning
   * - reply, write side and stages (``reply_write_rst_n``), 16 rows
     - ``config_ctrl``: ``slot0``, ``slot1``, ``count``, ``state``, ``soft_reset``,
       ``irq_status``, ``request_discards`` (``rst_core_n``)
     - a fabric reset
     - fixed
     - ``queue``, ``discards``
   * - reply, read side and stages, 6 rows
     - ``fabric_tx`` ``next_source``, ``reply`` (``rst_fab_n``); read pointer
     - a core reset
     - fixed
     - ``reply``
   * - domain resets, 26 rows
     - FIFO pointers, ``framed``, ``flush_request``, ``storage``; ``u_reset_ctrl``
     - never, or a core soft reset launched on a core edge
     - no hazard
     - reasoning
   * - synchronizer stages, 17 rows
     - the second stage of the same synchronizer
     - a reset of the other domain
     - no hazard or by design
     - reasoning, checks

The reasoning for the harmless groups is unchanged. In ``fabric_rx`` every captured
register except ``crc`` and ``cell_type`` is cleared by the synchronous
``!ingress_side_rst_n`` branch in the next cycle, and those two are loaded again at the
next ``soc``. In ``ring_path`` the transmit write bits reach the FIFO only while it
refuses writes, ``tx_level_q`` is sampled again every cycle, and either value of a slip
flag is what a slip just before the reset would give. A core soft reset is launched by
``reset_ctrl`` at a ``core_clk`` edge, so the next edge samples the cleared
``soft_reset``.

Checks
------

The checks follow the drop-slot harnesses. The capturing flops become ports
(``expose -evert-dff``), ``u_old`` sees the FIFO outputs as they are and ``u_new`` sees
them in reset (no entry, the entry at read pointer 0, cleared counts). The harness input
(``fabric_reset``, ``line_reset`` or ``core_reset``) marks the cycle in which the other
domain's reset asserts. Alias wires of a captured register are hidden before
``expose`` (``rename -hide``), so that every exposed flop is held by the harness. The
``add_steer`` model starts after the clear sweep (``clearing`` held low) and reads free
table data, the same for both units.

* Edge timing (default). In that cycle every captured flop takes the old next value. A
  free choice (``late``) makes the side reset fall on the first or on the second edge.
  Until then the FIFO outputs stay free, as in any cycle.
* Mid-cycle timing (``ASYNC_ASSERT``, the ``*_async`` tasks). In that cycle each
  captured bit takes the old or the new next value by a free choice, or all bits the
  same choice with ``UNIFORM_CAPTURE``, and the side reset falls on the next edge. This
  is the model of the RTL before ``da8e031``.

The properties are the ones of the earlier harnesses. Three harnesses needed more to
close by induction, and each addition holds in the edge timing only:

* ``cells`` is told how the word on offer and the byte count follow the cell, since the
  add channels can stall for any number of cycles (eleven assertions on
  ``cell_word_index``, ``out_valid``, ``sending``, ``sent``, ``byte_count`` and the
  harness's ``open`` and ``last_index``).
* ``queue`` is told that the modelled reply level stays at four or below, that
  ``state`` is a valid state, and that only ``IDLE`` has an empty queue.
* ``reply`` uses its own copy of the drop-slot ``fabric_tx_reset`` model with the done
  FIFOs held empty, because the drop-slot model stays on the mid-cycle timing. Its
  property and its induction help are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Property
     - Mid-cycle timing (``*_async``)
     - Edge timing
   * - ``add_steer`` ``cells``
     - a cell stored by the add channels (last word) had words 0 to 12 in order, with
       no abort since its header
     - FAIL at step 58 (33 s)
     - PASS, k-induction depth 8 (1 s)
   * - ``add_steer`` ``counts``
     - ``HEADER_ERRORS``, ``UNKNOWN_CELLS``, ``SHORT_CELLS`` step by one at most
     - FAIL at step 4 (1 s)
     - PASS, k-induction depth 8 (1 s)
   * - ``ring_path`` ``frame``
     - the transmit frame position is a frame position
     - FAIL at step 3 (under 1 s)
     - PASS, k-induction depth 4 (under 1 s)
   * - ``ring_path`` ``flip``
     - ``flip`` pulses exactly when ``flipped`` rises
     - FAIL at step 3 (under 1 s)
     - PASS, k-induction depth 4 (under 1 s)
   * - ``ring_path`` ``bytes``
     - a dropped byte is the byte received three cycles before
     - FAIL at step 5 (1 s)
     - PASS, k-induction depth 8 (under 1 s)
   * - ``config_ctrl`` ``queue``
     - at most two requests queued, each one the request presented
     - FAIL at step 9 (1 s)
     - PASS, k-induction depth 8 (under 1 s)
   * - ``config_ctrl`` ``discards``
     - ``REQUEST_DISCARDS`` steps by one at most
     - FAIL at step 9 (under 1 s)
     - PASS, k-induction depth 8 (under 1 s)
   * - ``fabric_tx`` ``reply`` (no drop cells)
     - a reply sent is the one chosen, with its data
     - FAIL at step 4 (under 1 s)
     - PASS, k-induction depth 4 (under 1 s)

Times are the solver's elapsed time. Each edge-timing proof ends with::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

Every mid-cycle failure is on the check's own property, at the same step as on the
earlier harnesses, for example::

   summary:   failed assertion add_steer_reset._witness_.check_assert_add_steer_reset_sv_330_1752
              at add_steer_reset.sv:330.13-330.45 step 58

No assumption was added for the edge timing, so the host may still keep more than four
requests outstanding in ``queue`` and ``discards``. The legal-host limit is needed only
under the mid-cycle timing.

The self-test patches fail on the edge timing in the base case:
``flip_without_slip.patch`` (the flip is suppressed in a cycle with ``tx_slip``) fails
``flip`` at step 3, and ``count_by_two.patch`` (``HEADER_ERRORS`` counts by two) fails
``counts`` at step 3.

The induction help was also seen to fail once, by hand, on edits that were not kept. An
``add_steer`` that keeps ``sending`` after the last word fails the ``sending`` relation
at step 58 (bounded run of 80 steps, 9 s), where the depth-8 proof gives UNKNOWN. A
``config_ctrl`` that leaves ``IDLE`` with an empty queue fails the ``IDLE`` relation at
step 2, and one that executes an immediate ``RESET`` from an empty queue fails
``count <= 2`` at step 6. Covers on the edge timing, also run by hand, reach the second
edge (``pending``) during an open add cell (step 10), with two requests queued
(step 3), with a swap armed and ``flipped`` set (step 3), and with a reply chosen
(step 4).

The uniform and legal-host tasks of the mid-cycle timing were run once by hand and are
in no make target: ``frame_uniform_async``, ``flip_uniform_async``,
``bytes_uniform_async`` and ``reply_uniform_async`` pass by k-induction (under 1 s
each), ``counts_uniform_async`` passes bounded to 40 steps (17 s),
``queue_legal_async`` passes bounded to 30 steps (23 s) and ``cells_uniform_async``
passes bounded to 80 steps (277 s). The bounded ones are not proofs.

Findings
--------

The seven faults of the mid-cycle timing do not occur with the edge timing, where all
eight checks are proved by k-induction:

* a fabric reset could store a mixed add cell (``cells``);
* a fabric reset could corrupt the ingress counters (``counts``);
* a line reset could make the opposite transmit frame jump (``frame``);
* a line reset during an armed swap could leave the tables busy for good, or flip a
  direction twice (``flip``);
* a line reset could drop a byte that was never received (``bytes``);
* a fabric reset with a fifth outstanding request could queue a request never sent and
  corrupt ``REQUEST_DISCARDS`` (``queue``, ``discards``);
* a core reset could send a reply with a mixed tag and data (``reply``).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make reset-crossings``
     - list equal to the committed 420 rows, exit 0
     - 5 min 19 s
   * - ``make prove-reset-crossings``
     - eight PASS by k-induction, exit 0
     - 9 s
   * - ``make prove-reset-crossings-selftest``
     - both patches and all eight ``*_async`` tasks FAIL as expected, exit 0
     - 46 s

The target ``prove-reset-crossings-open`` is removed, since its faults are fixed.

Not checked
-----------

* The checks assume that the second stage of an ``AT_EDGE`` synchronizer settles
  before the first or the second edge. Its resolution time after sampling a first
  stage that is being cleared, and so the MTBF of that flop, was not computed.
* After the edge the side reset clears the FIFO pointers through their asynchronous
  clears, and the capturing flops must still see the old value at that edge. This is a
  hold and removal question for timing analysis, and no layout of ``da8e031`` was
  timed here.
* The drop path's checks in the drop-slot record still model the mid-cycle timing and
  were not rerun on the edge timing. Its crossing list was not updated, so
  ``make drop-slot-crossings`` now fails (exit 2, 1 min 17 s): the new list has 104 rows,
  the 100 old ones with renamed sources and the four done-FIFO stage rows.
* The transmit FIFO rows, the ``fabric_rx`` rows and the domain-reset rows were judged
  by reasoning only. The consequences of ``flipped`` in ``switch_ctrl``, and of a mixed
  cell in ``tsi``, were not checked.
* The models use free table data and free received positions within the frame, and a
  reset of 8 cycles (54 for ``reply``). A flop that settles to neither value is not
  modelled.
