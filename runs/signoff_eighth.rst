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

The groups that had reported when this record was first written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 195 s
   PASS  slack        39 of 39 items passed, 961 s
   PASS  clocks       25 of 25 items passed, 1176 s
   OPEN  exceptions   2 of 3 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  lvs          27 of 27 items passed, 2585 s
   PASS  routing      6 of 6 items passed, 3297 s
   PASS  macros       15 of 15 items passed, 3336 s

The bench of this run is that of ``21812f6``, before the East and line ``RESET``
checks of ``reset_line``; those were run on the same netlists alone
(``signoff_seventh.rst``). The exceptions audit gives the same result as before, so
its ``tool:`` row stays. The DRC, mutants and gate-simulation groups and the project's
own checks were still running.
