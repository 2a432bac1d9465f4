Inchworm-ADM interface
======================

Inchworm-ADM connects two STS-12 ring ports, West and East, to a byte-wide cell
fabric link. This note gives what is seen at the pins: the telecom bus format, the
fabric cells, the configuration commands and registers, and the outcome wherever
two requests can meet on one table, register or channel. A testbench can be
written from it alone.

Pins
----

====================== ======= =========== =========================================================
Pin                    Dir     Clock       Function
====================== ======= =========== =========================================================
``w_rx_clk``           in      (clock)     West receive clock, 77.76 MHz
``w_rx_data[7:0]``     in      w_rx_clk    West receive byte
``w_rx_spe``           in      w_rx_clk    byte belongs to an SPE
``w_rx_c1j1``          in      w_rx_clk    C1 byte (with ``spe`` low) or J1 byte (with ``spe`` high)
``w_tx_clk``           out     (clock)     ``w_rx_clk`` forwarded with the transmit bus
``w_tx_data[7:0]``     out     w_tx_clk    West transmit byte
``w_tx_spe``           out     w_tx_clk    as ``w_rx_spe``
``w_tx_c1j1``          out     w_tx_clk    as ``w_rx_c1j1``
``e_rx_*``, ``e_tx_*`` in, out e_rx_clk    East ring, the same as West
``fab_in_clk``         in      (clock)     fabric clock, 100 MHz
``fab_in_data[7:0]``   in      fab_in_clk  ingress cell byte
``fab_in_soc``         in      fab_in_clk  first byte of an ingress cell
``fab_in_ready``       out     fab_out_clk the chip can take another cell
``fab_out_clk``        out     (clock)     ``fab_in_clk`` forwarded with the egress bus
``fab_out_data[7:0]``  out     fab_out_clk egress cell byte
``fab_out_soc``        out     fab_out_clk first byte of an egress cell
``core_clk``           in      (clock)     core clock, 117.5 MHz
``rst_n``              in      async       chip reset, low active
``test_mode``          in      static      scan test mode
``scan_en``            in      core_clk    scan shift enable
``w_sf``, ``e_sf``     in      async       West and East ring signal fail, high active
``irq``                out     core_clk    interrupt, high active
====================== ======= =========== =========================================================

All data pins are launched and sampled on the rising edge of their clock. The core
clock, the fabric clock and the line clocks are asynchronous to each other.
``w_rx_clk`` and ``e_rx_clk`` come from one framer clock, so they have the same
frequency. Pass-through depends on this. Their phase may wander by one line cycle
either way from its value at a transmit FIFO's last start, slip or realignment without
a slip, and a wander of two cycles can slip. In functional mode ``test_mode`` and ``scan_en`` are
held low.

Telecom bus
-----------

Frame
~~~~~

Each ring port carries an STS-12 frame of 9 rows of 1080 bytes, one byte per clock,
125 us a frame. Byte ``b`` of a row (0 to 1079) belongs to STS-1 timeslot ``b mod 12``
and lies in column ``b div 12`` (0 to 89) of that STS-1. Columns 0 to 2 are transport
overhead, columns 3 to 89 are the SPE area, 783 bytes per STS-1 per frame.

================ ============================ ==========================================
Position         Row, byte                    Meaning
================ ============================ ==========================================
C1               row 0, byte 24               frame reference: ``c1j1`` high, ``spe`` low
H1               row 3, bytes 0 to 11         pointer byte 1 of timeslots 0 to 11
H2               row 3, bytes 12 to 23        pointer byte 2
H3               row 3, bytes 24 to 35        pointer action byte
SPE area         columns 3 to 89, every row   SPE bytes unless justified
================ ============================ ==========================================

The framer marks every SPE byte with ``spe`` and each J1 byte with ``c1j1`` and
``spe`` both high. A negative justification puts an SPE byte in H3, marked by
``spe``. A positive justification leaves the first SPE-area byte after H3 unmarked.

Receive framing
~~~~~~~~~~~~~~~

