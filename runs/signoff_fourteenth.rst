Fourteenth to sixteenth passes: the add channel compare gate as an ECO
======================================================================

A swap onto an add channel that follows a played channel skipped bytes when the
follower had just been fed again. While a following channel is empty its head sequence
number is its stale expected number, behind its leader's, so the registered flag
``behind`` was set. In the cycle in which a cell with a restarted count was stored,
``behind`` still held that stale result and ``skip`` dropped the new cell at once. A
flip while the leader played that cell then skipped the rest of it, and a flip before
it sent ``0xFF`` bytes until the next cell.

``49c0512`` registers ``behind`` and ``level`` only from a head cell that is held and
is not moved at that edge (``compare_valid``). The bench test ``move_refed`` (run
``cells,move_fed,move_refed``, ``9d62552``) clears and restores the follower's standby
entry so that it restarts its count, and times the swap into the first cell it takes
back:

.. code-block:: text

   before 49c0512  ERROR West timeslot 6 at 2380.408 us: byte 0 of cell seq 14088 follows
                   byte 32 of cell seq 14087, 15 bytes skipped
                   ERROR East timeslot 10 at 2378.396 us: byte 0 of cell seq 495 follows
                   byte 14 of cell seq 494, 33 bytes skipped
   49c0512         West timeslot 6: 3838 bytes followed across the move from channel 0 to 5
                   East timeslot 10: 3838 bytes followed across the move from channel 3 to 1
                   BENCH PASS

The ECO
-------

The thirteenth pass's layout takes the change as a functional ECO on its second-round
database (``eco2.odb``, ``make views`` at ``57b9d5d``). ``flow/eco_rtl.tcl`` gives each of
the twelve channels an OR4 of its cell count, a NOR2B of that with the input of
``cut_flush`` (``head_moves``) and an AND2 in front of the D pins of ``behind`` and
``level``: 48 cells. It legalizes them with every other cell locked, which found room
on both passes (62 decap cells made room), and reroutes the nets of the new cells.
``make eco-rtl`` runs it and the final stage on its database, and ``make -o
build/inchworm/final.odb gds views`` writes the GDS and views. ``make synth`` of the
mended RTL gives the netlist that sign-off's ``equiv`` compares the layout with, and
``rtl`` compares the layout with the RTL.

Both passes ran in clones beside the project's checkout, each on a copy of the
thirteenth pass's build folder, with the Makefile's default thread counts.

Fourteenth pass
---------------

