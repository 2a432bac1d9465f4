Inchworm-ADM plan
=================

Inchworm-ADM sits between a dual STS-12 framer and a byte-wide cell fabric link. Each
ring port, West and East, brings in a receive telecom bus and takes a transmit bus.
Timeslot maps pass each received STS-1 to the opposite ring, drop it to the fabric as
56-byte cells, or replace it with add traffic from the fabric or with path AIS. The
host configures the chip with cells on the same fabric link. The chip is built flat in
IHP SG13G2 with its pad ring and ten SRAM macros, at 117.5 MHz in the core. The plan
allows about 31,000 standard cells, and the present synthesis is well above that
(section Size).

What is seen at the pins is specified in the Inchworm-ADM interface document and is
not repeated here. Figures that rest on estimates are marked as such, and those that
the first synthesis or the first placed run will give stand in the table at the end.

Data flow
---------

We have two ring paths, one per direction, and a fabric side common to both. The East
to West path is the mirror image of the one drawn::

    w_rx --> line_rx W --> ring_path WE ------------------------> line_tx E --> e_tx
                              |        ^
                              |        +---- add bytes ---- tsi E
                              v
                       drop_assembler W --> drop buffer W --> fabric_tx --> fab_out
                                                                 ^
    fab_in --> fabric_rx --> ingress FIFO --> add_steer --+      | replies
                                                          |      |
                                                          +--> config_ctrl
                                                          |
                                                          +--> tsi W, tsi E

* Each received byte is captured at the pads in its line domain and crosses into the
  core with its ``spe`` and ``c1j1`` marks. Its row, column and timeslot are counted on
  the core side from the C1 at the head of the receive FIFO. The ring path looks it up
  in the receive map of its port and in the transmit map and squelch table of the
  opposite port. It passes the byte, replaces it with an add byte or with AIS, and
  writes the result to the opposite port's transmit FIFO. SPE bytes of dropped
  timeslots also go to the drop assembler of the receive port.
* The drop assembler packs each channel's bytes into cells in a two-port drop buffer.
  The fabric side reads completed cells from the other port of that buffer.
* Add cells from the fabric are steered by connection ID through the connection
  tables into the add channel buffers of the time-slot interchange (TSI), from which
  the ring paths play them into add timeslots.
* Configuration cells go from the ingress path to the configuration controller, which
  reaches every unit over a small register bus. Its replies leave through the egress
  in slots that no drop cell needs.

Clocks and domains
------------------

===================== =============== =========== =========== ==========================================
Clock (SDC name)      Source pin      Period      Frequency   Domain contents
===================== =============== =========== =========== ==========================================
``clk_core``          ``core_clk``    8.510 ns    117.5 MHz   ring paths, maps, squelch, switch
                                                              controller, drop assemblers, add
                                                              steering, TSI, configuration
``clk_line_w``        ``w_rx_clk``    12.860 ns   77.76 MHz   West capture, West transmit launch
``clk_line_e``        ``e_rx_clk``    12.860 ns   77.76 MHz   East capture, East transmit launch
``clk_fab``           ``fab_in_clk``  10.000 ns   100 MHz     fabric ingress and egress
``clk_line_w_tx``     ``w_tx_clk``    as master               generated on the forwarded West clock
``clk_line_e_tx``     ``e_tx_clk``    as master               generated on the forwarded East clock
``clk_fab_out``       ``fab_out_clk`` as master               generated on the forwarded fabric clock
===================== =============== =========== =========== ==========================================

The four pad clocks are asynchronous to each other. The two line clocks come from one
framer clock, so they have the same frequency and a slowly wandering phase, which the
pass-through path relies on. Setup uncertainty is 3 % of each period and hold
uncertainty 50 ps. In scan shift every pad clock runs at 40 ns.

Every crossing goes through a wrapper:

================================ ================= ========================= ==========================
Crossing                         From, to          Structure                 Depth
================================ ================= ========================= ==========================
West and East receive FIFO       line to core      ``cdc_fifo``, Gray        16 entries of 10 bits (byte,
                                                                             ``spe``, ``c1j1``)
West and East transmit FIFO      core to line      ``cdc_fifo``, Gray        16 entries of 10 bits (byte,
                                                                             ``spe``, ``c1j1``)
transmit slip                    line to core      toggle and ``sync_bits``  one bit per port
ingress FIFO                     fabric to core    ``cdc_fifo``, Gray        128 entries of 10 bits
reply FIFO                       core to fabric    ``cdc_fifo``, Gray        4 entries of 56 bits
done FIFO, per port              core to fabric    ``cdc_fifo``, Gray        64 entries of 3 bits
                                                                             (channel number)
cells sent, per port             fabric to core    ``sync_bits``             3-bit Gray count per
                                                                             channel, 18 bits
drop buffer, per port            core to fabric    two-port SRAM             36 cells
``w_sf``, ``e_sf``               pins to core      ``sync_bits``             two bits
resets                           every domain      ``reset_sync``            one per domain and FIFO side
================================ ================= ========================= ==========================

* The drop buffer's data crosses without a synchronizer. Both sides use a channel's six
  slots in order, so only the channel number crosses. The drop assembler writes it to
  the done FIFO after the last header word of the cell, and the fabric side reads the
  cell from the slot that its own read index for that channel names, two or more fabric
  cycles later. After the last word of a cell has been read the fabric side steps the
  channel's count of cells sent. The core compares the synchronized count with its own
  count of slots taken, modulo 8, so a slot is free again once its cell has been read.