The receive side finds the frame from the C1 marker. Bytes before the first C1 after
a reset are discarded. Every later C1 sets the byte count again, so a C1 at an
unexpected place reframes the port at once. Without C1 markers the count runs on.

Transmit frame
~~~~~~~~~~~~~~

Each transmit port has a frame counter that follows the opposite port's receive
frame, so ``e_tx`` follows ``w_rx`` and ``w_tx`` follows ``e_rx``. The transmit C1
marker is at row 0, byte 24 of the transmit frame. A reframe of the receive port
moves the opposite transmit frame at once, so that transmit frame is shorter or longer
than 9720 bytes, and pass-through goes on. What a transmit timeslot carries is set by
the active transmit map of its port:

========== ===================================================================
Source     Transmit timeslot contents
========== ===================================================================
pass       the opposite port's received byte of the same timeslot and position,
           with its ``spe`` and J1 marker as received
add        the bytes of an add channel, framed by the chip (below)
AIS        path AIS: H1, H2, H3 and every SPE-area byte are ``0xFF``, ``spe``
           on columns 3 to 89, no J1 marker
========== ===================================================================

A pass timeslot is sent as AIS instead when any of the following holds:

* the opposite port's active receive map sets that timeslot to drop (not drop and
  continue);
* the squelch table of the transmit port squelches the timeslot;
* the opposite receive stream is lost or is being realigned, or the transmit FIFO
  slipped in this frame (below).

Transport overhead bytes other than H1, H2 and H3 carry the received byte in a pass
timeslot and ``0x00`` in add and AIS timeslots, including a pass timeslot that is
sent as AIS. The C1 byte carries the received byte when timeslot 0 is a pass
timeslot that is not sent as AIS.

Add timeslots
~~~~~~~~~~~~~

An add timeslot is framed locally, so its rate follows its own add channel and not
the received stream. ``spe`` is high on columns 3 to 89 in every row. The add
channel supplies the SPE bytes in order. A J1 marker goes on the byte whose index in
its cell equals the cell's J1 offset. H1, H2, H3 and other overhead bytes are
``0x00``.

Once a frame, at H3, the channel's fill decides a justification for that timeslot:

* fill at or above the high threshold: negative justification, H3 carries the next
  SPE byte with ``spe`` high (784 bytes in this frame);
* fill at or below the low threshold: positive justification, the byte at row 3,
  column 3 carries ``0x00`` with ``spe`` low (782 bytes);
* otherwise none.

At least three frames without a justification lie between two justifications of one
timeslot. With two timeslots playing one add channel, their justifications are free.
The downstream framer builds the pointer from these markers.

Pass-through latency
~~~~~~~~~~~~~~~~~~~~

A byte received at a rising edge of ``w_rx_clk`` leaves on ``e_tx_data`` at most 13
line-clock cycles later (13 edges of ``e_tx_clk``), and likewise from East to West.
This holds with the two line clocks at one frequency and any phase, from the second
transmit frame after the end of a pause, a slip, a line clock stall, a reset or a
reframe.

Stream loss, realignment and slip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receive stream pauses when its bytes stop arriving, for example because its clock
stops. The byte sampled at the last edge before a receive clock stops enters the chip
when the clock starts again, as the first byte after the pause, and the transmit frame
sends AIS in its place. The opposite transmit frame then runs on alone at its last phase from the
first missing byte, so the transmit port never runs dry: pass timeslots carry AIS,
and add and AIS timeslots go on as mapped. The stream is lost while its line domain
is in reset or once the pause has lasted 64 core cycles, and ``STREAM_LOST`` is then
raised. When bytes arrive again after any pause, short or long, pass timeslots stay
AIS until a whole frame of the stream has been received from C1 to C1. The transmit
frame then takes the stream's phase at that C1. That one transmit frame can be
shorter or longer than 9720 bytes. Pass-through then resumes.

