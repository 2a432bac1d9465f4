Inchworm-ADM design review
==========================

The plan was reviewed twice against the requirements alone, by working concrete cases
through it. The first review gave findings R1 to R13, the second S1 to S6. Every case
held for the plan as it then stood. F1 is a later fault of the interface specification
itself, a contradiction between two of its rules. F2 and F3 are faults of the plan's
FIFO resets, found by formal checks of the reset crossings after the RTL freeze. The table gives each failing case,
its severity, the fix as now specified (in the interface document and the plan) or the
reason for none, and the testbench run, flow stage or script that covers it. Model
tests are those of the reference model under ``tests/model``.


.. list-table::
   :header-rows: 1
   :widths: 5 38 7 33 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - East transmit timeslot 7 plays add channel 2. Its J1 mark was copied from the
       unrelated West received STS-1 7 and the add cells kept only their payload, so
       the far end finds J1 on an arbitrary byte. A lost add cell shifts the stream by
       48 bytes for good.
     - high
     - Add cells carry a sequence number and J1 offset, which the TSI keeps with each
       cell (13 words). J1 is marked at that offset, add timeslots are framed locally,
       and a missing sequence number is replaced by a cell of ``0xFF``.
     - ``tsi`` run (J1 apart from the received pointer, one add cell lost to a header
       error), ``cells`` run; model tests of the add channel and add timeslots
   * - R2
     - A host provisions by writing the standby banks and swapping, so standby then
       holds the old working set and a West cut swaps it back. A standby set prepared
       for a West failure is wrong for an East failure.
     - high
     - West-fail and East-fail profiles. A pin edge loads the matching profile into
       the standby maps and squelch tables, then swaps. The priorities of meeting
       triggers are specified.
     - ``swap`` run (provision, ``w_sf``, ``e_sf``, both pins in one frame, a pin with
       a command); model swap trigger cases
   * - R3
     - A connection moves from West channel 2 to East channel 3. The two ports'
       connection banks flipped at their own frame boundaries, up to 125 us apart, so
       the connection was in both active banks or in neither (up to 16 cells lost),
       and the new channel started empty. A write or trigger in that window left the
       banks split.
     - high
     - Both ports' connection banks flip in one cycle, at the first of the two
       directions' flips. The standby destination in use is fed before the swap.
       Table writes get ``BUSY`` and new triggers wait until both directions have
       flipped.
     - ``move`` run (bytes counted at the transmit pads under full load), ``swap`` run
       (a write and a second trigger in the window); model swap trigger cases
   * - R4
     - Six drop channels a port and a host reading tables. A three-way round robin
       gives each source 74.4 slots a frame, so each drop buffer falls 23.5 cells
       behind a frame and overflows after 1.3 frames.
     - high
     - Drop cells first, replies only in slots no drop cell needs (27 a frame at full
       load), at most four requests outstanding, and requests beyond that counted and
       discarded.
     - ``workload`` run (``drop_cell_cycles`` with back-to-back reads), ``config`` run;
       model egress order and outstanding-limit tests
   * - R5
     - ``fab_in_ready`` fell only at a full FIFO. It leaves a flop and the fabric
       reacts later, or only at its next cell start, so up to 55 bytes met a full
       FIFO and a cell was cut.
     - high
     - Ready falls while fewer than 64 of the 128 entries are free. The specification
       gives the fabric's reaction, 8 cycles.
     - ``backpressure`` test, after ``ready`` in one run (requests back to back while
       the core clears its connection tables after a core reset and reads no ingress
       entry: ready falls with no reset in progress, a cell starts five edges after the
       fall, and every cell is answered or counted), ``ready`` run (the fabric reacting
       as late as allowed, every cell checked)
   * - R6
     - Squelch wrote ones into the SPE only. J1 was still marked and H1, H2 and H3 were
       not ones, so the downstream framer built a valid pointer to an all-ones payload
       instead of seeing path AIS.
     - medium
     - An AIS timeslot has ``0xFF`` in H1, H2, H3 and every SPE byte, ``spe`` on
       columns 3 to 89 and no J1 mark.
     - ``config`` run (isolated nodes put in service, squelched timeslots checked byte
       by byte at the pads), ``stream_stop`` run; model ring path tests
   * - R7
     - With both pointers at 40, a core reset cleared only the read pointer, so the
       core read 40 bytes of old cells again, a soft-reset cell among them. A fabric
       reset alone lost the next 40 bytes, and ready learned of a core reset late.
     - high
     - Each FIFO resets as a whole from either side. Ready falls before the reader
       enters reset and rises once both sides are out. The core ignores ingress
       entries up to the next cell start.
     - ``reset_core``, ``reset_line``, ``reset_fabric`` runs (each reset alone in mid
       traffic, a transfer in the first cycle after it); clock-domain crossing check
   * - R8
     - A 1 us West line reset stopped West-to-East pass-through. The East transmit FIFO
       ran dry within 64 ns, East sent stale bytes with old marks, its add channels
       were lost, and its frame jumped when West returned.
     - high
     - Each direction's transmit frame runs on alone at its last phase, with AIS in
       pass timeslots and add timeslots still playing, and realigns after a whole
       frame of the returned stream.
     - ``stream_stop`` run (West receive clock stopped), ``reset_line`` run; model ring
       path test with the stream lost
   * - R9
     - The die was set at 2,730 um, though no filler is needed unless a supply pad
       needs it (2,720 um). The south arm is 1,040 um tall beside the 13 east pad
       slots, which leaves a west arm a few hundred micrometres wide, too narrow for
       the five West macros (0.43 mm2 with halos) and eleven north pads.
     - high
     - All ten macros in the south arm with their backs to the free region, the West
       line logic in the west arm, ``core_clk`` and the north core supply pair over
       the west arm and the other north pads beside the notch.
     - floorplan stage, checked by the CI floorplan script
   * - R10
     - Every mode's constraints stopped at the first ``-datapath_only``, which the
       installed timer rejects. Without it the crossings were unbounded and the
       constraint check failed.
     - medium
     - ``set_max_delay -ignore_clock_latency 8.510`` with ``set_false_path -hold`` on
       the same clock pairs.
     - ``signoff run --early`` and the flow through global placement in CI
   * - R11
     - On a 210 um spare grid the farthest point is 148.5 um from a group, and a grid
       node inside a two-port macro leaves a DOUT register about 220 um from the
       nearest group.
     - low
     - A grid of 180 um pitch, with groups that fall on a macro moved to its pin side.
     - spare-distance script on the placed database, not written yet (spare cells are
       placed at a later stage)
   * - R12
     - At four channels the drop load is one cell every 95.8 cycles, so a locked limit
       of 64 would fail a correct design.
     - low
     - The limit is 383.1 / ``CHANNELS`` rounded up and is locked again if
       ``CHANNELS`` changes.
     - ``workload`` run, figure ``drop_cell_cycles`` against its limit
   * - R13
     - Shift clocks the reset synchronizers, so their outputs reset logic in mid
       shift.
     - low
     - In test mode ``rst_n`` drives the reset trees directly.
     - scan shift simulation through every chain, not written yet (chains are not
       stitched before the clock tree stage)
   * - S1
     - A plays from West channel 0 and D from East channel 0. A swap moves A to East 0
       and removes D. Once A's standby entry names East 0, A's cells are written into
       D's live channel and the sequence check inserts fill cells. After the flip D's
       standby entry still names East 0, so D's cells reach A's channel. Exchanging two
       busy channels of one port corrupts both.
     - high
     - Each channel has an ``OWNER`` register and takes cells only from its owner.
       Cells of other connections are dropped silently at the channel, and writing
       ``OWNER`` empties it. Busy channels are exchanged through the transmit maps.
     - ``move`` run; model ownership tests
   * - S2
     - The host has new standby banks ready when ``w_sf`` rises and the West-fail
       profile is swapped in. Its ``SWAP``, arriving 10 us later, waits and then puts
       the maps from before the failure back into service. ``w_sf`` stays high, so no
       edge restores protection.
     - high
     - A pin-triggered swap marks the standby banks not valid and cancels a queued
       ``SWAP`` (``SWAP_CANCELLED``). ``SWAP`` is refused until the host has rewritten
       the standby banks and sent ``VALIDATE``.
     - ``swap`` run; model swap trigger cases (queued command cancelled by a pin,
       command after a fail swap)
   * - S3
     - A works on West 0, protected on East 0. B works on East 1, protected on West 1.
       On ``w_sf`` the copy gave every entry its single protection destination, so B
       moved from the healthy East ring to the failed West ring. Protecting B on East 1
       instead loses it when ``e_sf`` rises.
     - high
     - Each entry holds a working, a West-fail and an East-fail destination. The copy
       sets the destination in use for the failed ring and keeps all three, so
       repeated failures work too.
     - ``protect_both`` test, after ``swap`` in one run (A and B as in the case, through
       a ``w_sf`` swap, a return to the working set by command and an ``e_sf`` swap: the
       copied entries read back, the connection that moves plays from its protection
       channel, and the one that stays keeps its timeslot without losing a cell); model
       protection tests
   * - S4
     - West timeslot 5 is dropped and East timeslot 5 plays an add channel fed at 783
       bytes a frame. The remote source of the dropped signal runs 1 ppm slow, so an
       add timeslot that follows the received SPE marks sends 6.3 bytes a second fewer
       than it gets. The 624-byte channel overflows within 100 s and then again. A fast
       source underruns.
     - high
     - Add timeslots are framed locally. Once a frame at H3 the channel's fill against
       ``FILL_HIGH`` and ``FILL_LOW`` chooses a negative or positive justification, at
       most one in four frames, which follows a source within 319 ppm.
     - ``tsi`` run (justification at both thresholds); model rate test at +310 and
       -310 ppm over 800 frames. No RTL run covers the 100 s of the case.
   * - S5
     - Nothing is bridged and ``w_sf`` rises 3 us before a frame boundary. The copy
       takes 2.2 us and the maps flip 0.8 us later. A cell arrives every 7.7 us, so the
       protection channel has not reached its pre-fill level and underruns after the
       flip.
     - high
     - Every valid destination of the active entry, protection ones included, gets the
       connection's cells from set-up, so a protection channel already holds its
       ``PREFILL`` newest cells when a fail swap brings it in.
     - ``sf_edge`` test, after ``move`` in one run (``w_sf`` 3 us before the West
       receive C1 with nothing bridged: the protection channel holds ``PREFILL`` cells,
       the flip comes at that C1, and every later cell plays with no underrun), ``move``
       run (a command swap 9 us before a frame boundary onto a protection channel fed
       from set-up); model protection tests
   * - S6
     - West channel 2 is idle. The host names it as connection A's standby destination
       and swaps 1 ms later. Bridging fills its 13 cells within 100 us, so the flip
       plays either 13 cells about 1 ms old and then a long gap, or starts 13 cells
       back and repeats data.
     - medium
     - Fixed. A channel that no active transmit map plays and shares its ``OWNER``
       with a played channel keeps its read position in step with that channel, so
       the flip plays the byte after the old channel's last one. Any other unplayed
       channel keeps only its ``PREFILL`` newest cells, so it never overflows and
       starts soon after the flip.
     - ``move_fed`` run (timeslot bytes across the flip in payload order, channels in
       different macros and in one; ``move_refed``, a follower fed again after a pause
       restarts its count and the flip falls inside the first cell it takes back); ``move`` run (the gap bounded, no overflow);
       model bridged swap and trimming tests
   * - F1
     - The West receive clock stops. The East transmit FIFO held only its start level,
       so under the old text it ran dry within three line cycles and had to slip,
       sending zeros, refilling and raising ``TX_SLIP``. The same text had the East
       transmit frame run on alone at its last phase only once no byte had arrived for
       64 core cycles, about 42 line cycles later, so the specification contradicted
       itself.
     - medium
     - A paused receive stream is replaced at once. The transmit frame runs on alone
       from the first missing byte with AIS in pass timeslots, so the transmit port
       never runs dry. ``STREAM_LOST`` is raised after 64 core cycles, any pause ends
       with the realignment used after a loss, and a slip is what the transmit FIFO
       does when its own transmit clock stalls or runs fast.
     - ``stream_stop`` run (West receive clock stopped for 10 us, the East transmit
       frame keeps its phase and never slips), ``slip`` run (a line clock 10 % fast,
       and a 32-cycle stall that pauses a stream without losing it)
   * - F2
     - The fabric domain alone is reset. The done FIFO's combined reset clears the
       slot bookkeeping in the middle of a core cycle while the drop assembler's
       ``rst_core_n`` registers run on, and one of them takes a mix of old and new
       values. A drop sequence number is lost or mixed. The same happens on the fabric
       side after a core reset, and the egress can load a drop cell that no done
       entry chose, or send one cell twice.
     - high
     - Fixed. Both sides of the done FIFOs take the other domain's reset on an edge
       of their own clock (``AT_EDGE``), so no register samples the clearing flops
       inside a cycle.
     - ``make prove-drop-slot-reset`` (slot accounting, sequence and choice on the
       edge timing) and ``make prove-drop-slot-reset-selftest`` (the same checks fail
       on asynchronous assertion)
   * - F3
     - One domain alone is reset and another domain's registers sample a FIFO side
       that clears inside their cycle: an add cell stored with a mixed last word and
       ingress counters stepping by more than one (ingress FIFO), the opposite
       transmit frame jumping, a swap left armed and a dropped byte never received
       (receive FIFOs), a queued request never sent and a reply with mixed tag and
       data (reply FIFO).
     - high
     - Fixed. The core side of the ingress and receive FIFOs and both sides of the
       reply FIFO are ``AT_EDGE``. Synthesis had then merged the first stages of
       synchronizers with equal inputs, so one first stage fed two second stages
       (sign-off crossings on the ninth pass). Both stages of ``reset_sync`` are now
       kept.
     - ``make prove-reset-crossings`` (eight checks on the edge timing),
       ``make prove-reset-crossings-selftest`` (patches and asynchronous assertion
       fail), ``make reset-crossings`` (crossing list), sign-off crossings