* Every crossing pair is bounded by ``set_max_delay -ignore_clock_latency 8.510`` (one
  period of the fastest clock) with ``set_false_path -hold`` on the same pairs. This
  keeps the skew between the bits of a Gray pointer or count within one core cycle. We
  use no clock groups and no blanket false paths. The installed timer rejects
  ``-datapath_only``.
* A FIFO is reset as a whole. A reset on either side reaches the other side through a
  ``reset_sync``, both pointers clear, and the write side accepts nothing until both
  sides are out of reset. The read indexes, the counts of cells sent and the counts of
  slots taken use the done FIFO's combined resets, so they clear together with it.
* Where the registers of a side sample its FIFO's outputs, that side takes the other
  domain's reset on an edge of its own clock (``AT_EDGE``), one or two edges after the
  reset asserts. An asynchronous assertion there could land inside a cycle, and a
  register would then take a mix of old and new values. Both sides of the done and
  reply FIFOs and the core side of the ingress and receive FIFOs are ``AT_EDGE``. The
  fabric side of the ingress FIFO, the line side of each receive FIFO and both sides
  of the transmit FIFOs clear at once, so ``fab_in_ready`` falls at once and a receive
  FIFO's line side empties with its clock stopped. The other side's Gray pointer
  takes two edges through its synchronizer, so an ``AT_EDGE`` side never sees the
  cleared pointer before it is in reset itself.

Units
-----

``line_rx`` (two, line domain and core)
   Registers the bus at the pads, discards bytes up to the first C1 and writes every
   later byte into its receive FIFO with its ``spe`` and ``c1j1`` marks. Pad to FIFO
   write takes one line cycle. The wait for the first C1 starts again after a reset of
   either FIFO side, so the first entry that the core reads after any reset is a C1.
   On the core side, counters hold the row, column and timeslot that follow the last
   byte popped. A C1 at the FIFO head sets them, so an unexpected C1 reframes at once
   and the head needs only the C1 decode and a select in front of the ring path.

``line_tx`` (two, line domain)
   Reads its transmit FIFO into the output flops one entry every line cycle once the
   FIFO has reached its start level of 3, which the section Pass-through pipeline and
   latency derives. If the FIFO is empty when a read is due it sends zeros, waits for
   the start level again and signals a slip to the core. A level that the core side sees
   at 8 or more for 32 core cycles, left by a stall of the line clock, re-centres the
   FIFO in the same way. The transmit clock is the line clock forwarded.

``ring_path`` (two, core)
   Pops a byte, looks it up, selects pass, add or AIS, and writes the transmit FIFO
   four core cycles after the pop (entry, map look-up, source select, FIFO write). It
   keeps the transmit frame counter, which follows the received frame. Received bytes
   come one or two core cycles apart, so at the second empty core cycle the path paces
   the transmit frame itself and sends AIS in pass timeslots. It raises
   ``STREAM_LOST`` after 64 empty core cycles, or after 8 while the receive FIFO is in
   reset. After any pause it realigns at the C1 that ends the first whole frame
   received, and after a slip it re-centres the transmit FIFO. It feeds the drop stream
   and pops add bytes, deciding the justification of each add timeslot once a frame at
   H3. It raises the flip pulse of its direction.

``ts_map`` and ``squelch_table`` (core)
   Double-banked registers for the receive and transmit maps, the squelch entries and
   the isolated-node masks, with a West-fail and an East-fail profile. The banks are
   grouped by direction: West receive map with East transmit map and East squelch,
   and the mirror image. Each group has its own registered bank select. A
   configuration read takes two cycles. The entry index is registered first and a mux
   tree selects the data in the second cycle, so the acknowledge comes two cycles after
   the request, well inside the configuration controller's 16-cycle time-out.

``switch_ctrl`` (core)
   Acts on synchronized rising edges of ``w_sf`` and ``e_sf`` and on ``SWAP`` and
   ``VALIDATE`` commands. It loads a fail profile, starts the connection table copy,
   keeps the standby-valid flag, arms the swap, queues or cancels triggers by the
   priorities of the interface document, and gives the connection flip.

``drop_assembler`` (two, core)
   Packs the dropped SPE bytes of each enabled channel into 48-byte payloads, in six
   cell slots per channel of its drop buffer taken in order, writes the header with
   sequence number, J1 offset and HEC, and writes the channel number into the done
   FIFO. Per channel it keeps the slot being packed and a 3-bit count of slots taken,
   and the slots held are that count less the fabric side's count of cells sent. A cell
   that finds all six slots held is packed without a slot and discarded, with its
   sequence number used.

``fabric_tx`` (fabric)
   Sends cells back to back: complete drop cells first, alternating between the ports,
   then replies, then idle cells. A reply that has waited behind 63 drop cells goes
   first. It keeps a read slot index per channel and reads each
   word of a drop cell from the buffer's read port two cycles ahead of its first byte.
   After the last word it steps the channel's 3-bit Gray count of cells sent.

``fabric_rx`` (fabric)
   Registers the ingress bus, delineates cells on ``soc``, checks the HEC and type, and
   writes accepted cells and event codes into the ingress FIFO. It drives
   ``fab_in_ready`` from a flop.

