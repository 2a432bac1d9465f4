Seventh pass: make signoff in one piece from a clean checkout
=============================================================

The seventh pass is the first run of the whole chain in one piece from a clean
checkout, on a build machine whose build folder started empty. The RTL is frozen at
``566f312`` and the flow is that of ``069630a``, so this pass rebuilds the sixth
pass's database (``signoff_sixth.rst``) rather than changing it.

The run
-------

A fresh clone of ``2c9f7b9`` (the only change since the sixth pass's sign-off is that
``make signoff`` passes ``-j $(SIGNOFF_JOBS)``, 8 by default, to the command), with one
shell command:

.. code-block:: text

   make route THREADS=4 ROUTE_THREADS=12 && \
   make signoff THREADS=4 ROUTE_THREADS=6 SIGNOFF_JOBS=8

The first command built synthesis to detailed routing with twelve router threads (the
third pass's routed database came out the same at twelve and at six, ``signoff_sixth.rst``);
the second found those stages done and ran the ECO stage on six router threads, the
final, GDS and view stages, the sign-off command and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to global route
     - 19:43
     - 21 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 21:14
     - 1 h 31 min
   * - ECO stage (``eco.odb``)
     - 23:11
     - 1 h 57 min
   * - final, GDS, views
     - 23:32
     - 21 min
   * - sign-off command (``-j 8``) and own checks
     - 01:19
     - 1 h 47 min (DRC last, at 6,143 s)

What came out the same
----------------------

Every stage report that the records quote came out as before:

.. code-block:: text

   utilization %                    53.0 (target 53)                  (floorplan)
   slow  worst setup   -1.463 ns  worst hold    0.069 ns             (global route)
   fast  worst setup    3.088 ns  worst hold    0.038 ns
   [INFO FLW-0091] 74 delay cells part scan and functional loads; 2 bypassed
   [INFO FLW-0072] 0 clock drivers upsized, 2 clock buffers added
   [INFO FLW-0083] 18 drivers upsized and 10 buffers planned; 10 pins still over a limit apart from pad pins
   [INFO RSZ-0038] Inserted 21 buffers in 13 nets.
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0073] 1 delay cells in front of hold endpoints that repair_timing left
   [INFO FLW-0074] 272 decap cells made room; wires of 132 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 3864.    (ECO, iteration 0)
   [INFO ANT-0002] Found 4 net violations.           (one antenna round, then 0)

The global-route line is the third pass's (``signoff_third.rst``), and the ECO lines
are the sixth pass's. The databases of the sixth pass were not kept, so no file of
this pass was compared byte for byte with them. For the next comparison, the MD5 sums
of this pass:

.. code-block:: text

   0a016f52e7e6dac54838d0374831c818  synth.v
   dab66014c9207f0edf596ff3678028c9  scan.v
   e6861d6e2a483814c9fea77722d5c2ac  cts.odb
   829ae2b347e74ba299aba2b01266e6b0  global_route.odb
   fc3e4d46a753f5210a09860934f42cea  route.odb
   e82fb53882574c8694a0118b3dc0391f  eco.odb
   3245b58c1ecb65f77b5277e4da9bab89  final.v

Sign-off
--------

The command ran from the clone, where no locked limits lie beside the checkout, so its
lock group reported N/A (``there is no ../shared/lock, so nothing was compared``); run
alone from the project's own checkout at ``55b5dd3`` it passed (``PASS lock 2 of 2``).
The groups as the run reported them:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 187 s
   PASS  electrical   19 of 19 items passed, 1238 s
   PASS  slack        39 of 39 items passed, 1240 s
   PASS  clocks       25 of 25 items passed, 1616 s
   OPEN  exceptions   2 of 3 items passed, 1616 s
           fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at
           constraints/func.sdc:86 [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 2481 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  gatesim      24 of 24 items passed, 3237 s
   PASS  mutants      2 of 2 items passed, 3663 s

The mutants group of this run used the bench of ``2c9f7b9`` and so still lists the
survivors 14, 92 and 104; with the bench of ``48e0acf`` the group run alone catches
30 of 30 and 19 of 20 in control (README). The exceptions audit gives the same result
as in every run before, so its ``tool:`` row stays.

The DRC group passed last, at 6,143 s, and the run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6143 s
   SIGNOFF OPEN inchworm (not signed off): 29 passed; open: exceptions;
   not applicable: lock, frozen, rebuilt, levels

Every figure that the sixth pass's run wrote to ``runs/signoff.csv`` came out equal
(setup +0.176751 ns, hold +0.034227 ns, 141.059 mW, 46,171 synthesized cells,
74,181 timed endpoints, 3,992,588 um of wire among them), as did IR drop 0.98 %
(11.758 mV), worst clock-pin slew 117.8 ps, port skew 0.73 ns, 0 DRC and 0 router
violations. The final stage's layout picture is equal byte for byte to
``runs/routed.png``, the sixth pass's picture.

The project's own checks, which ``make signoff`` runs after the command:

.. code-block:: text

   FAIL utilization (62.9 % logic and macros, 95.7 % with fill and decap; logic
        1337708 um2 in 65165 cells, fill and decap 1082995 um2, macros 732688 um2,
        L 3293858 um2)
   9 passed, 1 failed                      (make check-layout)
   8 passed, 0 failed                      (make scan-shift-final)
   34 passed, 0 failed                     (make xcheck)
   5 passed, 0 failed                      (make check-head-bound)

``make signoff`` therefore exits with status 1, on the utilization miss that
``signoff/pending`` lists. The whole shell command took 5 h 58 min (``real
357m33s``).

What is left
------------

* The exceptions audit's ``tool:`` row and utilization, as before.
* The chain ran as two make commands with two router thread counts; the ECO stage
  has been run only at six.

Later runs on this database
---------------------------

Two groups were run again alone on the seventh pass's database, from ``29a2e6f``
(same RTL and flow files as ``2c9f7b9``), each with its own output folder.

* Gate simulation with the bench of ``48e0acf``, whose reset and refill checks had
  not yet met the netlists (``--only design,bench,gatesim``, 7 min 23 s):

  .. code-block:: text

     PASS  design       14 of 14 items passed, 3 s
     PASS  bench        18 of 18 items passed, 160 s
     PASS  gatesim      24 of 24 items passed, 441 s
     figures: bench_drop_cell_cycles=63.85 bench_passthrough_latency_cycles=10

* The same three groups at ``9367872``, whose ``reset_line`` run also checks the East
  port after ``rst_n`` and the West port after a line ``RESET`` (9 min 10 s): design
  14 of 14, bench 18 of 18 (186 s), gate simulation 24 of 24 (547 s).

* The same three groups at ``ac7daed``, whose ``reset_line`` run also checks the East
  port after a line ``RESET`` (7 min 31 s): design 14 of 14, bench 18 of 18 (151 s),
  gate simulation 24 of 24 (448 s).

* The exceptions group (``--only exceptions``, 14 min 12 s) gave the same result as
  in every earlier run, so its ``tool:`` row stands:

  .. code-block:: text

     OPEN  exceptions   2 of 3 items passed, 849 s
             fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:86
     figures: exceptions=22 excepted_endpoints=20142 max_delays_ns=78.51