``make eco-rtl`` at ``49c0512``, 16:29 to 17:01; the GDS at 17:23. On placement
estimates the gated inputs met setup by 0.457 ns at the slow corner and hold by
0.279 ns at the fast corner. The router left 1,567 violations after its first pass and
0 after its fourth, with no antenna violation. The flow's final report read as on the
thirteenth pass (slow setup -0.106 ns on ``clk_fab_out``, the corners' mixing).

The sign-off command at ``9d62552`` (``signoff run signoff/inchworm.toml -j 8
--record``, started 17:23) failed the electrical group on fanout:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1275 s
         fail fanout/func/slow_1p08V_125C: 10 pins over; worst
              u_core.u_tsi_e.cells_bus[0]$_DFFE_PN0P_/Q 9 (at most 8), ...

Ten count bits of the thirteenth pass already drove 8 pins, and the OR4 made 9. The
script did not count the loads it added. Every other group that had ended by then
passed, equiv (6 of 6), slack (39 of 39), clocks (25 of 25), bench (18 of 18) and
gatesim (24 of 24) among them; the rest of that run is below.

Fifteenth pass
--------------

``af38d3e`` puts an ``sg13g2_buf_1`` at the OR4 for each count bit over the limit,
driving the OR4 and the bit's scan link (its SCD pin), which the functional mode does
not time and the shift mode times at 25 MHz. ``make eco-rtl`` at ``af38d3e`` buffered
the same ten bits (58 cells in all).

``make eco-rtl`` ran from 18:22 to 18:51 and the GDS was written at 19:07. The count
bits' buffers and the 48 cells legalized with every other cell locked again; the router
left 1,519 violations after its first pass and 0 after its fourth, with no antenna
violation. The flow's final report read as on the thirteenth pass.

The whole sign-off command at ``af38d3e`` (``-j 8 --record``, locked limits compared,
started 19:07, ended 20:57) ended SIGNOFF FAIL: 28 groups passed, slack failed on one
endpoint and exceptions stayed open on its ``tool:`` row. DRC found 0 violations in
6,124 s. Its lines, one-line notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 265 s
   PASS  placement    3 of 3 items passed, 295 s
   PASS  grid         11 of 11 items passed, 343 s
   PASS  crossings    12 of 12 items passed, 399 s
   PASS  parasitics   3 of 3 items passed, 651 s
   PASS  electrical   19 of 19 items passed, 652 s
   FAIL  slack        38 of 39 items passed, 668 s
   PASS  corners      12 of 12 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 780 s
   OPEN  exceptions   2 of 3 items passed, 907 s
   PASS  clocks       25 of 25 items passed, 907 s
   PASS  constrained  19 of 19 items passed, 907 s
   PASS  sdc          23 of 23 items passed, 907 s
   PASS  bench        18 of 18 items passed, 1459 s
   PASS  power        6 of 6 items passed, 1604 s
   PASS  ir           2 of 2 items passed, 2672 s
   PASS  routing      6 of 6 items passed, 3099 s
   PASS  lvs          27 of 27 items passed, 3642 s
   PASS  macros       15 of 15 items passed, 3801 s
   PASS  gatesim      24 of 24 items passed, 3973 s
   PASS  mutants      2 of 2 items passed, 4299 s
           note: survivor 92 (control): rtl/add_steer.v:467: 'copy_start & ~clearing' stuck at 0 as the condit
   PASS  rtl          6 of 6 items passed, 4474 s
   PASS  drc          3 of 3 items passed, 6124 s
           note: not counted: 1015 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 66 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL inchworm (not signed off): 28 passed; failed: slack; open: exceptions; not applicable: frozen,
   rebuilt, levels, record

Its ``--record`` wrote the run's figures to ``runs/signoff.csv``; that file is left as the
thirteenth pass's run wrote it, since this run failed slack. Figures of the run: hold
+0.035 ns at the fast corner, output hold +0.042 ns, coverage 99.46 % of lines and
98.35 % of branches, mutants 30 of 30 and 19 of 20 in control (the known survivor),
power 159.0 mW (97.3 mW in the pads' own cells), IR drop VSS 0.77 % (9.23 mV) and VDD
0.48 %.

The fanout that failed the fourteenth pass is met (electrical 19 of 19). The one setup
miss is new:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.023453 ns (at least 0),
        u_core.u_tsi_e.access_offset[6]$_DFFE_PN0P_/Q to _75865_/GATE; 1 of 23778
        endpoints miss
   ...  0.5169   9.2440 v _53740_/Y (sg13g2_nand3_1)     3 loads, 34.8 fF
        0.6225   9.8664 ^ _53741_/Y (sg13g2_nor3_1)
        0.2999  10.1664 v _68415_/Y (sg13g2_nand2_1)
                10.1674 v _75865_/GATE (sg13g2_slgcp_1)

``_53740_`` drives the input of ``cut_flush`` (``head_moves``) of an East channel, and
the ECO hung the NOR2B on it, placed at ``behind``, with a long wire. Own checks
through ``make`` on ``final.odb``: ``check-layout`` 9 of 10 (utilization 63.0 %, the
listed miss), ``check-head-bound`` 5 of 5, ``scan-shift-final`` 8 of 8 (the buffered
scan links shift), ``xcheck`` 34 of 34.

Sixteenth pass
--------------

``f028a89`` places each NOR2B at the driver of ``head_moves`` instead, so that net takes
one pin and a short wire and the long wire moves to the NOR2B's output, which feeds
only the two AND2. ``make eco-rtl`` at ``f028a89`` (19:37 to 20:09, beside the
fifteenth pass's sign-off run): 117 decap cells made room, the locked legalization
held, the router went from 1,589 violations to 0 in four passes with no antenna
violation, and on placement estimates the gated inputs met setup by 0.621 ns.

The sign-off command was run on it in two parts, each with ``--only`` and its own
``--out`` and the locked limits compared, since a whole run (about 2 h) could not end
within this session. The first (20:07 to 20:19) took the timing and netlist groups, the
second (20:27 to 21:21) every other group but DRC:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 474 s
   PASS  corners      12 of 12 items passed, 476 s
   PASS  slack        39 of 39 items passed, 476 s
   PASS  clocks       25 of 25 items passed, 693 s
   PASS  constrained  19 of 19 items passed, 693 s
   PASS  sdc          23 of 23 items passed, 694 s
   SIGNOFF PARTIAL inchworm (not signed off): 11 passed; not run: ... gate

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  crossings    12 of 12 items passed, 253 s
   PASS  grid         11 of 11 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 1302 s
   PASS  bench        18 of 18 items passed, 1388 s
   OPEN  exceptions   2 of 3 items passed, 1442 s
   PASS  power        6 of 6 items passed, 1522 s
   PASS  macros       15 of 15 items passed, 1692 s
   PASS  routing      6 of 6 items passed, 2170 s
   PASS  gatesim      24 of 24 items passed, 2407 s
   PASS  ir           2 of 2 items passed, 2594 s
   PASS  rtl          6 of 6 items passed, 2663 s
   PASS  mutants      2 of 2 items passed, 2763 s
           note: survivor 92 (control): rtl/add_steer.v:467: 'copy_start & ~clearing' stuck at 0 as the condit
   PASS  lvs          27 of 27 items passed, 3133 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 78 s
   SIGNOFF PARTIAL inchworm (not signed off): 17 passed; open: exceptions; not run: ...

Together they pass 28 groups; exceptions is open on its ``tool:`` row as before. The
figures equal the thirteenth pass's: setup +0.103 ns at the slow corner, hold
+0.035 ns at the fast corner, output hold +0.042 ns, shift setup +1.384 ns, functional
port skew at most 0.373 ns, clock slew 127.1 ps, coverage 99.46 % and 98.35 %, mutants
30 of 30 and 19 of 20 in control (the known survivor), power 159.0 mW and IR drop VSS
0.77 % (9.23 mV). Own checks through ``make`` on ``final.odb``: ``check-layout`` 9 of 10
(utilization 63.0 %), ``check-head-bound`` 5 of 5, ``scan-shift-final`` 8 of 8,
``xcheck`` 34 of 34.

The whole command was then run once on the same build folder, at ``f028a89``
(``signoff run signoff/inchworm.toml -j 8 --record``, locked limits compared, 21:33 to
23:31 on a later day, beside a build from synthesis in another clone). It ended
SIGNOFF OPEN: 29 groups passed and exceptions stayed open on its ``tool:`` row with the
same audit line. DRC found 0 violations in 6,792 s. Its lines, one-line notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  placement    3 of 3 items passed, 313 s
   PASS  crossings    12 of 12 items passed, 365 s
   PASS  antenna      1 of 1 items passed, 445 s
   PASS  grid         11 of 11 items passed, 917 s
   PASS  bench        18 of 18 items passed, 1002 s
   PASS  coverage     3 of 3 items passed, 1037 s
   PASS  macros       15 of 15 items passed, 1211 s
   PASS  parasitics   3 of 3 items passed, 1245 s
   PASS  electrical   19 of 19 items passed, 1245 s
   PASS  corners      12 of 12 items passed, 1247 s
   PASS  slack        39 of 39 items passed, 1247 s
   PASS  power        6 of 6 items passed, 1294 s
   OPEN  exceptions   2 of 3 items passed, 2431 s
   PASS  clocks       25 of 25 items passed, 2432 s
   PASS  constrained  19 of 19 items passed, 2432 s
   PASS  sdc          23 of 23 items passed, 2432 s
   PASS  lvs          27 of 27 items passed, 3166 s
   PASS  ir           2 of 2 items passed, 4523 s
   PASS  gatesim      24 of 24 items passed, 4659 s
   PASS  routing      6 of 6 items passed, 4739 s
   PASS  mutants      2 of 2 items passed, 5124 s
           note: survivor 92 (control): rtl/add_steer.v:467: 'copy_start & ~clearing' stuck at 0 as the condit
   PASS  rtl          6 of 6 items passed, 5368 s
   PASS  drc          3 of 3 items passed, 6792 s
           note: not counted: 1015 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 53 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inchworm (not signed off): 29 passed; open: exceptions; not applicable: frozen,
   rebuilt, levels, record

   fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at
        constraints/func.sdc:86 [open: tool: the audit finds no path under the chain
        heads' bound ...]

Its ``--record`` wrote ``runs/signoff.csv``: setup +0.102925 ns, hold +0.034639 ns,
power 158.972 mW, cell area 1,420,216 um2, wire length 4,198,830 um, ``synth_cells``
50,139, 22 exceptions over 21,058 endpoints.
Its other figures equal the two parts': clock slew 127.12 ps, coverage 99.46 % and
98.35 %, mutants 30 of 30 and 19 of 20 in control, IR drop 9.23 mV (0.77 %).
The final stage's picture of the sixteenth pass is ``routed_sixteenth.png``; the thirteenth
pass's is ``routed_thirteenth.png``.