``add_steer`` (core)
   Reads the ingress FIFO, counts the event codes, passes configuration requests to
   ``config_ctrl`` and looks add cells up in the four connection table macros. It sends
   each add cell as 13 words to both TSIs with the channel masks of both ports, serves
   configuration access to the connection tables and runs the fail copy. The macros
   keep their contents through a reset, so after every reset it writes zero to every
   entry of all four (256 cycles) before it reads the first ingress entry. A fail copy
   that starts during this sweep restarts it, and the sweep then writes the destination
   in use for the failed ring into the standby entries, which is all the copy has to
   do while the active entries are zero. A pin that is already high when the core
   leaves reset is not an edge, so only a pin edge within the sweep takes this path.

``tsi`` (two, core)
   Holds six add channels per port in two 512x32 macros, 13 cells of 13 words per
   channel. It checks ownership and sequence, stores fill cells as a flag, flags
   overflow and underrun, keeps a channel that is not played in step with a played
   channel of the same owner or else trims it, and plays bytes with their J1 marks
   through a two-word prefetch per channel. A follower compares the sequence number of
   its head cell (the next expected number less the cells held, modulo 256) and the
   bytes played of it with its leader's, both taken through registers. The fill that it compares
   with ``FILL_HIGH`` and ``FILL_LOW`` for the justification counts whole cells and
   leaves out a head cell that has started to play. The status register counts every
   cell held.

``config_ctrl`` (core)
   Executes requests in order over the register bus, counts and discards requests
   beyond four outstanding, builds replies, and keeps ``ID``, ``STATUS``,
   ``IRQ_STATUS``, ``IRQ_MASK`` and the discard counter. It pulses the soft-reset
   requests of ``RESET``.

Wrappers (every domain)
   ``sram_*``, ``cdc_fifo``, ``sync_bits``, ``reset_sync``, ``reset_ctrl``,
   ``clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``) and the pad cells.

The number of drop and add channels per port is the parameter ``CHANNELS``. It stays
6 for now, and its choice against the 31,000-cell plan is open (section Size).

Memories
--------

================ =================================== ================ ======================= ==========================
Instances        Macro                               Size (um)        Ports                   Use
================ =================================== ================ ======================= ==========================
2, one per port  ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 685.49 x 219.77  A write ``clk_core``,   drop buffer, 36 cells
                                                                      B read ``clk_fab``
4, two per port  ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34  ``clk_core``            TSI, three channels each
4, two per port  ``RM_IHPSG13_1P_256x16_c2_bm_bist`` 236.80 x 118.78  ``clk_core``            connection table, active
                                                                                              and standby bank
================ =================================== ================ ======================= ==========================

The ten macros take 0.733 mm2. Clock to DOUT at the slow corner is 6.3 to 6.9 ns for
the 512x32 macros and about 5.0 ns for the 256x16 ones, 7.2 ns at most with 5 % OCV,
against an 8.51 ns core period. Every DOUT bit is therefore registered in a flop beside
the macro with no logic in front of it, and a read returns its data two cycles after
the request. The BIST ports are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1.

Drop buffer
~~~~~~~~~~~

Channel ``ch`` owns slots ``6*ch`` to ``6*ch+5`` and uses them in order, from slot
``6*ch`` after a reset and round again after ``6*ch+5``. Both sides follow that order,
so no slot number crosses between the domains. Slot ``s`` occupies words ``14*s`` to
``14*s+13``, so 36 slots use 504 of the 512 words. Within a word the earlier byte is in
bits 31:24.

======== ==================================================
Word     Contents
======== ==================================================
0        header bytes 0 to 3 (type and channel, connection ID, sequence)
1        header bytes 4 to 7 (J1 offset, 0, 0, HEC)
2 to 13  payload bytes 0 to 47, four per word
======== ==================================================

Payload words are written as they fill. The header words follow the 48th byte.

TSI
~~~

Channels 0 to 2 of a port are in its first 512x32 macro and channels 3 to 5 in the
second. Channel ``k`` of a macro starts at word ``169*k``, cell ``c`` of it at word
``169*k + 13*c``, so three channels use 507 words.

======== ==================================================
Word     Contents
======== ==================================================
0        sequence (bits 31:16), J1 offset (15:8), connection ID (7:0)
1 to 12  payload bytes 0 to 47, earlier byte in bits 31:24
======== ==================================================

A fill cell is not written. A flag per cell slot marks it, and it plays as 48 bytes of
``0xFF`` without J1.

Connection tables
~~~~~~~~~~~~~~~~~

Each port has two 256x16 macros, one per bank. Word ``cid`` is the entry of connection
``cid``:

======== ==================================================
Bits     Contents
======== ==================================================
15:14    destination in use: 0 working, 1 West-fail, 2 East-fail, 3 none
13:12    0
11:8     working destination, bit 11 valid, bits 10:8 channel
7:4      West-fail destination
3:0      East-fail destination
======== ==================================================

A select register per port names the active macro. Both selects flip in the same
cycle. Cell look-ups take priority over configuration access and over the fail copy.
The clear sweep after a reset has the macros to itself, because the ingress FIFO is not
read until it ends.

Pass-through pipeline and latency
---------------------------------

The limit is 13 line cycles from a receive pad edge to the transmit pad edge, 167.2 ns.
The line cycle is 12.860 ns and the core cycle 8.510 ns. Worst cases of the design as
built, stage by stage:

================================================== ======== ====== ======= ====== =====================
Stage                                              Domain   Cycles ns      Line   Basis
                                                                           cycles