The transmit FIFO between the core and a transmit port runs at a fixed fill. If it runs
dry, overflows, or stays at least two to four entries above that fill (the figure set
by the phase of the clocks at its last start or slip) for 32 core cycles while its
stream is present (its transmit clock stalls or runs fast or slow against the opposite
receive clock), it is filled again to that level, every pass timeslot of the rest of
that frame and of the next whole transmit frame carries AIS, and ``TX_SLIP`` is raised.
While it refills the transmit port sends at most 21 zero bytes (``0x00`` with ``spe``
and ``c1j1`` low) in place of frame bytes. The bytes after them are consecutive bytes
of the transmit frame up to its next C1, with AIS in pass timeslots, so their places
can be counted back from that C1. A FIFO that slips again before that C1 refills in the
same way. The bound holds at every phase of the clocks while both line clocks run at
their rate, from the first zero until the FIFO has refilled. A stall of four or more
cycles of a transmit clock slips its FIFO, and a stall of two or three cycles may. A
stall that does not slip leaves the FIFO as many entries above its fill, and later
stalls add to it. When a stalled transmit clock starts again the port first sends the
bytes its FIFO holds, then refills. How many add bytes a channel gives for transmit
positions lost or gained in a slip, a reset or a realignment is free.

Fabric link
-----------

Cells
~~~~~

A cell is 56 bytes: an 8-byte header and 48 payload bytes. ``soc`` is high on byte 0.
Multi-byte fields are big-endian.

====== ========================================================================
Byte   Header field
====== ========================================================================
0      bits 7:4 cell type; bits 3:0 as the type gives
1      connection ID (drop and add cells) or request tag (configuration cells)
2, 3   sequence number (drop and add cells), else 0
4      J1 offset (drop and add cells): the payload index 0 to 47 of the J1 byte,
       ``0xFF`` for none; else 0
5, 6   0
7      HEC: CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, over bytes 0 to 6,
       most significant bit first, no final inversion
====== ========================================================================

====== ================================ =====================================================
Type   Name                             Byte 0 bits 3:0
====== ================================ =====================================================
0x0    idle                             0
0x1    drop (egress), add (ingress)     egress: bit 3 port (0 West, 1 East), bits 2:0 drop
                                        channel; ingress: 0
0x2    configuration request (ingress)  0
0x3    configuration reply (egress)     0
====== ================================ =====================================================

An idle cell is 56 zero bytes, since the HEC of zeros is zero.

Egress
~~~~~~

The chip sends cells back to back, a new ``fab_out_soc`` every 56 cycles of
``fab_in_clk``. For each cell slot it chooses, in this order:

#. a configuration reply that has waited behind 63 drop cells;
#. a complete drop cell, alternating between the West and East drop buffers when
   both hold one;
#. a configuration reply;
#. an idle cell.

At six drop channels a port, one timeslot a channel, the drop load is 195.75 cells a
frame against 223 slots, so replies go out in slots that drop cells leave free. A
drop load above the link rate (more than 13 timeslots dropped in all) fills every
slot that a reply does not take, and a reply then starts within 65 cell slots of
reaching the head of the reply queue. Drop cells of one channel leave in sequence
order. The order between channels and ports is free.

While the fabric domain is in reset, ``fab_out_data`` and ``fab_out_soc`` are low,
so a cell that is on the pins when the reset comes is cut short and the fabric
discards it. The first cell after the reset starts within 64 cycles.

Ingress
~~~~~~~

The fabric sends cells as 56 consecutive bytes, with ``fab_in_soc`` on byte 0. Bytes
between cells, without ``soc``, are ignored. The fabric samples ``fab_in_ready`` with
``fab_out_clk`` and may start a cell only if it was high at one of the last 8 rising
edges of ``fab_out_clk``. The
chip lowers ``fab_in_ready`` while less than 64 bytes of its ingress FIFO are free
and while the fabric or core domain is in reset, so a cell that the fabric starts is
never lost for lack of space.

The chip checks each cell:

================================= ==============================================
Condition                         Outcome
================================= ==============================================
HEC wrong                         discarded, ``HEADER_ERRORS`` counted, ``HEADER_ERROR`` raised
type 0                            discarded
type not 0, 1 or 2                discarded, ``UNKNOWN_CELLS`` counted
``soc`` before byte 55            the short cell is discarded, ``SHORT_CELLS`` counted;
                                  the new ``soc`` starts a cell
