Sixth pass: extracted wires read before each repair, and the sign-off of their database
======================================================================================

The sixth pass is the third pass's routed database (``route_third``) through the ECO
stage as ``069630a`` left it, then the final, GDS and view stages. It aimed at the one
miss of the fifth pass (``signoff_fifth.rst``): hold at ``A_DIN[12]`` of the West drop
buffer's SRAM, 0.011 ns short at the fast corner in both modes, which the ECO's hold
repair had judged on a placement estimate of twice the flop output's extracted
capacitance.

What changed
------------

Since ``069630a`` the ECO session reads the extracted wires again (``read_spef`` for
each corner) before setup repair, before hold repair and before the hold leftovers, so
that nets which the repair commands touched but did not change are judged on their
extracted wires again. Nothing else in the flow changed; the RTL is frozen at
``566f312``.

The runs
--------

1. The ECO stage, in a build folder of its own beside the fifth pass's sign-off:
   ``make OUT=$B -o $B/route.odb eco THREADS=4 ROUTE_THREADS=6`` at ``069630a``, on a
   copy of ``route_third``'s ``route.odb``. The router used six threads; a rebuild
   repeats this database only at that count.
2. Its ``eco.odb``, stamp, plan files, SPEF and logs were copied into the main build
   folder. The stamp lists the same content checksums as a fresh one at ``d201062``
   (the flow files have not changed since ``069630a``; only the path of ``route.odb``
   differs, and was rewritten), so make took the ECO stage as done:
   ``make -o build/inchworm/route.odb final gds views THREADS=4 ROUTE_THREADS=10``
   ran the final, GDS and view stages alone, in 23 minutes (density fill 16 of them).
3. ``signoff run signoff/inchworm.toml -j 8 --record`` at ``d201062``, with the two
   hold rows taken out of ``signoff/pending`` beforehand, in 97 minutes (DRC last, at 5,796 s).
4. ``make -k -o build/inchworm/route.odb check-layout check-head-bound
   scan-shift-final`` on the same database.

The ECO run
-----------

The plans came out as in the fifth pass (2 delay bypasses, 2 clock buffers, 31
shift-mode delay cells, 18 drivers upsized and 10 buffers). The ECO session's own
lines:

.. code-block:: text

   [INFO RSZ-0038] Inserted 21 buffers in 13 nets.
   0*  ... WNS -0.158 ... _69388_/GATE          (setup repair)
   final ... WNS 0.162 ... u_core.e_drop_overflow_event$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   0     ... -0.017 ... u_core.u_drop_buffer_w.u_macro/A_DIN[19]
   final ...  0.032 ... u_core.u_drop_assembler_e.channel_partial[73]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0073] 1 delay cells in front of hold endpoints that repair_timing left
   [WARNING FLW-0076] legalization with unchanged cells locked failed (DPL-0036); every cell free
   [INFO FLW-0074] 272 decap cells made room; wires of 132 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 3864.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 6)
   [INFO ANT-0002] Found 4 net violations.           (one antenna round, then 0)
   [INFO ANT-0002] Found 0 net violations.

The hold repair found 5 endpoints where the fifth pass's found 7. The cell that the
leftover step put in front of ``A_DIN[12]`` stands in the final netlist as
``eco_hold_025987`` (``sg13g2_dlygate4sd3_1``), fed by
``u_core.u_drop_assembler_w.buffer_data[12]``. The ECO session took 129 minutes on
six router threads, beside the fifth pass's sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN inchworm (not signed off): 29 passed; open: exceptions;
   not applicable: frozen, rebuilt, levels, record
   PASS  slack        39 of 39 items passed, 790 s
   PASS  electrical   19 of 19 items passed, 779 s
   PASS  clocks       25 of 25 items passed, 1019 s
   OPEN  exceptions   2 of 3 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 5796 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (``0c78eb5``)
     - Sixth pass (``069630a`` flow, run at ``d201062``)
   * - Setup, functional, slow (ns)
     - +0.178
     - +0.177
   * - Hold, functional and shift, fast (ns)
     - -0.011 on 1 endpoint (``A_DIN[12]`` of the West drop buffer)
     - +0.034 (``u_drop_assembler_e.channel_partial[73]``)
   * - Hold, functional and shift, typical (ns)
     - +0.027
     - +0.059 (``A_DIN[2]`` of the West drop buffer)
   * - Hold, functional and shift, slow (ns)
     - not recorded
     - +0.089 (the same pin)
   * - Output hold, fast (ns)
     - met
     - +0.108 (``e_tx_data[6]``)
   * - Slew and capacitance misses
     - none at any corner in either mode
     - none at any corner in either mode
   * - Worst clock-pin slew at typical (ps)
     - 117.8
     - 117.8 (``u_line_tx_e.running``; 0 of 10,830 pins over 150)
   * - Port skew (ns)
     - 0.73
     - 0.73 (``clk_core`` in shift mode at slow, limit 1.2); 0.25 at most in
       functional mode (limit 0.5)
   * - Power at the peak workload (mW), IR drop
     - 141.06, 0.98 %
     - 141.06, 0.98 % (11.8 mV, VSS; VDD 0.75 %, 9.0 mV)
   * - DRC, LVS, antenna
     - 0 violations, 27 of 27, pass
     - 0 violations, 27 of 27, pass
   * - Bench, gate simulation, mutants
     - 18 of 18, 24 of 24, pass
     - 18 of 18, 24 of 24, pass