================================================== ======== ====== ======= ====== =====================
input flop at the pad to receive FIFO write        line     1      12.9    1.00   RTL, exact
write pointer synchronizer, pop into the ring path core     3      25.5    1.99   estimate, worst phase
ring path, pop to transmit FIFO write              core     4      34.0    2.65   unit simulation
write pointer synchronizer, read into output flop  line     3      38.6    3.00   estimate, worst phase
elastic margin of the transmit FIFO, start level 3 line     2      25.7    2.00   estimate
total                                                              136.7   10.63  estimate
================================================== ======== ====== ======= ====== =====================

====================================================================== =========== =====
Measurement                                                            Line cycles Limit
====================================================================== =========== =====
unit simulation of the line path, worst of 152 phase pairs             11          13
top-level testbench, workload run, ``passthrough_latency_cycles``      10          13
====================================================================== =========== =====

* The estimate leaves 2.37 line cycles (30.5 ns) to the limit and the measured worst
  leaves 2. A count of transmit edges rounds the estimate up to 11, which the unit
  simulation reaches.
* The synchronizer stages count the wait for the first capturing edge as a whole cycle,
  which covers any phase between the clocks.
* The read side sees a byte only after its two synchronizer stages, so a byte must be
  written more than two line cycles before the edge that reads it. A start level of 3
  gives at least 3.4 line cycles (estimate). When a stream pauses, the ring path enters
  its first locally paced byte two core cycles after the last received one (17.0 ns),
  where the received byte was due after one line cycle (12.9 ns). That hand-over costs
  up to 0.32 line cycles of the slack. A start level of 2 would leave about 1.4 ns after
  it, too little for a crossing, so we use 3 and pay one line cycle of latency.
* While it paces the transmit frame itself, the ring path keeps the FIFO level it sees
  plus the bytes in its own pipeline at 9. A stream that takes over at the realignment
  then finds the same slack as after a start at level 3, so a later pause again hands
  over without a slip, and the latency bound above still holds.
* The transmit FIFO is mesochronous. Its read side runs every line cycle from the start
  level, and it slips only when its own transmit clock stalls or runs fast or slow
  against the opposite receive clock. A slip re-centres it, the pass timeslots of the
  rest of that frame and of the next whole frame carry AIS, and ``TX_SLIP`` is raised.
* A stall of the transmit clock that leaves room in the FIFO raises its level by the
  bytes written meanwhile, and the latency with it, one line cycle for each stalled
  cycle. The core side sees a running FIFO at 4 to 6 entries outside slips and
  resets (a probe on the level in all twelve bench runs), so a level of 8 or more held
  for 32 core cycles re-centres it as a slip. That threshold lies two to four entries
  above the level the core sees, by the phase of the clocks at the FIFO's last start
  or slip: a stall of two or three cycles may reach it, a stall of four or more always
  does, and a stall that stays below it leaves the latency within the limit.

Drop and add rates
------------------

An STS-1 SPE has 87 x 9 = 783 bytes a frame, 783 / 48 = 16.31 cells. With ``CHANNELS``
drop channels busy on each port, both ports give ``2 x CHANNELS x 16.31`` cells in each
125 us frame. The fabric link runs 12,500 cycles a frame, so the mean interval between
drop cells is

    ``12,500 x 48 / (2 x 783 x CHANNELS) = 383.1 / CHANNELS`` fabric cycles.

========== ==================== ================= =========================
CHANNELS   Drop cells a frame   Mean interval     Limit of the figure
========== ==================== ================= =========================
6          195.75               63.9 cycles       64
5          163.1                76.6 cycles       77
4          130.5                95.8 cycles       96
========== ==================== ================= =========================

The link carries one cell every 56 cycles, 223.2 a frame, which leaves 27.5 slots a frame
at six channels for replies and idle cells. Drop cells go first, so replies never hold
them back below the link rate. Above it, a reply that has waited behind 63 drop cells
takes the next slot, so the host can always reach the chip. In every bench run a reply
waited behind at most 25 drop cells, so the rule never acts there. The sustained workload prints ``FIGURE drop_cell_cycles``, the mean over
whole frames in steady state with configuration reads running alongside. Its limit is
the interval above rounded up, and it is locked again if ``CHANNELS`` changes.

The add load is the same, 195.75 cells a frame on the ingress link, plus at most four
requests in flight. The core drains the ingress FIFO at 117.5 MHz against 100 MHz of
arrivals. Each TSI macro takes at most 3 x 16.31 x 13 = 636 writes a frame per
destination, twice that while a connection is bridged, and 587 playout reads, against
14,688 core cycles a frame.

Buffer depths
-------------

Drop buffer, 36 cells
   A channel fed by one timeslot completes a cell every 48 / 783 x 125 us = 7.66 us.
   Timeslots are byte-interleaved, so all twelve channels can complete within a few
   bytes of each other. The last of them then waits behind eleven drop cells and one
   reply already started, 13 x 0.56 us = 7.28 us including its own transmission. A
   slot is busy from its cell's start until the core sees the channel's count of cells
   sent step: 7.66 + 7.28 us plus about 0.1 us for the crossings, 15.0 us, under two
   cell times. At most two slots of a channel are therefore busy at once, and six leave
   room for about 30 us of extra egress delay. Six is also the most the macro holds at
   six channels (6 x 6 x 14 = 504 words), and a 3-bit count modulo 8 tells six slots
   held from none.

TSI, 13 cells of 13 words per channel
   Three channels fill a macro (507 words). A channel starts after ``PREFILL`` cells
   (default 4, 30.7 us), and the justification keeps its fill between ``FILL_LOW`` (2)
   and ``FILL_HIGH`` (7). The six cells above ``FILL_HIGH`` absorb about 46 us of
   ingress jitter and a gap filled with ``0xFF`` cells. One justification in four
   frames moves 2,000 bytes a second against 6.264 Mbyte/s of SPE, so the add channel
   follows a source within 319 ppm of the transmit frame.