type 1                            add cell, steered to add channels
type 2                            configuration request
================================= ==============================================

A wrong HEC is reported instead of an unknown type. A cell cut short after its byte 7
counts as short and, if its header failed, as that failure too.

After a reset of the core or fabric domain, bytes up to the next ``soc`` are ignored.

Drop channels
-------------

Each port has six drop channels. The receive map of a port gives each of its 12
timeslots a mode and a drop channel. A drop channel that is enabled packs the SPE
bytes (``spe`` high) of the timeslots mapped to it, in arrival order, 48 to a cell.
One timeslot a channel is the intended use. A channel fed by two timeslots packs
both streams interleaved.

====== ============================================================================
Field  Drop cell
====== ============================================================================
byte 0 ``0x10``, port in bit 3, channel in bits 2:0
byte 1 the channel's connection ID register
2, 3   the channel's sequence number: 0 for the first cell after reset or after the
       channel is enabled, then one more each cell, modulo 65536
4      index of the J1 byte in the payload, or ``0xFF``
====== ============================================================================

Each channel has six cell slots in its port's drop buffer. A cell that starts while
all six hold cells waiting for the link is discarded; its sequence number is used
all the same, so the far end sees the gap. ``DROP_OVERFLOW`` is raised. A channel that is disabled stops at once; its
partly packed cell is lost.

Add channels
------------

Connection table
~~~~~~~~~~~~~~~~

Each port has a connection table of 256 entries, indexed by connection ID, in an
active and a standby bank. An entry names up to three add channels of its port: the
one used normally and the ones used when the West or the East ring has failed.

========= ===================================================================
Bits      Connection table entry
========= ===================================================================
15:14     destination in use: 0 working, 1 West-fail, 2 East-fail, 3 none
13:12     0
11:8      working destination: bit 11 valid, bits 10:8 channel
7:4       West-fail destination, same format
3:0       East-fail destination, same format
========= ===================================================================

An add cell with connection ID ``n`` is written, in each port, to every channel that
entry ``n`` names:

* every valid destination of the active entry, the one in use and the protection
  ones, so a protection channel is filled from the start of the connection;
* the destination in use of the standby entry, if valid, so a connection that a
  swap will move is filled ahead.

A channel takes a cell only from the connection that owns it (``OWNER`` register),
so a channel only ever receives its own connection's cells, whatever the tables say.
Cells for other connections are dropped silently at that channel.

Add channel buffer
~~~~~~~~~~~~~~~~~~

Each add channel buffers up to 13 cells.

============================================ =======================================
Event                                        Outcome
============================================ =======================================
first cell after reset or an ``OWNER`` write stored; the next expected sequence number is one more
sequence number as expected                  stored
sequence number ahead by k, 1 <= k <= 12     k cells of 48 ``0xFF`` bytes without J1 are stored first, then the cell
sequence number ahead by more, or behind     stored, no fill; counting restarts from it
cell (with its fill) does not fit            the cell and its fill are discarded, ``OVERFLOW`` flagged; the next expected number is still one more than this cell's
============================================ =======================================

"Ahead" means ``(seq - expected) mod 65536`` in 1 to 32767.

A channel first fills to its pre-fill level (``PREFILL`` cells, default 4), then plays
its bytes in order, 48 per cell. If it runs out, it plays ``0xFF`` bytes, flags
``UNDERRUN``, and plays again once it has refilled to the pre-fill level. While it
is filling it plays ``0xFF``.

A channel that no active transmit map plays, and that has the same valid ``OWNER`` as
a played channel of its port (the lowest-numbered one if there are several), keeps
its read position in step with that channel. It drops the cells that channel has
finished and skips the bytes it has played. When a swap brings the channel in, its
first byte is the byte after the last one the old channel played, with none skipped
or repeated, provided it has taken every cell that the old channel still holds, the
one being played included, neither channel discarded a cell the other stored or had
its ``OWNER`` written meanwhile, and its first byte is not due within 50 core cycles
of the old channel finishing a cell. Any other channel that no active
transmit map plays keeps only its ``PREFILL`` newest cells, discarding the oldest as
new ones arrive, so that it is ready to play with a short delay when a swap brings it
in.

