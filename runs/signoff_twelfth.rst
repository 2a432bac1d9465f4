Twelfth pass: a new layout of the mended RTL
============================================

The twelfth pass lays out the RTL of ``e431135``, which mends the five faults listed in
``design_repairs.rst``, and signs it off. A fresh clone beside the project's checkout,
on an empty build folder, ran ``make views`` with the Makefile's default thread counts
(router and ECO stages 12 threads, other stages 4) at ``04ec459``: synthesis to detailed
routing are as at ``e431135``; the first ECO round has the footprint-matched electrical
repair of ``f56e78a`` and the replayed steps of ``05f400f``, and the second round has the
delay-cell shortening of ``04ec459``. The sign-off command then ran in full, with the
locked limits compared and ``--record``, and the project's own checks ran through
``make`` on the final database.

The run
-------

Times are the databases' own, as the files were written. Two clean-clone CI runs shared the
machine, from 03:35 to 04:02 (one lane) and from 04:08 to 04:21 (four lanes).

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to scan and spares (``spares.odb``)
     - 03:42:36
     - 7 min (started 03:35)
   * - clock tree, port and shift hold sessions (``cts.odb``)
     - 03:51:48
     - 9 min
   * - global route with repair (``global_route.odb``)
     - 04:24:02
     - 32 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 05:43:36
     - 1 h 20 min
   * - ECO first round (``eco.odb``)
     - 07:07:04
     - 1 h 23 min
   * - ECO second round (``eco2.odb``)
     - 07:56:01
     - 49 min (planning sessions from 07:07)
   * - final, GDS, views
     - 08:20:12
     - 24 min (the GDS's fill took 1,066 s)
   * - sign-off command (``signoff run signoff/inchworm.toml -j 8 --record``)
     - not ended at 09:31, when the session stopped
     - started 08:17:20
   * - own checks through ``make``, beside the GDS and views
     - 08:09:34
     - 13 min

The flow's figures
------------------

.. code-block:: text

   synthesis          49,876 logic cells, 11,260 flip-flops, 1,070,629 um2 of standard cells
   floorplan          53.1 % of the L (target 53), free region 693.60 x 1042.98 um
   clock tree         slow setup -0.591 ns, fast hold +0.047 ns (two corners, placement wires)
   global route       slow setup -0.826 ns (clk_fab_out, the corners' mixing), fast hold +0.050 ns,
                      0 overflow, 36 slew and 35 capacitance pins before the ECO rounds
   routed, extracted  slow setup -0.524 ns, fast hold -0.031 ns (eco_before.txt)
   first ECO round    1,233 delay cells kept through the setup repair; locked legalization
                      failed (DPL-0036), every cell free; 172 decap cells made room,
                      174 nets rerouted
   second ECO round   planned in sessions of one corner: before -0.058 ns slow setup,
                      +0.035 ns fast hold; 0 delay cells shortened (FLW-0095), 2 cells sized
                      up, after +0.103 / +0.035 ns; 1 transmit pad delay cell, 0 ports missing
                      hold; locked legalization failed again (DPL-0036), every cell free,
                      138 decap cells made room, 41 nets rerouted
   final              the flow's report, two corners loaded: slow setup -0.012 ns, slow hold
                      -0.185 ns, fast hold -2.698 ns (e_tx_data[3] against the forwarded
                      clk_line_e_tx at 4.613 ns of latency at the fast corner: the corners'
                      mixing); SRAM inputs at -0.085 ns fast hold in the same report

Sign-off
--------

The command's lines as the groups reported, up to 09:31 (4,113 s), when the session
stopped with the run still going:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 274 s
   PASS  crossings    12 of 12 items passed, 302 s
   PASS  placement    3 of 3 items passed, 463 s
   PASS  bench        18 of 18 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 891 s
   PASS  parasitics   3 of 3 items passed, 976 s
   PASS  electrical   19 of 19 items passed, 976 s
   PASS  slack        39 of 39 items passed, 980 s
   PASS  corners      12 of 12 items passed, 980 s
   PASS  grid         11 of 11 items passed, 1586 s
   OPEN  exceptions   2 of 3 items passed, 1778 s
   FAIL  clocks       24 of 25 items passed, 1779 s
           fail port_skew/func/slow_1p08V_125C/clk_fab: 0.54635 ns (at most 0.5),
           fab_in_ready_core$_DFF_PN0_/CLK at 1.763, mean 2.31; 3 of 19 port registers over
   PASS  constrained  19 of 19 items passed, 1780 s
   PASS  sdc          23 of 23 items passed, 1780 s
   PASS  routing      6 of 6 items passed, 2814 s
   PASS  macros       15 of 15 items passed, 3111 s
   PASS  power        6 of 6 items passed, 3112 s
           note: activity is counted from 127999 to 514325 ns of the run's 519725
   PASS  lvs          27 of 27 items passed, 3909 s
   PASS  ir           2 of 2 items passed, 3962 s
   PASS  gatesim      24 of 24 items passed, 4113 s

DRC, mutants, goals, faults, rtl and record had not reported; the run wrote no
``report.json`` and no ``runs/signoff.csv``. The exceptions item is the ``tool:`` row of
``signoff/pending``, as on every pass before.

From the run's own folders: power 61.6 mW over the workload run's steady state (the
figures ``steady_start_ns`` and ``steady_end_ns`` that the bench prints); static IR drop
0.48 % on VDD (5.72 mV) and 0.77 % on VSS (9.19 mV). The eleventh pass's 141.36 mW and
1.22 % were counted over the whole run, reset, table clearing and set-up included.

The fabric's forwarded clock leaves ``fab_out_clk`` 4.61 ns after ``fab_in_clk`` at the
slow corner (``ports_final_slow.txt``, one corner loaded), less than one fabric cycle,
as the plan's ingress ready threshold assumes.

The port skew miss is new: the eleventh pass read at most 0.19 ns. Neither ECO round
plans port skew. Mending it needs an ECO step on the routed database that delays the
clock pins of the early fabric port registers, a GDS and the sign-off again.

Own checks and area
-------------------

.. code-block:: text

   check-layout       9 passed, 1 failed
                      FAIL utilization (63.0 % logic and macros, 95.9 % with fill and decap;
                           logic 1408140 um2 in 69590 cells, fill and decap 1117689 um2,
                           macros 732688 um2, L 3398983 um2)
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
   repair buffers       8223        62961     1.85 %
   hold and delay       1245        20363     0.60 %
   spares               1344        20728     0.61 %
   physical           119664      1117689    32.88 %
   utilization                    2140828    62.98 %

The final stage's picture of this database is ``routed.png``.
