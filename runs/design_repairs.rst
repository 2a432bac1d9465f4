Design repairs before the twelfth pass
======================================

Five faults of the laid-out design were mended together, so that one new layout
(the twelfth pass, ``runs/signoff_twelfth.rst``) carries them all. Items 1 to 4 each
have a bench test that fails on the RTL of ``c3ccdd5`` and passes on the mended RTL.
The tests were written from the interface document and the fault descriptions, apart
from the RTL changes.

Transmit FIFO level after a line clock stall
--------------------------------------------

A stall of a transmit clock that left room in the 16-entry transmit FIFO raised its
level by the bytes written during the stall, and the pass-through latency with it.
Only an underrun or a refused write re-centred the FIFO, so after a 7-cycle stall of
``e_rx_clk`` the West-to-East latency stayed at 16 or 17 line cycles for good.
``line_tx`` now re-centres the FIFO, as a slip, when the core side sees its level at 8
or more for 32 core cycles.

We read the core-side level with a probe bound into ``ring_path`` over all twelve bench
runs. Outside slips and resets it stays at 4 to 6 entries. A first threshold of 9 let
the slip run leave the West transmit FIFO between 8 and 9 entries for a whole frame
after the East clock ran fast (8,268 and 6,521 core cycles at those levels), so the
threshold is 8. With it the slip run shows 8 and 9 only for 55 and 56 cycles on the
way to a re-centre.

Test ``stall`` (run ``slip,stall``): the East clock stops for 7 cycles, then the West
for 9. The stalled port's transmit frame must meet 13 line cycles from its second
frame after the stall, for three frames.

.. code-block:: text

   c3ccdd5: [1128.626 us] ERROR East transmit C1 of the second frame after the stall
            left 17 line cycles after the West receive C1, at most 13 allowed
   mended:  BENCH PASS (slip,stall)

Replies under drop overload
---------------------------

``fabric_tx`` gave a reply a slot only when neither done FIFO held a complete drop
cell. With more than 13 timeslots dropped in all every slot carried a drop cell, no
reply left, and with four requests outstanding the host could no longer reach the
chip. A 6-bit count of drop cells sent while a reply waits now gives the reply the slot
after the 63rd.

A first bound of three drop cells acted in the normal runs: the workload's mean drop
cell spacing went to 64.16 fabric cycles (limit 64), and the core-reset run lost drop
cells (``West drop channel 4: sequence number 55 follows 53``). A probe on the count
read at most 25 drop cells behind a waiting reply in the twelve runs, so 63 leaves the
normal runs as they were. The workload still prints 63.85.

Test ``reply_overload`` (run ``config,reply_overload``): all 24 timeslots dropped into
channel 0 of each port, then two reads and a write one after another. Each reply must
come within the reply time measured on an idle link plus 65 cell slots.

.. code-block:: text

   c3ccdd5: ERROR READ 0000 under drop overload not answered in 24.9 us, 46 drop cells
            left meanwhile
   mended:  READ 0000 answered 36005 ns after the request, behind 66 drop cells
            READ 2000 answered 35845 ns after the request, behind 65 drop cells
            WRITE 2000 answered 21845 ns after the request, behind 40 drop cells

Add channel buffers at four or five channels
--------------------------------------------

``tsi`` builds two buffer macros of three channels. For the second macro the part
selects of the ``CHANNELS``-wide buses ran past their width at 4 or 5 channels, so the
bits of the missing channels were undefined. The buses are now six channels wide
whatever ``CHANNELS`` is, with the missing channels tied inactive.

``make lint-channels`` lints ``inchworm_core`` with Verilator at 4, 5 and 6 channels and
fails on any error or select out of range in ``rtl/``.

.. code-block:: text

   c3ccdd5: CHANNELS=4: 20 errors or selects out of range
            CHANNELS=5: 20 errors or selects out of range
            CHANNELS=6: 0 errors or selects out of range
   mended:  0, 0 and 0

Test ``channels4`` (``make bench-channels4``, the bench built with the core at four
channels): channels 0 to 2 play for a frame, then a swap brings in channel 3. Every
channel must play its cells in order and every request must be answered.

.. code-block:: text

   c3ccdd5: ERROR West add channel 3 status reads 0000 after 1 frames of cells,
            expected playing
   mended:  BENCH PASS