A played cell's slot is free from the read of its last word, a few bytes before its
last byte leaves, and whether a cell fits is decided when it is written into the
channel, which can be long after it ends at the fabric pins while the ingress FIFO
holds other cells. Which cell of a burst into a full channel is discarded is
therefore free.

The fill seen by the justification is the number of whole cells held. ``FILL_HIGH``
(default 7) and ``FILL_LOW`` (default 2) are the thresholds.

Configuration
-------------

Requests and replies
~~~~~~~~~~~~~~~~~~~~

A configuration request is a cell of type 2. Its header byte 1 is a tag that the
reply repeats. Its payload holds one command:

========= ======================================================
Payload   Request
========= ======================================================
0         opcode
1, 2      register address
3, 4      data
5 to 47   ignored
========= ======================================================

========= ============ ===============================================================
Opcode    Command      Action
========= ============ ===============================================================
0x01      WRITE        write data to the address
0x02      READ         read the address
0x03      SWAP         swap the standby banks into service at the next frame boundary
0x04      VALIDATE     mark the standby banks valid for a swap
0x05      RESET        soft reset of the domains set in data bits 0 (core), 1 (West line),
                       2 (East line), 3 (fabric)
========= ============ ===============================================================

Every request gets one reply cell of type 3, in request order, except a RESET that
includes the core or fabric domain, which gets none. The reply payload is:

========= ===================================================================
Payload   Reply
========= ===================================================================
0         opcode, as requested
1, 2      address, as requested
3, 4      read data for READ, else the request's data
5         status: 0 OK, 1 BUSY, 2 REFUSED, 3 BAD_ADDRESS, 4 BAD_OPCODE
6 to 47   0
========= ===================================================================

The host keeps at most four requests outstanding (sent and not yet answered). A
request that arrives while four replies are pending is discarded without a reply,
``REQUEST_DISCARDS`` is counted and ``REQUEST_DISCARD`` raised. Add cells never
wait for configuration.

Registers
~~~~~~~~~

Registers are 16 bits wide. Unused bits read 0. A write to a read-only or unused
address, or a read of an unused one, gets ``BAD_ADDRESS``. ``ts`` is a timeslot
(0 to 11), ``ch`` a channel (0 to 5), ``cid`` a connection ID. With fewer than six
channels (``CHANNELS`` 4 or 5) the registers of the missing channels are unused
addresses, and a map entry or destination that names a channel at or above
``CHANNELS`` selects none: nothing is dropped or stored, and a transmit timeslot sends
AIS.

=================== ====== =============================================================
Address             Access Register
=================== ====== =============================================================
0x0000              R      ``ID``, 0x0ADA
0x0001              R      ``STATUS``: bit 0 standby valid, 1 swap armed (from the arming,
                           for a pin swap the end of its copy, until both directions
                           have flipped), 2 tables busy, 3 West-to-East bank,
                           4 East-to-West bank
0x0002              R/W1C  ``IRQ_STATUS`` (bits below)
0x0003              R/W    ``IRQ_MASK``, 0 after reset
0x0004              R      ``REQUEST_DISCARDS``
0x0005              R      ``HEADER_ERRORS``
0x0006              R      ``UNKNOWN_CELLS``
0x0007              R      ``SHORT_CELLS``
0x0100 + ts         R/W    West receive map, standby bank
0x0110 + ts         R/W    East receive map, standby bank
0x0120 + ts         R/W    West transmit map, standby bank
0x0130 + ts         R/W    East transmit map, standby bank
0x0140 + ts         R/W    West squelch entry, standby bank
0x0150 + ts         R/W    East squelch entry, standby bank
0x0160              R/W    West isolated-node mask, standby bank
0x0161              R/W    East isolated-node mask, standby bank
0x0200 to 0x0261    R/W    West-fail profile, same layout as 0x0100 to 0x0161
0x0300 to 0x0361    R/W    East-fail profile, same layout
0x0400 to 0x0461    R      active banks, same layout
0x1000 + cid        R/W    West connection table, standby bank
0x1100 + cid        R/W    East connection table, standby bank
0x1200 + cid        R      West connection table, active bank
0x1300 + cid        R      East connection table, active bank
0x2000 + ch         R/W    West drop channel: bit 15 enable, bits 7:0 connection ID
0x2008              R      West drop overflow count
0x2100 + ch         R/W    East drop channel
0x2108              R      East drop overflow count
0x3000 + ch         R/W    West ``OWNER``: bit 15 valid, bits 7:0 connection ID; a write
                           empties the channel
