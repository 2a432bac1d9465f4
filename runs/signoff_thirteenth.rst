Thirteenth pass: the twelfth pass with the port register clock cells
=================================================================

The twelfth pass's sign-off run failed one item, the clocks group's port skew of
``clk_fab`` in the functional mode at the slow corner: 0.546 ns against at most 0.5 ns,
with the registers of ``fab_in_ready``, ``fab_out_soc`` and
``fab_out_data_functional[4]`` clocked before the clock's mean arrival
(``signoff_twelfth.rst``). The clock tree builder balances sinks against the latest
arrival only, and neither ECO round planned port skew.

``57b9d5d`` adds a step to the second ECO round, ``flow/eco_skew.tcl``. At the slow
corner alone, on the first round's extracted wires and after the round's other steps, it
finds the registers that start or end a timed port path and puts a cell in front of the
clock pin of each one clocked more than 0.40 ns (80 % of the bound) before its clock's
mean: the shortest of ``sg13g2_buf_1`` and the delay cells ``sg13g2_dlygate4sd1_1``,
``sd2`` and ``sd3`` that brings it within 0.40 ns, measured one size at a time. A second
session replays the plan at the fast corner and stops the stage if a delayed register's
input pin is short of 0.03 ns of hold or a register lies outside the bound. The
transmit pad hold plan (``flow/eco_ports.tcl``) replays the cells and copies them into
its own plan, which ``flow/eco.tcl`` replays, so the first round's script and database
stand.

The run
-------

In the twelfth pass's clone, at ``57b9d5d``, ``make views`` with the default thread
counts found every stage's inputs unchanged up to the first ECO round (``eco.odb`` of
the twelfth pass, 07:07) and rebuilt the second round, the final stage, the GDS and the
views. Times are the files' own.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - ECO second round (``eco2.odb``)
     - 11:18:20
     - 1 h 12 min (started 10:06; planning sessions to 10:17, the skew plan and its
       check about 3 minutes each)
   * - final stage and its port reports (one corner a session)
     - 11:23:40
     - 5 min
   * - GDS
     - 11:49:02
     - 25 min (the fill took 1,467 s beside the own checks)
   * - sign-off command (``signoff run signoff/inchworm.toml -j 8 --record``)
     - 13:57:37
     - 2 h 8 min (started 11:49:13; DRC alone 7,606 s after the start)
   * - own checks through ``make`` on ``final.odb``
     - 11:38:41
     - 5 min (from 11:33:55)

The flow's figures
------------------