Ingress FIFO, 128 entries, ready threshold 64
   ``fab_in_ready`` is high only while at least 64 entries are free, counting the rest
   of a cell in progress as used. The fabric may start a cell up to 8 cycles after the
   last edge at which it saw ready high. Ready leaves a flop, and a new cell reaches the
   count through the pad and the input register, so a cell can start that the count
   has not seen. The threshold covers that cell, 56 entries, plus 8 for the reaction,
   64 in all. The highest occupancy is then 64 + 56 = 120 entries. The fabric samples
   ready with ``fab_out_clk``, which lags ``fab_in_clk`` by the chip's clock insertion
   delay, less than one fabric cycle, so its 8 edges can end one cycle later. That
   cycle takes one more entry, 121 of 128. Header bytes are
   written after the HEC check and an event takes one entry, so no cell needs more
   than 56.

Reply queue, 4 entries
   The host keeps at most four requests outstanding, and ``config_ctrl`` counts the
   replies in the queue plus the requests it holds, so a host within its limit never
   finds the queue full. A request beyond four is discarded and counted. A reply waits
   for the next slot without a drop cell, or behind 63 drop cells at most.

Line FIFOs, 16 entries
   The receive FIFO holds two or three entries, since the core pops faster than the
   line writes. The transmit FIFO runs at its start level of 3, or at 9 entries of level
   and pipeline while the ring path paces it, and takes one line cycle of phase wander
   either way from its last start, slip or realignment without a slip.

Done FIFOs, 64 entries
   At most 36 cells of a port are complete and not yet sent, so they never fill.

I/O budgets
-----------

External delays are given against the pin of the clock that travels with each bus, 10
pF loads on every output. Pad delays below are read from the slow-corner I/O Liberty
tables at 10 pF and are estimates until the first timing run.

========================== ========= ========== ========= =========== ================================
Bus                        Clock     Period     External  Left inside Pad delay at 10 pF (slow)
========================== ========= ========== ========= =========== ================================
``w_rx_*``, ``e_rx_*``     line      12.860 ns  5.8 ns    7.06 ns     input pad 0.13 to 0.9 ns
``w_tx_*``, ``e_tx_*``     line tx   12.860 ns  5.8 ns    7.06 ns     16 mA data 4.1 to 4.3 ns,
                                                                      30 mA clock 3.9 to 4.1 ns
``fab_in_*``               fabric    10.000 ns  5.0 ns    5.00 ns     input pad 0.13 to 0.9 ns
``fab_out_*``              fabric tx 10.000 ns  5.0 ns    5.00 ns     as the transmit bus
========================== ========= ========== ========= =========== ================================

* Outputs are timed against the forwarded clock at its pin, so the clock pad's delay
  cancels most of the data pad's. What remains is the clock tree to the output flop,
  clock to output and about 0.2 ns of pad difference, well inside 7.06 and 5.0 ns. The
  data pad is the slower one, so hold at the receiver holds with a minimum output
  delay of 0.
* Inputs are captured in a flop at the pad. With a minimum input delay of 0, hold
  needs the data path to be at least as slow as the clock path from its pad through the
  clock tree, so hold buffers on the input data are expected.
* 10 pF is above the output pads' ``max_capacitance`` (2.1 pF for 16 mA, 2.6 pF for
  30 mA) but inside their delay tables, so each pad output pin is listed as a timing
  exception with that reason.

Bank swap and its timing
------------------------

Writes go to the standby banks and the fail profiles. A ``SWAP`` command arms a swap of
the standby banks as the host wrote and validated them. A rising ``w_sf`` or ``e_sf``
loads the matching profile into the standby maps and squelch tables in one cycle,
copies each connection table from the active into the standby bank with the destination
in use set for the failed ring (about 2.2 us, 256 entries with cell look-ups first),
marks the standby banks not valid, cancels a queued command and arms. The priorities
of meeting triggers are those of the interface document, section Bank swap.

* Each direction flips when the C1 byte of a new frame reaches its map look-up, so the
  frame from one C1 to the next is handled by one bank. The West-to-East flip switches
  the West receive map, the East transmit map and the East squelch table, and the
  East-to-West flip the others. A direction whose stream is lost flips at its own
  transmit frame's C1.
* The ring path compares one cycle ahead, on the byte at the head of the receive FIFO
  (C1, swap armed, not yet flipped in this swap), and registers the flip pulse. The
  select is registered again beside each table: the two group selects beside the maps
  and squelch tables at the bend, and the connection selects in ``add_steer`` beside
  the connection macros. The select toggles at the edge that ends the flip cycle, and
  the look-up of the C1 byte is the first with the new bank.
* Both ports' connection selects flip in the cycle of the first of the two directions'
  flips. The path from the flip flop through the gating in ``switch_ctrl`` to the far
  connection select runs about 1.7 mm along the south arm. It is timed as a normal
  single-cycle path with no multicycle exception, and we expect about 3 ns of it to be
  wire and repeaters (estimate).
* An add cell keeps the channel masks computed at its first word until its last word,
  so a flip never splits a cell between banks.
* ``tables_busy`` is high from a pin edge or an arming until both directions have
  flipped. ``config_ctrl`` answers table writes (0x0100 to 0x03FF and 0x1000 to 0x11FF)
  and ``VALIDATE`` with ``BUSY`` meanwhile.