0x3008              R/W    West ``PREFILL``, cells, 1 to 12, default 4
0x3009              R/W    West ``FILL_HIGH``, cells, default 7
0x300A              R/W    West ``FILL_LOW``, cells, default 2
0x3010 + ch         R/W1C  West channel status: bits 3:0 cells held (read only),
                           bit 8 ``UNDERRUN``, bit 9 ``OVERFLOW``, bit 10 playing (read only)
0x3100 to 0x3115    R/W    East add channels, same layout
=================== ====== =============================================================

Counters saturate at 0xFFFF and clear only by reset. A counter read counts every cell
that arrived before the request, and may count later cells up to its processing.
Reset values are 0 unless given.

=========== ======================== =======================================================
Bits        Map entry                Values
=========== ======================== =======================================================
4:3         receive map mode         0 pass, 1 drop, 2 drop and continue, 3 as 0
2:0         receive map drop channel 0 to 5
4:3         transmit map source      0 pass, 1 add, 2 AIS, 3 as 2
2:0         transmit map add channel 0 to 5
=========== ======================== =======================================================

Reset leaves every map entry 0: all timeslots pass, nothing is dropped.

A squelch entry holds the source node in bits 7:4 and the destination node in bits
3:0 of a timeslot that passes through toward that port. The isolated-node mask has
one bit per ring node (0 to 15). A pass timeslot is sent as AIS when its source or
destination node is marked isolated.

``IRQ_STATUS`` bits are set by their event and stay set until written with 1.
``irq`` is high while any set bit is unmasked in ``IRQ_MASK``.

====== ======================= ===============================================
Bit    Name                    Set by
====== ======================= ===============================================
0      ``STREAM_LOST_W``       West receive stream lost (set while lost)
1      ``STREAM_LOST_E``       East receive stream lost (set while lost)
2      ``TX_SLIP_E``           East transmit FIFO slip
3      ``TX_SLIP_W``           West transmit FIFO slip
4      ``UNDERRUN``            an add channel underran
5      ``OVERFLOW``            an add channel overflowed
6      ``DROP_OVERFLOW``       a drop cell was discarded
7      ``SWAP_DONE``           both directions have flipped
8      ``SWAP_CANCELLED``      a queued swap command was cancelled by a pin
9      ``HEADER_ERROR``        an ingress cell had a wrong HEC
10     ``REQUEST_DISCARD``     a configuration request was discarded
====== ======================= ===============================================

Bank swap
---------

Maps, squelch tables and connection tables each have an active and a standby bank.
Writes go to the standby banks and to the two fail profiles. A swap puts the
standby banks into service and the old active banks become the standby banks.

Triggers
~~~~~~~~

* ``SWAP``: refused (``REFUSED``) unless the standby banks are valid. Otherwise it
  is armed, or queued behind a swap that is still in progress, and the reply is OK.
* A rising edge of ``w_sf`` (``e_sf``): the West-fail (East-fail) profile is loaded
  into the standby maps and squelch tables in one cycle, and each port's connection
  table is copied from the active into the standby bank with its destination in use
  set to West-fail (East-fail), all three destinations kept. The copy takes about
  2.2 us. The standby banks are then marked not valid, a queued ``SWAP`` is
  cancelled (``SWAP_CANCELLED``), and the swap is armed.
* ``VALIDATE`` marks the standby banks valid. A swap triggered by a pin, and a reset,
  mark them not valid. A ``SWAP`` after a fail swap is therefore refused until the
  host has rewritten and validated the standby banks, so it cannot put traffic back
  on the failed ring.