The DRC group again leaves out, as inside the kit's black boxes, 1,015 markers where
bond pads meet their I/O cells (Pad.fR rules). Every group that judges the layout
passes. The run is OPEN, not PASS, for one reason: the exceptions audit still finds no
path under the chain heads' bound (``constraints/func.sdc``, CHAIN HEADS), while the
slack check of the same run applies it. That row stays under ``tool:`` in
``signoff/pending``, tried again in this run with signoff 1.6d;
``make check-head-bound`` stands in (5 of 5 below). The utilization row of
``signoff/pending`` stands as before (62.9 %).

After the run the row's text was brought up to date (the runs it was tried in).
``signoff run signoff/inchworm.toml -j 4 --only exceptions`` in a folder of its own
then gave ``OPEN exceptions 2 of 3 items passed`` with the row's new text and
``SIGNOFF PARTIAL`` (the other groups not run), as expected of ``--only``.

Own checks
----------

.. code-block:: text

   FAIL utilization (62.9 % logic and macros, 95.7 % with fill and decap; logic
        1337708 um2 in 65165 cells, fill and decap 1082995 um2, macros 732688 um2,
        L 3293858 um2)
   PASS spare reach (10830 flops, worst u_core.u_ts_map.east_fail\[21\]\[4\]$_DFFE_PN0P_
        at 126.5 um, limit 150 um)
   9 passed, 1 failed                      (make check-layout)
   5 passed, 0 failed                      (make check-head-bound)
   8 passed, 0 failed                      (make scan-shift-final, 8 chains)

What is left
------------

* The exceptions audit's ``tool:`` row, as above.
* Utilization 62.9 % of the L against 53 % (53.0 % at the floorplan).
* This database has not been rebuilt from a clean checkout in one piece: its routed
  database is ``route_third``'s, which a clean-checkout ``make`` at ``ea4d819`` rebuilt
  byte for byte (``signoff_fourth.rst``), and its ECO stage was repeated from that
  routed database (below). ``make signoff`` has not been run in one piece.

The ECO stage repeated
----------------------

``make OUT=$B -o $B/route.odb eco THREADS=4 ROUTE_THREADS=6`` at ``c7e8d67``, in a
fresh build folder with a copy of the same ``route.odb``, beside the CI run, took 2 h
4 min. Its four plan files are equal to the first run's, its ECO log equal line for
line apart from the build folder's name and the times, and its ``eco.odb`` equal byte
for byte to the one judged above (``cmp``). The stage repeats at six router threads;
no run at another count has been compared.

The third pass routed on twelve router threads, and its clean-checkout rebuild on six
gave the same ``route.odb``. The ECO stage repeats on six. The Makefile's default
``ROUTE_THREADS`` is now 6, so a plain ``make`` runs both stages at a count that
produced this database. The ECO stage has not been run at any other count.

The exceptions group tried again
--------------------------------

``signoff run signoff/inchworm.toml -j 4 --only exceptions`` at ``680e449``, in a
folder of its own, took 12 min 13 s and gave the same result as the whole run:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 731 s
           fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at
           constraints/func.sdc:86 [open: tool: ...]
   figures: exceptions=22 excepted_endpoints=20142 max_delays_ns=78.51

The audit's table gives ``covers set_max_delay constraints/func.sdc:86 0`` in the
functional mode at the slow corner, as before. The row stays under ``tool:``.

The bench strengthened
----------------------

Of the four survivors of the whole run, the add-steering copy whose end the mutant
reports as soon as the table clearing ends (``rtl/add_steer.v:139``) now has a test.
``reset_core`` pulses ``rst_n`` eight more times and raises ``w_sf`` 252 to 259 core
cycles after each release, near the end of the clearing, with a STATUS read queued
behind it. A reply within 1.5 us of the edge must not show the swap armed, and at least
one reply must come that early. Under the mutant the edge at 255 cycles read ``0006``
after 723 ns and the run failed. ``signoff run signoff/inchworm.toml --only
design,bench,coverage,mutants,gatesim -j 8`` at ``079a2d6`` on this database took
10 min 55 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 654 s
   figures: bench_drop_cell_cycles=63.85 bench_passthrough_latency_cycles=10

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run, ``d201062``
     - Bench of ``079a2d6``
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control
     - 17 of 20
     - 18 of 20
   * - Lines, branches
     - 99.3 %, 98.3 %
     - 99.3 %, 98.3 %
   * - RTL simulation
     - 27.7 s
     - 19.4 s

The workload run is unchanged, so the activity that power and IR drop read is too.
The three survivors left (a reset synchronizer stage, the copy's push pointer, a drain
condition of the West transmit FIFO) are listed in the README with what each changes.
The RTL simulation times come from machines under different loads and are not a
measure of the change.

A comment in ``flow/eco.tcl`` gives 73 fF extracted at the fast corner for the flop
output in front of ``A_DIN[12]``, where ``signoff_fifth.rst`` gives 79 fF from the
probe. The file is an input of the ECO stage's stamp, so the comment is left as it is
until the ECO stage runs again.
