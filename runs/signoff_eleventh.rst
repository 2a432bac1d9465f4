Eleventh pass: ``make signoff`` from a clean checkout
=====================================================

The eleventh pass is the whole rebuild that the tenth pass left out. A fresh clone of
``c4dcc59`` beside the project's checkout, on an empty build folder, ran one command,
``make signoff``, with the Makefile's default thread counts (router and ECO stages 12
threads, other stages 4, sign-off command 8 jobs). It built every stage from
synthesis to the views, ran the sign-off command in full with the locked limits
compared, and then the project's own checks through ``make``. The RTL is that of
``da8e031``; the flow's last change before it is ``64183af``.

The run
-------

Times are the databases' own, as the files were written.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to scan and spares (``spares.odb``)
     - 03:20:56
     - 4 min (started 03:17:10)
   * - clock tree, port and shift hold sessions (``cts.odb``)
     - 03:25:06
     - 4 min
   * - global route with repair (``global_route.odb``)
     - 03:45:33
     - 20 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 04:52:20
     - 1 h 07 min
   * - ECO first round (``eco.odb``)
     - 05:46:23
     - 54 min
   * - ECO second round (``eco2.odb``)
     - 06:26:06
     - 40 min
   * - final, GDS, views
     - 06:42:51
     - 17 min
   * - sign-off command (``signoff run signoff/inchworm.toml -j 8``)
     - 07:49
     - 1 h 07 min (DRC 3,966 s of it)
   * - own checks through ``make``
     - 07:51
     - 2 min

Two trials ran beside it on four threads for part of the time
(``port_delay_cells.rst``), during global route, detailed route and the first ECO
round; the stage times above include that sharing.

Repeatability
-------------

Every database came out byte for byte as in the tenth pass, whose stages ran at
``da8e031`` (to routing), ``caea90d`` (first ECO round) and ``64183af`` (second round
and after), on the same thread counts:

.. code-block:: text

   afb3365d009bb0ff6c52eed160f1d803  synth.v          (tenth pass: the same)
   a9c2fa6d607ec4919b602c7c15fc0c51  cts.odb          (the same)
   d0751546e3d6ec1586b48178b1ca0fb4  global_route.odb (the same)
   40ee2aab7ed16ea92fa64a46d95b02dc  route.odb        (the same)
   adb3897799994e2c48441c855dc78a3e  eco.odb          (the same)
   53f8acca49b0b636c2d44c2295c4a5ff  eco2.odb         (the same)
   53f8acca49b0b636c2d44c2295c4a5ff  final.odb        (the same)
   d624739dc18557feac9e68eb47c7fd60  final.gds        (the same)

The SPEF views differ from the tenth pass's only in their ``*DATE`` line. The flow's
own figures therefore repeat those of ``signoff_tenth.rst``: 46,421 logic cells
(10,854 flip-flops), 53.0 % at the floorplan, clock tree slow setup +0.020 ns and fast
hold +0.047 ns, global route -0.537 / +0.010 ns, the second round's sizing -0.451 to
+0.053 ns and 21 transmit pad delay cells, with its locked legalization failing
(DPL-0036) and running again with every cell free, as before.

Sign-off
--------

The command ran in full from ``make signoff``, with the locked limits compared:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 187 s
   PASS  bench        18 of 18 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  electrical   19 of 19 items passed, 719 s
   PASS  slack        39 of 39 items passed, 722 s
   PASS  clocks       25 of 25 items passed, 1274 s
   OPEN  exceptions   2 of 3 items passed, 1275 s
   PASS  lvs          27 of 27 items passed, 1805 s
   PASS  gatesim      24 of 24 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 2162 s
   PASS  drc          3 of 3 items passed, 3966 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN inchworm (not signed off): 30 passed; open: exceptions; not applicable: frozen, rebuilt, levels

The exceptions group was tried again, as the command's notes ask of every ``tool:``
row, and gave the same item as before:

.. code-block:: text

   1 of 22 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:86

In the same run the slack group applied that bound, and ``make check-head-bound``
found one path from each of ``fab_in_data[4:0]`` into SCD under it (5 of 5, required
39.638 to 39.648 ns). The row stays open under ``tool:``.

Figures of the run (``build/signoff/inchworm/report.json``), equal to the tenth
pass's second-round run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
   * - setup, slow, functional (worst)
     - +0.038 ns
   * - hold, fast / typical / slow, functional
     - +0.032 / +0.072 / +0.096 ns
   * - scan shift: setup slow, hold fast
     - +2.724 ns, +0.032 ns
   * - clock slew at typical
     - 134.5 ps
   * - IR drop, power at the peak workload
     - 1.22 % (14.7 mV), 141.36 mW
   * - DRC, router violations, LVS
     - 0, 0, 27 of 27
   * - coverage, mutants
     - 99.3 % lines, 98.2 % branches; 100 % overall, 95 % in control (the known
       survivor 92)
   * - exceptions, excepted endpoints
     - 22, 20,228

The record group passed against ``runs/signoff.csv`` as written on the tenth pass's
second-round database, which is byte for byte this one; it was not written again.

The project's own checks then ran through ``make``, on this run's databases:

.. code-block:: text

   check-layout       9 passed, 1 failed
                      FAIL utilization (62.8 % logic and macros, 95.7 % with fill and decap;
                           logic 1340288 um2 in 65462 cells, fill and decap 1086713 um2,
                           macros 732688 um2, L 3300156 um2)
   scan-shift-final   8 passed, 0 failed
   xcheck             34 passed, 0 failed
   check-head-bound   5 passed, 0 failed

``make signoff`` therefore exits 1, on the utilization miss that ``signoff/pending``
lists; every other check it runs passed or, for exceptions, stays open on its ``tool:``
row.

Not run or not mended
---------------------

* The global-route setup repair still removes 37 of the 49 transmit pad delay cells,
  and the second round's locked legalization still fails (DPL-0036) and runs with
  every cell free. Both were tried beside this pass and are measured in
  ``port_delay_cells.rst``; neither is in the flow.
* The flow's own fast-corner port report after the final stage reads
  ``e_tx_data[3]``, ``[5]`` and ``[6]`` at -0.05 ns and ``e_tx_data[4]`` and
  ``w_tx_data[0]`` at -0.01 ns; the command reads every transmit port met (output
  hold +0.114 ns at the fast corner in this run, at ``fab_out_soc``).
* The hand-off SPEF files of the three corners are equal apart from their names and
  dates: the platform has one set of extraction rules, which the command scales by
  1.12 and 0.88 for its own max and min RC.

The final stage's picture of this database is byte for byte ``routed_eleventh.png``.