Resets
------

=============== ============================ =================================================
Domain          Reset source                 Synchronizer
=============== ============================ =================================================
core            ``rst_n`` and soft core      ``reset_sync`` on ``clk_core``
West line       ``rst_n`` and soft West      ``reset_sync`` on ``clk_line_w``
East line       ``rst_n`` and soft East      ``reset_sync`` on ``clk_line_e``
fabric          ``rst_n`` and soft fabric    ``reset_sync`` on ``clk_fab``
soft reset      ``rst_n`` alone              ``reset_sync`` on ``clk_core``
=============== ============================ =================================================

Each domain synchronizer asserts at once and releases on the second edge of its clock.
Both stages of every synchronizer are kept through synthesis, so no first stage feeds
two second stages. A
``RESET`` request pulses ``reset_ctrl``, which holds the chosen domains in reset for 64
core cycles. The stretcher itself is reset by ``rst_n`` alone, so a core soft reset can
end itself. A reply for a line-only reset is written before the reset starts.

* Core alone: every table, register, counter and channel returns to its reset value.
  Every FIFO to or from the core is emptied on both sides, ``fab_in_ready`` falls, the
  transmit FIFOs run dry and the transmit pins send zeros. ``add_steer`` then clears
  the connection table macros for about 256 cycles, and the ingress FIFO waits
  meanwhile.
* One line domain alone: its receive and transmit FIFOs are emptied and its transmit
  pins send zeros. The opposite transmit frame runs on alone with AIS in pass
  timeslots. The transmit port starts again at its start level.
* Fabric alone: the ingress, reply and done FIFOs are emptied, and the read indexes,
  the counts of cells sent and the counts of slots taken clear. Waiting drop cells and
  pending replies are lost, every drop slot is free again and drop sequence numbers run
  on. ``fab_in_ready`` and the egress pins are low.
* After a reset of either side of a receive FIFO the line side waits for a C1 again,
  so the core always starts on a C1.
* A drop cell that is being packed when the fabric domain is reset holds no slot
  afterwards, so it is discarded and its sequence number is used. A core reset loses
  it together with the sequence numbers.
* No port takes a transfer while the logic behind it is in reset. After a core or
  fabric reset the core ignores ingress entries up to the next cell start.

In test mode ``rst_n`` drives every reset tree directly, bypassing the synchronizers.

Size
----

The first synthesis of the complete RTL did not fit the L at 53 % with the northeast
region a third of the interior each way. We then moved the receive position counters
to the core side, so the receive FIFOs carry 10 bits, crossed the drop buffer slots by
channel number and Gray counts instead of slot FIFOs, and pipelined the map and
squelch read-back. That left 59,417 cells at 54.3 %. Synthesis then put an integrated
clock gate on each group of four or more registers sharing an enable, in place of a
hold mux per flop: 854 gates, 46,376 cells, and the L at 53.0 %. The cell counts,
and those of an area-oriented mapping at four and six channels, are in the table
Figures from the build.

The count is well above the planned 31,000 cells, in every mapping and at four
channels too, because the tables, profiles, FIFOs and per-channel state are
flip-flops, about 10,800 of them. We keep ``CHANNELS`` at 6, the only count that meets
the specification's drop-rate goal of at most 64 fabric cycles between drop cells
(section Drop and add rates: 63.9 cycles at six channels, 76.6 at five, 95.8 at four).
Four channels come nearest 31,000 cells (41,622 in the area-oriented mapping against
48,997 at six), but with them the workload figure would miss the goal by half. Nothing
is cut or padded to approach the planned count.

Floorplan
---------

Die
~~~

The die is the smallest square that seats the pad ring. The west and east edges hold
26 pads of 80 um each, 2,080 um, between 180 um corner cells. With the 70 um bond pad
and 70 um seal-ring offset outside each 180 um pad, the side is

    ``2 x (70 + 70 + 180) + 26 x 80 = 2,720 um``,

plus any I/O filler that a supply pad needs where it abuts another pad. The interior
inside the pads is 2,080 um square. The south edge holds 25 pads (2,000 um) and the
north edge 11 (880 um).

Core
~~~~

* The core is an L of a south arm and a west arm, sized to 53 % utilization of cells and
  macros over the L's own area, as long as the northeast region keeps a third of the
  interior each way. The plan's estimate of 0.60 mm2 of cells gave an L of 2.52 mm2.
  The present 1.015 mm2 of cells and 0.733 mm2 of macros need
  (1.015 + 0.733) / 0.53 = 3.30 mm2, just inside the 3.40 mm2 that the largest L with
  the free region allows. Before synthesis put clock gates in, 1.114 mm2 of cells needed
  3.48 mm2, and the flow had to hold the west arm at its limit and run at 54.3 %.
* The south arm spans the core's width and reaches the top of the thirteenth east pad
  slot, 1,005.5 um above the core's lower edge. The west arm is 1,255.2 um wide. The L
  can grow by only about 0.1 mm2 before the free region falls to a third, so about
  0.05 mm2 more cells would push the utilization above 53 %.