* Falling edges of ``w_sf`` and ``e_sf`` do nothing. A pin that is already high when the
  core leaves reset is not an edge. An edge of a pin during a swap, that pin's own
  included, starts one more swap of that pin when the swap has completed; further
  edges of that pin meanwhile add nothing.
* A level of a signal-fail pin must last at least two core cycles to be seen.

Where triggers meet:

=========================================== =========================================
Case                                        Outcome
=========================================== =========================================
pin edge and ``SWAP`` in the same cycle     the pin wins; the command is refused
both pin edges in the same cycle            West first; East is handled when the West
                                            swap has completed
a pin edge while a swap is in progress      handled when that swap has completed
``SWAP`` while a swap is in progress        queued (reply OK), or cancelled by a pin
second ``SWAP`` while one is queued         refused
table write while tables are busy           not written, ``BUSY``
``VALIDATE`` while tables are busy          not done, ``BUSY``
=========================================== =========================================

The tables are busy from a pin edge or an arming until both directions have flipped.

Flip
~~~~

Once a swap is armed, each direction puts its tables into service when the C1 byte
of a new frame reaches its map look-up. The West-to-East direction switches the West
receive map, the East transmit map and the East squelch table. The East-to-West
direction switches the others. Both ports' connection tables switch together, at
the first of the two directions' flips. A direction whose stream is lost flips at
its own transmit frame's C1, as does one that is still realigning. Its receive map
then changes within the receive frame. Every byte of a frame is handled by one bank, so no
transmit frame mixes old and new maps. ``SWAP_DONE`` is raised when both directions
have flipped.

A read of an active bank returns the bank in service in the cycle of the read. A
read during a swap may return either the old or the new bank, and the order is free.
Likewise, when a C1 byte reaches the look-up within two core cycles of the arming,
that frame or the next one may be the first with the new banks.

Resets
------

``rst_n`` resets every domain. ``RESET`` resets single domains for 64 core cycles.

=========== ===========================================================================
Domain      Outcome of its reset alone
=========== ===========================================================================
core        every table, register, counter, add channel and drop channel returns to
            its reset value. The FIFOs between the core and the other domains are
            emptied on both sides. ``fab_in_ready`` is low. Transmit ports run dry and
            send zeros.
West line   the West receive and transmit FIFOs are emptied. West transmit pins send
            zeros while in reset. The East transmit frame runs alone with AIS in pass
            timeslots. After the reset the West transmit port sends zeros until its
            FIFO has reached the fixed fill, then consecutive bytes of the transmit
            frame, whose places count back from its next C1.
East line   as West, mirrored.
fabric      the ingress, reply and drop-cell FIFOs are emptied on both sides. Drop
            cells waiting or being packed and replies pending are lost. Drop sequence
            numbers run on, so the far end sees the gap.
            ``fab_in_ready`` is low, the egress pins are low.
=========== ===========================================================================

Requests that the core had taken before a fabric or core reset may get no reply, so
the host counts its outstanding requests as answered once such a reset is over.

No port takes a transfer while the logic behind it is in reset. A port's first
transfer after its reset ends is handled normally.

A receive port ignores the bytes sampled on the first three rising edges of its
receive clock after ``rst_n`` rises, or after a ``RESET`` of its line domain ends, and
takes every byte from the fourth edge on. A C1 on the third edge is therefore lost,
and a C1 on the fourth edge frames the port. This holds at every phase of
``core_clk`` and of the line clocks, with ``core_clk`` running. Edges are counted from
the first one that follows the release by more than the recovery time of the reset
synchronizers, so a release close to an edge may count from the next one.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed by ``rst_n`` and eight
scan chains use functional pads. Chains 0 to 4 (core) and 5 (fabric) enter on
``fab_in_data[5:0]`` and leave on ``fab_out_data[5:0]``; chain 6 (West line) enters
on ``w_rx_data[0]`` and leaves on ``w_tx_data[0]``; chain 7 (East line) enters on
``e_rx_data[0]`` and leaves on ``e_tx_data[0]``. ``scan_en`` high shifts. Every pad
clock runs at 25 MHz in shift.
