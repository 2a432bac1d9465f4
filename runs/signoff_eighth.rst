Eighth pass: one make signoff from a clean checkout
===================================================

The eighth pass runs the whole chain as a single ``make signoff`` with the Makefile's
default thread counts, which since ``21812f6`` are those of the seventh pass (router
12 threads, ECO stage 6, other stages 4, sign-off command 8 jobs). The RTL is frozen
at ``566f312`` and the flow files are those of the seventh pass, so the pass should
rebuild the same database.

The run
-------

A fresh clone of ``21812f6`` beside the project's own checkout, so that the lock group
compares the locked limits, on an empty build folder, with one command:

.. code-block:: text

   make signoff

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to global route
     - 02:20
     - 22 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 03:44
     - 1 h 24 min
   * - ECO stage (``eco.odb``)
     - 05:41
     - 1 h 57 min
   * - final, GDS, views
     - 06:06
     - 25 min

Two short trial runs and the bench's own runs shared the machine during routing.

Same database
-------------

Every file whose MD5 sum the seventh pass recorded came out equal:

.. code-block:: text

   0a016f52e7e6dac54838d0374831c818  synth.v
   dab66014c9207f0edf596ff3678028c9  scan.v
   e6861d6e2a483814c9fea77722d5c2ac  cts.odb
   829ae2b347e74ba299aba2b01266e6b0  global_route.odb
   fc3e4d46a753f5210a09860934f42cea  route.odb
   e82fb53882574c8694a0118b3dc0391f  eco.odb
   3245b58c1ecb65f77b5277e4da9bab89  final.v

So did the merged GDS (``5b7db88e120ab00ac9384c4f803490c4``), the LEF, the slow and
fast Liberty views and the functional SDC of ``make views``, and the final stage's
picture, which is ``runs/routed.png`` byte for byte. A plain ``make signoff`` thus
gives the database that the seventh pass built in two commands.

Sign-off
--------

The lock group compared the locked limits and passed, since the clone lies beside
them. The groups as the run reported them, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 195 s
   PASS  slack        39 of 39 items passed, 961 s
   PASS  clocks       25 of 25 items passed, 1176 s
   OPEN  exceptions   2 of 3 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  lvs          27 of 27 items passed, 2585 s
   PASS  gatesim      24 of 24 items passed, 3382 s
   PASS  mutants      2 of 2 items passed, 3772 s
   PASS  drc          3 of 3 items passed, 6202 s
   SIGNOFF OPEN inchworm (not signed off): 30 passed; open: exceptions;
   not applicable: frozen, rebuilt, levels

The figures are those of the seventh pass: setup +0.176751 ns, hold +0.034227 ns
(fast, shift mode), 141.059 mW, IR drop 0.98 % (11.758 mV), worst clock-pin slew
117.8 ps, port skew 0.73 ns, 46,171 synthesized cells, 3,992,588 um of wire and 0 DRC
violations. The bench of this run is that of ``21812f6``, before the East and line
``RESET`` checks of ``reset_line``; those were run on the same netlists alone
(``signoff_seventh.rst``). The exceptions audit gives the same result as before, so
its ``tool:`` row stays.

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
``signoff/pending`` lists. The whole command took 5 h 55 min (``real 355m20s``).

What is left
------------

* The exceptions audit's ``tool:`` row and utilization, as before.
* The pass shows that the flow repeats exactly at these thread counts. Detailed routing
  gave the same database on six and twelve threads, and so did the ECO stage
  (``eco_threads.rst``).