* As built (the third routed pass with the ECO stage, ``runs/signoff_sixth.rst``), the die
  is 2,720 um square, exactly the side derived above. The L covers 3,293,858 um2 (west
  arm 1,251.8 um wide, south arm 1,005.5 um tall). Cells and macros fill 53.0 % of it at
  the floorplan and 62.9 % as routed, 1.338 mm2 of logic cells in 65,165 instances and
  0.733 mm2 of macros: placement repair, hold buffers, the clock trees, spare cells,
  ties and antenna diodes add 32 % to the synthesized area. Decap and filler cells
  bring the rows to 95.7 % (``make check-layout`` on that database). On the tenth pass
  (``runs/signoff_tenth.rst``), and on the eleventh, its clean-checkout rebuild
  (``runs/signoff_eleventh.rst``), the check measures the L at 3,300,156 um2 and cells and
  macros at 62.8 % of it, 1.340 mm2 of logic cells in 65,462 instances. The twelfth
  pass (``runs/signoff_twelfth.rst``), with 3,455 more logic cells in synthesis, has
  the largest L that keeps the region: west arm 1,356.0 um wide, 3,398,983 um2, 53.1 %
  at the floorplan and 63.0 % as routed, 1.408 mm2 of logic cells in 69,590 instances.
* The northeast region has no rows, cells, macros or core straps. On the twelfth pass
  it is 693.6 by 1,043.0 um inside the pads, at least a third of the 2,080 um interior
  (693.3 um) each way. A
  routing channel stays between it and the pads for the east and north pads beside it.
  Routing obstructions on Metal1 to Metal5 cover the region up to the L's outer edges,
  so that no signal wire crosses it; the channel of about 30 um between those edges
  and the pads stays open.
* Each signal port's pin lies on Metal5 at its pad cell's pad pin, where the bond pad
  joins the cell, so that no signal port stands above the signal layers. The supply
  ports keep their pins on TopMetal2.

Macros
~~~~~~

All ten macros are in the south arm. East of the bend it is too narrow for the two
groups side by side, so the macros need three shelves across the whole arm. The West
macros share the arm's left half and the East ones its right half. Each port's macros
are balanced over the shelves, widest first, and spread with equal gaps, so every
shelf has vertical routing gaps of about 118 um between its macros. The shelves stack
from the core's south edge: the two drop buffers stand on it with their pins up, the
first TSI buffer and connection table of each port face them across a 160 um logic
channel with their pins down, and the second TSI buffer and table stand back to back
with those, pins up, facing a band of 219 um of rows below the bend. The west arm
therefore opens onto the south arm along its whole width. A first floorplan hung the
shelves from the bend instead, and its top shelf walled the arms off from each other
(run record ``floorplan_shelves``). Maps, squelch, switch controller and configuration
sit at the bend, and the west arm holds the West line logic and its FIFOs.

Macros are placed by script from this data flow, on a 0.48 x 3.78 um grid, with halos.
A channel between macros is either closed or wide enough for its nets, with a partial
placement blockage so that it is not filled. Signals use Metal2 to Metal5, Metal5 also
over the macros.

Pad order
~~~~~~~~~

West and east edges run from south to north, south and north edges from west to east.
Buses are in bit order 0 to 7.

====== ==================================================================================
Edge   Pads in order
====== ==================================================================================
west   ``w_rx_clk``, ``w_rx_data[7:0]``, ``w_rx_spe``, ``w_rx_c1j1``, VDD, VSS, IOVDD,
       IOVSS, ``w_tx_clk``, ``w_tx_data[7:0]``, ``w_tx_spe``, ``w_tx_c1j1`` (26)
east   ``e_rx_clk``, ``e_rx_data[7:0]``, ``e_rx_spe``, ``e_rx_c1j1``, VDD, VSS (13 slots
       facing the south arm), IOVDD, IOVSS, ``e_tx_clk``, ``e_tx_data[7:0]``,
       ``e_tx_spe``, ``e_tx_c1j1`` (13 slots beside the free region) (26)
south  ``fab_in_clk``, ``fab_in_data[7:0]``, ``fab_in_soc``, ``fab_in_ready``, VDD, VSS,
       IOVDD, IOVSS, ``fab_out_clk``, ``fab_out_data[7:0]``, ``fab_out_soc`` (25)
north  ``core_clk``, VDD, VSS over the west arm, then ``rst_n``, ``test_mode``,
       ``scan_en``, ``w_sf``, ``e_sf``, ``irq``, IOVDD, IOVSS beside it (11)
====== ==================================================================================

The East transmit bus and its forwarded clock sit together beside the free region, so
data and clock share the longer route.

Power grid and IR drop
----------------------