.. code-block:: text

   second ECO round   before: slow setup -0.058 ns, fast hold +0.035 ns (as on the twelfth pass);
                      clock pins 0 steps; 1 driver upsized and 1 buffer planned; 2 cells sized
                      up, after +0.103 / +0.035 ns
   port registers     slow corner, first round's database: clk_fab mean 2.435 ns; the
                      register of fab_in_ready and of fab_out_soc at -0.573 ns,
                      fab_out_data_functional[4] at -0.542, [0] to [3] at -0.452 to -0.453;
                      7 cells planned: sg13g2_dlygate4sd1_1 in front of fab_in_ready,
                      fab_out_soc and functional[4] (-0.345, -0.345, -0.321 ns after),
                      sg13g2_buf_1 in front of functional[0] to [3] (-0.350 ns after);
                      the fast-corner check: worst hold 0.149 ns at the delayed registers'
                      pins; the input registers u_fabric_rx.byte_data and byte_soc stay at
                      -0.385 to -0.389 ns, within the target
   transmit pads      1 delay cell, 0 ports missing hold
   legalization       locked legalization failed (DPL-0036: eco2_port_hold and eco2_skew_5),
                      every cell free; 176 decap cells made room, 74 nets rerouted; the
                      router's first pass left 2,009 violations, 0 after its stubborn-tile
                      passes; one antenna round, 0 violations after
   final              the flow's report, two corners loaded: slow setup -0.106 ns on
                      clk_fab_out (the corners' mixing; the twelfth pass read -0.012),
                      slow hold -0.185 ns, fast hold -2.698 ns (as on the twelfth pass)
   port reports       one corner a session: fab_in_ready and fab_out_soc output setup
                      +2.44 ns slow (twelfth +2.64), output hold +0.11 ns fast (twelfth +0.03)

Sign-off
--------

The command's lines (``signoff run signoff/inchworm.toml -j 8 --record``, locked limits
compared; one-line notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    12 of 12 items passed, 360 s
   PASS  antenna      1 of 1 items passed, 403 s
   PASS  placement    3 of 3 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 1016 s
   PASS  electrical   19 of 19 items passed, 1016 s
   PASS  corners      12 of 12 items passed, 1037 s
   PASS  slack        39 of 39 items passed, 1038 s
   PASS  grid         11 of 11 items passed, 1622 s
   PASS  power        6 of 6 items passed, 1697 s
   OPEN  exceptions   2 of 3 items passed, 1742 s
   PASS  clocks       25 of 25 items passed, 1742 s
   PASS  constrained  19 of 19 items passed, 1742 s
   PASS  sdc          23 of 23 items passed, 1743 s
   PASS  coverage     3 of 3 items passed, 1942 s
   PASS  macros       15 of 15 items passed, 1944 s
   PASS  ir           2 of 2 items passed, 2433 s
   PASS  bench        18 of 18 items passed, 3163 s
   PASS  gatesim      24 of 24 items passed, 3300 s
   PASS  lvs          27 of 27 items passed, 3602 s
   PASS  routing      6 of 6 items passed, 4120 s
   PASS  rtl          6 of 6 items passed, 4560 s
   PASS  mutants      2 of 2 items passed, 4645 s
           note: survivor 92 (control): rtl/add_steer.v:467: 'copy_start & ~clearing' stuck at 0
   PASS  drc          3 of 3 items passed, 7606 s
           note: not counted: 1015 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2 to Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 79 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inchworm (not signed off): 29 passed; open: exceptions; not applicable: frozen,
   rebuilt, levels, record

The exceptions item is the ``tool:`` row of ``signoff/pending``, as on every pass before.
``runs/signoff.csv`` holds this run's 17 recorded figures.

Items and figures from the run's ``report.json``:

.. code-block:: text

   setup/func/slow          +0.103 ns  reply_data[47] to u_drop_assembler_e.channel_sequence[30]
   hold/func/fast           +0.035 ns  u_drop_assembler_e.payload_data[4] to u_drop_buffer_e's A_DIN[4]
   output_hold/func/fast    +0.042 ns  e_tx_data[6]
   setup/shift/slow         +1.384 ns; hold/shift/fast +0.035 ns
   port_skew/func/slow      clk_line_e 0.373 ns, clk_fab 0.371 ns (u_fabric_rx.byte_data[3],
                            an input register), clk_line_w 0.211 ns; at most 0.5; 0 registers over
   port_skew/func/typ       at most 0.258 ns; port_skew/func/fast at most 0.185 ns
   port_skew/shift          at most 0.539 ns (clk_fab, slow) against 1.2
   clock slew               127.1 ps at typical (at most 150)
   DRC                      0 violations: 863 KLayout rules and density on the merged GDS
   coverage                 99.46 % of lines, 98.35 % of branches
   mutants                  30 of 30 caught; 19 of 20 in control (the known survivor)
   power                    159.0 mW over the workload's steady state, 97.3 mW of it in the
                            pads' own cells; the IR analysis loads the 61.6 mW of the core
   IR drop                  VSS 0.77 % (9.23 mV), VDD 0.48 % (5.72 mV)

The port skew that failed the twelfth pass is met: the seven delayed output registers no
longer bound it, and the worst register of ``clk_fab`` is now an input register at
-0.371 ns, which the plan left alone (within its 0.40 ns target).

Own checks and area
-------------------

.. code-block:: text

   check-layout       9 passed, 1 failed
                      FAIL utilization (63.0 % logic and macros, 95.9 % with fill and decap;
                           logic 1408212 um2 in 69597 cells, fill and decap 1117616 um2,
                           macros 732688 um2, L 3398983 um2)
                      spare share 1176 cells in 168 groups, 168 ties, 1.69 %; spare reach
                      worst flop 126.3 um; free region 693.6 x 1043.0 um, 0 signal shapes
   check-head-bound   5 passed, 0 failed
   scan-shift-final   8 passed, 0 failed
   xcheck             34 passed, 0 failed

``make area-breakdown`` on ``final.odb``:

.. code-block:: text

   build/inchworm/final.odb: L 3398983 um2
   class               cells     area um2  of the L
   macros                 10       732688    21.56 %
   flops               11260       715075    21.04 %
   clock gates           891        27483     0.81 %
   logic               37733       328267     9.66 %
   ties                 3741        27151     0.80 %
   clock tree           5153       206112     6.06 %
   repair buffers       8227        62991     1.85 %
   hold and delay       1248        20407     0.60 %
   spares               1344        20728     0.61 %
   physical           119662      1117616    32.88 %
   utilization                    2140900    62.99 %

The four ``sg13g2_buf_1`` of the plan count among the repair buffers (their names start
``eco2_``), the three delay cells among hold and delay cells. The final stage's picture
of this database is ``routed.png``; the twelfth pass's is ``routed_twelfth.png``.

A bad input
-----------

The plan's stop was seen to work: the slow session, run on a scratch copy of the
inputs with the bound set to 0.20 ns, planned the same seven cells and stopped with
"port registers outside 0.20 ns of their clock's mean at the slow corner", listing the
seven delayed registers (-0.321 to -0.350 ns) and a late ``clk_line_e`` register
(+0.388 ns).
