Reset edge of the FIFO sides
============================

``cdc_fifo`` is reset as a whole: each side's ``reset_sync`` combines the two domain
resets, and either domain reset clears both pointers. A side with ``AT_EDGE = 1`` clears
its first stage at once from the combined reset, but its second stage, which drives the
side reset, is cleared at once only by the side's own domain reset and otherwise takes
the first stage on the next edge of the side's clock. The drop-slot and core reset
crossing records take that timing as given for their harnesses: the side clears only at
an edge of its own clock, one or two edges after the other domain's reset asserts, and
it never shows an entry from the other side's cleared pointer before it is itself in
reset. Until now this rested on reading the RTL. We have now checked it on ``cdc_fifo``
itself, with ``WIDTH = 2`` and ``ADDR_BITS = 2``, in the two settings the chip uses and
in the mirror of the first:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``READ_SIDE_AT_EDGE``
     - ``WRITE_SIDE_AT_EDGE``
     - Used by
   * - read
     - 1
     - 0
     - ``u_ingress_fifo``, the line receive FIFOs
   * - write
     - 0
     - 1
     - none, the mirror of the read setting
   * - both
     - 1
     - 1
     - ``u_done_fifo_w``, ``u_done_fifo_e``, ``u_reply_fifo``

Harness
-------

``tests/formal/fifo_reset_edge/fifo_reset_edge.sv`` instantiates the FIFO with
``test_mode`` low. The run is ``multiclock on`` and the harness registers are clocked by
``$global_clock``, so every step of the formal clock is one instant of time:

.. list-table::
   :header-rows: 1

   * - Input
     - Model
   * - ``write_clk``, ``read_clk``
     - free in every step, so each clock has any period and any phase, and edges of
       both clocks may fall in the same step
   * - ``write_rst_n``, ``read_rst_n``
     - low in the first step, may fall in any step, and may rise only in the step after
       a rising edge of their own clock
   * - ``write_enable``, ``write_data``, ``read_enable``
     - free in every step

Every flop takes at an edge the value its input had in the step before, and a flop
whose asynchronous reset rises in the step of an edge stays in reset at that edge (we
checked the latter on a two-flop example). That is the behaviour of flops whose inputs
change after clock-to-output delay, so a reset released after an own edge is a reset
released by a flop on that clock.

The consumer is modelled as a flop on ``read_clk`` that samples ``read_data`` at every
edge where ``read_valid`` was high in the step before, whether or not the read side is
cleared at that edge. A scoreboard numbers the entries of each write session and keeps
the data of one entry, chosen by a free constant (``watch_number``, four bits, so
entries beyond the fourth are checked too). A domain reset starts a new epoch. A side
still out of reset when it asserts is stale until it enters reset, and a stale read side
is compared with a copy of its own epoch's record, taken when the epoch ended.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - ``edge``
     - the side reset of an ``AT_EDGE`` side falls only in a step with a rising edge of
       its clock, or in the step where its own domain reset falls
   * - ``window``
     - after the other domain's reset falls, the side is in reset by the second rising
       edge of its clock, counting an edge in the step of the assertion; for the write
       side ``write_ready`` is low by then as well
   * - ``pointers``
     - a side out of reset never holds, in either stage of its pointer synchronizer, a
       pointer sampled after the other side was cleared in a newer epoch
   * - ``entries``
     - every entry sampled by the consumer was written in the read side's own epoch and
       not yet read, so the count read never exceeds the count written (by at most
       ``DEPTH``), and the watched entry has the written data
   * - ``reach``
     - covers: the FIFO full, the watched entry read beyond the fourth entry, a stale
       read side showing the watched entry, a stale write side offering a write, and a
       side reset falling on the second counted edge

The ``entries`` and ``reach`` tasks add one assumption: each domain reset stays low over
two rising edges of the other clock after the step it asserts in. ``reset_ctrl`` holds
every soft reset for 64 core cycles, and the pad reset clears all domains at once, so
the chip meets this at the clock ratios it runs (core 117.5 MHz, line 77.76 MHz, fabric
100 MHz). Without the assumption ``entries`` fails (see Finding).

Induction on the properties alone fails, because the side can wait any number of steps
for an edge. The ``window`` and ``pointers`` tasks assert that the first stage of a stale
side is clear. The ``entries`` tasks also tie the pointers to the scoreboard counts, bound
the two synchronizer stages of each pointer between the pointer and its source, keep the
watched entry in its storage word while it is unread, and tie a stale side to the hold
of the other domain's reset. The script connects probe wires to the flops inside the FIFO
after flattening and maps the storage to one register a word for this. The invariants are
proved with the properties.

Results
-------

All tasks run to depth 24. Every proof closes by k-induction, the induction step
succeeding in two or three steps.

.. list-table::
   :header-rows: 1

   * - Task
     - read
     - write
     - both
   * - ``edge``
     - PASS
     - PASS
     - PASS (both sides)
   * - ``window``
     - PASS
     - PASS
     - PASS (both sides)
   * - ``pointers``
     - PASS
     - PASS
     - PASS
   * - ``entries``, reset held two edges
     - PASS
     - PASS
     - PASS
   * - ``entries``, reset held one edge
     - PASS
     - PASS
     - PASS
   * - ``entries``, no hold (``*_entries_free``)
     - FAIL, step 16
     - FAIL, step 16
     - FAIL, step 16
   * - ``reach``
     - all reached by step 23
     - all reached by step 23
     - all reached by step 23

