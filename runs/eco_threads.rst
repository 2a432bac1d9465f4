ECO stage on twelve threads
===========================

The ECO stage's last session (``flow/eco.tcl``) ran on six threads in every pass so far,
and only detailed routing had been tried at another count. We ran the stage again on
twelve from the eighth pass's routed database, in a build folder of its own that held a
copy of that pass's stages up to ``route.odb``:

.. code-block:: text

   make ECO_THREADS=12 -o build/inchworm/route.odb eco

The planning sessions before it run on four threads as always, and their reports equal
the eighth pass's (``eco_before.txt`` the same to the byte). The stage's database came
out byte for byte as the eighth pass's:

.. code-block:: text

   e82fb53882574c8694a0118b3dc0391f  build/inchworm/eco.odb   (twelve threads)
   e82fb53882574c8694a0118b3dc0391f  eco.odb of the eighth pass (six threads)

.. list-table::
   :header-rows: 1

   * - ECO threads
     - Stage time
     - ``eco.odb``
   * - 6 (eighth pass)
     - 1 h 57 min
     - ``e82fb538...``
   * - 12
     - 1 h 05 min (``real 65m11s``)
     - the same

The Makefile's default is now twelve, which takes about 52 minutes off ``make signoff``
and builds the same database. The exceptions group ran alone on the same machine
during the first ten minutes, and two formal runs shared it later. The final stage,
GDS, views and sign-off were not run on this copy, since their input is unchanged.