The ingress stall that was reported with channel 3 (``fab_in_ready`` low for good with
add traffic on channels 0 to 2 alone) was not reproduced by the test on ``c3ccdd5``.

Moving a connection onto a channel fed ahead
--------------------------------------------

A channel that no active map played kept its ``PREFILL`` newest cells and started at
the first byte of its head cell, so a swap onto a bridged channel repeated or skipped
bytes (review case S6). Such a channel now follows a played channel of the same owner.
It keeps the sequence number of its head cell (``expected`` less the cells held, which
a commit does not move, so the two channels may commit a cell in different cycles) and
a count of the bytes played or skipped of it, drops the cells its leader has finished
and skips the bytes its leader has played. A channel without a played sibling is
trimmed to ``PREFILL`` as before.

Test ``move_fed`` (run ``cells,move_fed``): connection 61 moves from West channel 1 to
4 and connection 72 from East channel 2 to 3, each with the standby writes 150 us before
the swap. The timeslot's SPE bytes must follow the payload order across the flip.

.. code-block:: text

   c3ccdd5: ERROR West timeslot 2 at 1005.366 us: byte 0 of cell seq 1550 follows
            byte 9 of cell seq 1553, 154 bytes sent twice
            ERROR East timeslot 9 at 1003.392 us: byte 0 of cell seq 58844 follows
            byte 40 of cell seq 58846, 137 bytes sent twice
   mended:  BENCH PASS (cells,move_fed)

A directed testbench outside the repository drove ``tsi`` alone through sixteen swaps
(pairs in one macro and across the two, 4, 5 and 6 channels, ``PREFILL`` 1 to 12, a pop
every 2 to 20 cycles), all byte-exact; the RTL of ``c3ccdd5`` failed its first swap.

The follower costs area. Synthesis of the chip went from 46,388 to 49,876 logic cells
and from 10,870 to 11,260 flip-flops (the ``pre`` build of items 1 and 2 against the
twelfth pass; the ``pre`` build is a clone of ``b010ad8``). Not byte-exact, as the interface document says: a follower fed for less
than its leader's fill, a cell discarded in only one of the two, a sequence gap that
makes one of them restart, an ``OWNER`` write on either, and a first pop of the new
channel before it has aligned (up to about 50 core cycles after the leader finishes a
cell). Head sequence numbers are compared modulo 256.

Spare-cell map in the hand-off
------------------------------

The only spare-cell map was written by the spare-cell stage, and the clock-tree,
global-route, repair and second ECO stages legalize afterwards with the spare cells
free to move. ``make views`` now writes ``inchworm_spares.txt`` from the final database:
group, place, orientation, cell, instance and whether every input is still on its
group's tie net. On the spare stage's database of the ``pre`` build it listed 161
groups and 1,288 cells, none untied.

Bench and model of the follower rule
------------------------------------

The bench's model of add channels expected every channel to start at a cell's first
byte, so ``ready,backpressure``, where protection channels share their connection's
owner, failed on the mended RTL with four such starts. The model now works out each
channel's leader from the ``OWNER`` registers and transmit maps it wrote, and a
channel that comes into play in step with its leader must start with the byte after
the leader's last one. The start is free only where the bench cannot tell that both
channels held the same cells, with a note that says why; no run printed one.

.. code-block:: text

   [253.280 us] East transmit frame 4: add channel 1 takes over from channel 0 at cell seq 49175 byte 15
   [253.331 us] East transmit frame 4: add channel 5 takes over from channel 4 at cell seq 22664 byte 8
   [255.345 us] West transmit frame 4: add channel 1 takes over from channel 0 at cell seq 49175 byte 28
   [255.396 us] West transmit frame 4: add channel 5 takes over from channel 4 at cell seq 22664 byte 21
   c3ccdd5: ERROR East transmit frame 4: add channel 1 takes over from channel 0 with byte 2d (J1 0),
            expected byte 15 of cell seq 49175 (71 J1 0)

The reference model under ``model/`` follows the rule too: an unplayed channel in step
with a played one skips the bytes its leader plays and is not trimmed. Its bridged swap
test now continues mid-cell and fails on the old model; a second test keeps the
``PREFILL`` start for a channel with no played peer (96 tests).