* The core grid is on TopMetal1 and TopMetal2 over the L only, with Metal1 rails in the
  rows and Metal5 stripes over each macro down to its Metal4 ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` pins. The eight core supply pads, one VDD and one VSS per edge, feed it.
* The requirement is at most 2 % static drop per rail at 1.25 times the power of the
  peak workload (both rings full, every channel busy, a swap each frame). Static drop
  scales with current, so the peak workload itself may drop 2 % / 1.25 = 1.6 %, which is
  19.2 mV at 1.20 V. Sign-off measures the peak workload against 1.6 %.
* The design is flat, so the whole budget belongs to the chip-level grid.
* Strap width and pitch follow from the first IR analysis at the peak workload's power.

Scan and test
-------------

Full scan uses ``sg13g2_sdfrbpq_1``. Chains never cross domains, clock gates are
transparent while ``scan_en`` is high, and every pad clock runs at 25 MHz in shift.

====== ============ ======================= =========================
Chain  Domain       Scan in                 Scan out
====== ============ ======================= =========================
0 to 4 core         ``fab_in_data[0]`` to   ``fab_out_data[0]`` to
                    ``fab_in_data[4]``      ``fab_out_data[4]``
5      fabric       ``fab_in_data[5]``      ``fab_out_data[5]``
6      West line    ``w_rx_data[0]``        ``w_tx_data[0]``
7      East line    ``e_rx_data[0]``        ``e_tx_data[0]``
====== ============ ======================= =========================

The five core chains share the core flops equally. The scan stage stitches each
chain by location, in horizontal stripes taken alternately left to right and right to
left, and writes the chain list. A synchronizer's first stage always shifts into its
own second stage, so no chain ends on a first stage. In test mode the ``rst_n`` pad
resets every register directly, the reset synchronizers' own stages included.

====== ============ ==========
Chain  Domain       Flops
====== ============ ==========
0 to 3 core         1,726 each
4      core         1,727
5      fabric       1,742
6      West line    229
7      East line    229
====== ============ ==========

``make scan-shift`` simulates a shift through all eight chains of the stitched netlist
at 40 ns on every pad clock and checks each tail against its head delayed by the
chain's length.

Spare cells
-----------

Spare cells are at least 1.5 % of instances, in groups of seven (two NAND2, two NOR2,
an inverter, a MUX2 and a scan flop, inputs tied low through the group's own tie cell)
on a square grid of 140 um pitch over the L, so no point of the L is more than 99 um
from a grid node. A node on a macro or its halo moves along the axes to the nearest
free spot in the L. The flow places 161 groups, 1,127 cells, 1.98 % of the 56,790 cells
after scan stitching (the spare-cell stage's log), and writes the spare-cell map. The
gates are marked not to be touched; the flops stay free, since the tree builder stops
on a flop it may not touch. Decap goes into the free row space before detailed routing,
plain filler cells after it, and density fill and the seal ring go into the GDS.

Reference model
---------------

The Python package ``inchworm_model`` under ``model/`` is the reference model of the
interface document at the level of bytes, cells and requests. It covers the maps and
squelch with banks and profiles, the swap triggers and flips, drop cell packing, add
steering and ownership, the add channel buffer, add playout with J1 and justification,
and configuration requests and replies. Its tests run with
``python3 -m unittest discover -s tests/model -t .`` from the top of the repository, and
data-driven cases are in ``tests/cases``.

Where the interface leaves a detail open, the model makes these choices, and the
testbench should accept them or treat the detail as free:

* A drop cell with two J1 bytes (a channel fed by two timeslots) carries the offset of
  the first.
* Re-enabling a drop channel that is already enabled keeps its sequence number running.
* A J1 offset from 48 to 254 in an add cell marks no byte.
* The cell count in the channel status register includes a head cell that has started
  to play. The fill compared with ``FILL_HIGH`` and ``FILL_LOW`` leaves that cell out,
  as the RTL does.
* A channel that no transmit map plays and follows no played channel is trimmed after
  each arrival and never overflows, even when a gap fills it with more than 13 cells.
* Frames in which a timeslot is not added count toward the three frames between its
  justifications.
* A pass timeslot sent as AIS carries ``0x00`` in its transport overhead bytes, and in
  the C1 byte when it is timeslot 0.
* A ``READ`` answered with ``BAD_ADDRESS`` carries 0 as its data.
* A write to any address in the table ranges while the tables are busy gets ``BUSY``,
  even where the address is unused, and so does a write to the fail profiles.
* ``PREFILL``, ``FILL_HIGH`` and ``FILL_LOW`` hold four bits.

Figures from the build
----------------------

The flow synthesis report comes from the flow's own run with its delay-oriented
mapping. The first synthesis is that run on the RTL before the area changes of section
Size. The area-oriented mapping is yosys ``abc`` with the slow Liberty on the present
RTL.

====================================================== ============================== ==============================
Figure                                                 Value                          Source
====================================================== ============================== ==============================
standard cells and their area, first synthesis         71,659 cells, 1.354 mm2        flow synthesis report
flip-flops, first synthesis                            13,111                         flow synthesis report
standard cells and their area, before clock gates      59,417 cells, 1.114 mm2        flow synthesis report
standard cells and their area                          46,376 cells, 1.015 mm2        flow synthesis report
clock gates                                            854                            flow floorplan log
flip-flops, all domains                                10,831                         flow synthesis report
flops per domain (core, West line, East line, fabric)  from the first synthesis
standard cells, area-oriented, ``CHANNELS`` = 6        48,997 cells, 0.941 mm2        area-oriented yosys run
standard cells, area-oriented, ``CHANNELS`` = 4        41,622 cells, 0.819 mm2        area-oriented yosys run
``CHANNELS``                                           6                              section Size
west arm width and south arm height                    1,255.2 um, 1,005.5 um         flow floorplan report
northeast free region                                  794.4 x 1,043.0 um             flow floorplan report
utilization of the L                                   53.0 % at the floorplan        flow floorplan report
utilization of the L after placement                   55.2 %                         floorplan check, placed
WNS and TNS of clk_core, slow, ideal clocks            +0.218 ns, 0 ns                placement report
scan chain lengths                                     from the first synthesis
spare cells and groups                                 from the first placed run
peak workload power and IR drop at it                  from the first placed run
WNS and TNS per clock, slow and fast                   from the first placed run
output pad delay at 10 pF, data and clock              from the first placed run
``bench_passthrough_latency_cycles``                   10                             top-level testbench, workload
``bench_drop_cell_cycles``                             from the first testbench run
====================================================== ============================== ==============================