The one-edge row was run once with ``RESET_HOLD_EDGES = 1`` and is not a target. In the
model a side always clears on the first edge after the assertion, which the ``window``
invariant states. The second counted edge is reached only when the assertion falls in
the step of an edge.

On the old timing (``AT_EDGE = 0`` on both sides) ``edge`` fails at step 5 for either
side, while ``window``, ``pointers`` and ``entries`` with the hold pass by k-induction.
``entries`` without the hold passed 24 steps of the base case there, and its induction
step failed without the invariants, so that run is bounded at 24 steps (70 s).

Finding
-------

Without the hold the ``AT_EDGE`` FIFO can hand the consumer an entry its epoch did not
write. In the read setting (and so in the both setting) the read side takes the write
domain's reset on its next edge, but until then it still shows the old entries from the
storage. If ``write_clk`` is fast enough, the write side is reset, released and writes
again before that edge, and the new write lands in the word the read side is showing.
The traces below were taken with one more assumption, that ``read_rst_n`` does not fall
in the step of a read edge, so that the consumer is never cleared at the edge it samples.
The committed tasks fail in the same way.

.. code-block:: text

   step  6  write edge: entry 0 written with data 00
   step  9  write_rst_n falls at a write edge, read_valid high for entry 0
   step 10  write_rst_n released, no read edge from step 10 to step 15
   step 13  write side out of reset after two write edges
   step 15  write edge: data 01 written to word 0, read_data becomes 01
   step 16  read edge: the consumer samples 01, the read side enters reset

In the write setting the write side keeps its old pointer until its next edge. If
``read_clk`` is fast enough, the read side is reset, released, and samples that
uncleared pointer into its synchronizer before the write side clears it:

.. code-block:: text

   step  6  write edge: entry 0 written, read_rst_n falls, no write edge until step 16
   step  8  read_rst_n released
   step 11  read side out of reset after two read edges
   step 13  read edge: the read side samples write_gray 001
   step 15  read_valid high on the old pointer, with no entry written in the epoch
   step 16  write edge: the write side enters reset
   step 17  read edge: the consumer samples an entry of the old epoch

The first fails the data comparison and the second the count. Without the extra
assumption ``make prove-fifo-reset-edge-open`` fails the same assertions:

.. code-block:: text

   read_entries_free:   failed assertion ... at fifo_reset_edge.sv:317.21-317.71 step 16
   write_entries_free:  failed assertion ... at fifo_reset_edge.sv:315.17-315.73 step 16
   both_entries_free:   failed assertion ... at fifo_reset_edge.sv:317.21-317.71 step 16

Both need a domain reset shorter than one cycle of the ``AT_EDGE`` side's clock and a
much faster other clock: three write edges between two read edges in the first trace,
five read edges between two write edges in the second. The chip has neither, since its
soft resets last 64 core cycles and its clocks are within a factor of 1.6, so this is
not a fault of the chip. It is a condition of ``cdc_fifo`` that neither ``cdc_fifo`` nor
``reset_sync`` states: a domain reset must stay asserted until every ``AT_EDGE`` side on
the other clock has taken it. One edge suffices in the model. The checks hold two,
because a late first stage delays the side by one more edge. The edge and window timing
and the pointer rule of the ``cdc_fifo`` comment hold without the condition.

Self-test
---------

The patches are applied to a copy of the RTL. The patched runs are bounded (``*_bmc``)
and leave out the induction invariants, so that the checks themselves are seen to fail.

.. list-table::
   :header-rows: 1

   * - Input
     - Task
     - Result
   * - ``AT_EDGE = 0``
     - ``old_read_edge``, ``old_write_edge``
     - FAIL at step 5 (side reset falls between edges)
   * - ``second_stage_dropped.patch`` (the side reset taken from the first stage)
     - ``read_edge``, ``write_edge``
     - FAIL at step 3
   * - ``read_cross_reset_dropped.patch`` (read side ignores the write reset)
     - ``read_window_bmc``, ``read_pointers_bmc``, ``read_entries_bmc``
     - FAIL at steps 6, 9 and 13
   * - ``write_cross_reset_dropped.patch`` (write side ignores the read reset)
     - ``write_window_bmc``, ``write_pointers_bmc``, ``write_entries_bmc``
     - FAIL at steps 6, 9 and 14
   * - ``full_ignored.patch`` (``write_ready`` without ``write_full``)
     - ``read_entries_bmc``, ``write_entries_bmc``
     - FAIL at step 15 (count read exceeds count written)

The data comparison of ``entries`` is seen to fail in the ``*_entries_free`` runs above.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make prove-fifo-reset-edge``
     - twelve PASS by k-induction and three reach tasks with every cover reached, exit 0
     - 17 s
   * - ``make prove-fifo-reset-edge-selftest``
     - all twelve runs FAIL as expected, exit 0
     - 8 s
   * - ``make prove-fifo-reset-edge-open``
     - the three ``*_entries_free`` tasks FAIL, exit 2
     - 4 s

No task took more than 3 s.

Not checked
-----------

* Metastability is not modelled. Every flop takes the value from before the edge, so a
  first stage cleared too close to the edge never makes the side wait for the second
  edge, and the resolution time of the second stage was not computed.
* Releases are checked at zero delay only. Recovery and removal of the side resets and
  of the pointer clears are a question for timing analysis.
* The FIFO was checked with ``WIDTH = 2`` and ``ADDR_BITS = 2``, not at the sizes used in
  the chip (up to 56 bits and ``ADDR_BITS = 7``). ``test_mode`` high was not checked.
* That the chip holds every domain reset over two edges of the other clocks is argued
  from ``reset_ctrl`` and the pad reset, not proved.
