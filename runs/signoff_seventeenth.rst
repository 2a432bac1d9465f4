Seventeenth pass: a build of 49c0512 from synthesis
===================================================

The sixteenth pass, the hand-off layout, is the thirteenth pass's layout with the
follower's compare gate of ``49c0512`` put in by ``make eco-rtl``. The seventeenth pass
builds the same RTL from synthesis with the committed flow, without that ECO, to see
whether the flow alone closes it. A fresh clone of ``b8a4f20`` (the flow and RTL of
``f028a89``; the commits between change documents only) beside the project's checkout,
on an empty build folder, ran ``make views`` with the Makefile's default thread counts.
The sixteenth pass's whole sign-off run shared the machine until 23:31, and from 23:05 to
then the router's twelve threads and the command's eight jobs oversubscribed the fifteen
cores.

The run
-------

Times are the databases' own.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to scan and spares (``spares.odb``)
     - 21:41:20
     - 7 min (started 21:34)
   * - clock tree, port and shift hold sessions (``cts.odb``)
     - 21:48:25
     - 7 min
   * - global route with repair (``global_route.odb``)
     - 22:14:17
     - 26 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 23:40:45
     - 1 h 26 min
   * - ECO first round (``eco.odb``)
     - 00:50:08
     - 1 h 9 min
   * - ECO second round (``eco2.odb``)
     - 01:20:18
     - 30 min
   * - final, GDS, views
     - 01:44:34
     - 24 min

The flow's figures
------------------

.. code-block:: text

   synthesis          50,055 logic cells, 11,260 flip-flops, 1,070,960 um2 of logic cells
   floorplan          53.1 % of the L (target 53), free region 693.60 x 1042.98 um
   clock tree         slow setup -0.578 ns, fast hold +0.050 ns (two corners, placement wires)
   global route       slow setup -0.766 ns, fast hold +0.029 ns, 0 overflow (Metal2 40.45 %,
                      Metal3 35.53 % of resources), 36 slew and 34 capacitance pins
   routed, extracted  slow setup -0.890 ns, fast hold +0.012 ns (eco_before.txt)
   first ECO round    12 drivers upsized and 11 buffers planned; 1,213 delay cells kept through
                      the setup repair; locked legalization failed (DPL-0036), every cell free;
                      265 decap cells made room, 165 nets rerouted, 0 router violations;
                      after: slow setup -0.004 ns, fast hold +0.033 ns (eco2_before.txt)
   second ECO round   2 cells sized up, planned +0.122 ns slow setup, +0.033 ns fast hold;
                      0 port register clock cells, 0 transmit pad delay cells, 2 buffers of
                      the electrical plan; locked legalization held, 8 decap cells made room,
                      7 nets rerouted, router 1,715 violations to 0
   final              the flow's report with two corners loaded: slow setup -0.005 ns, slow
                      hold -0.355 ns, fast hold -2.655 ns (the corners' mixing, as on earlier
                      passes)

Own checks through ``make`` on ``final.odb``: ``check-layout`` 9 of 10 (utilization
62.95 %, the listed miss; spare reach 117.3 um), ``check-head-bound`` 5 of 5,
``scan-shift-final`` 8 of 8, ``xcheck`` 34 of 34. ``make area-breakdown``: clock tree
5.97 points (5,102 cells), repair buffers 1.90, hold and delay 0.58, ties 0.80, spares
0.61. The final stage's picture is ``routed_seventeenth.png``.

Sign-off
--------

The sign-off command ran in two parts with ``--only``, each with its own ``--out`` and
the locked limits compared; DRC was not run, since a whole run would not have ended in
time. The first (01:38 to 01:48, on ``final.odb`` while the GDS was written):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 409 s
   FAIL  electrical   13 of 19 items passed, 409 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_core.u_drop_buffer_e.u_macro/B_DOUT[26] 95.93 fF (at most 64)
         (the same pin fails typical, 86.27 fF, and fast, 76.64 fF, in both modes)
   PASS  corners      12 of 12 items passed, 411 s
   PASS  slack        39 of 39 items passed, 411 s
   PASS  clocks       25 of 25 items passed, 597 s
   PASS  constrained  19 of 19 items passed, 597 s
   PASS  sdc          23 of 23 items passed, 597 s
   figures: setup_slack_ns=0.12166 hold_slack_ns=0.032666 cell_area_um2=1.4183e+06
   SIGNOFF FAIL inchworm (not signed off): 10 passed; failed: electrical; not run: ...

The second (01:45 to 02:29, every other group but DRC):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  crossings    12 of 12 items passed, 338 s
   PASS  grid         11 of 11 items passed, 1077 s
   OPEN  exceptions   2 of 3 items passed, 1152 s
   PASS  bench        18 of 18 items passed, 1244 s
   PASS  power        6 of 6 items passed, 1574 s
   PASS  macros       15 of 15 items passed, 1598 s
   PASS  coverage     3 of 3 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 2087 s
   PASS  gatesim      24 of 24 items passed, 2140 s
   PASS  routing      6 of 6 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 2444 s
   PASS  rtl          6 of 6 items passed, 2456 s
   PASS  lvs          27 of 27 items passed, 2609 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 50 s
   figures: power_mw=158.69 wire_length_um=4.2221e+06 exceptions=22 excepted_endpoints=21086
   SIGNOFF PARTIAL inchworm (not signed off): 17 passed; open: exceptions; not run: ...

Together 27 groups pass, electrical fails on one pin, exceptions is open on its ``tool:``
row, and DRC was not run. Setup (+0.122 ns) and hold (+0.033 ns) are met with more setup
margin than the sixteenth pass's (+0.103 ns).

The electrical miss
-------------------

The second round's electrical plan found the SRAM data output
``u_drop_buffer_e.u_macro/B_DOUT[26]`` at 96.8 fF and planned an ``sg13g2_buf_4`` at the
pin, at (2116.85, 571.18) um. The SRAM is mirrored (MX), so its pins lie on its top edge
at y = 571.31 um, and the first placement row above it starts at 585.90 um, outside the
macro's halo. Legalization, with every unchanged cell locked, found no room near the
planned place and moved the buffer 549.6 um, to (1907.04, 910.98) um, so the pin still
drives the long wire to it. The round's decap clearing frees sites within 10 um of a new
cell's place, and there was no decap to clear there.

A trial in a copy of this build folder with the buffer's place moved onto the nearest row
(``-location {2116.85 585.9}``, second round alone at six threads, ``make -o
build/inchworm/eco.odb build/inchworm/final.odb``) did not mend it: legalization still
moved a cell by 534.9 um (826.9 um in all, against 822.6), with the same 8 decap cells
cleared.

A second trial, in another copy of the build folder, added to that a second-round change
in ``flow/eco.tcl``: the standard cells within 10 um of a new or resized cell stay free
while every other cell is locked. The second round alone ran again at the default twelve
threads (02:32 to 03:07): 119 cells were left free, legalization moved cells by 142.1 um
in all and 19.6 um at most, 30 nets were rerouted, and the router went from 1,731
violations to 0 with no antenna violation. The buffer stands at (2119.20, 585.90) um, at
the pin. Sign-off with ``--only parasitics,electrical,corners,slack`` on its
``final.odb`` (03:09 to 03:17):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 458 s
   PASS  electrical   19 of 19 items passed, 458 s
   PASS  slack        39 of 39 items passed, 460 s
   PASS  corners      12 of 12 items passed, 460 s
   figures: period_ns=8.5106 setup_slack_ns=0.12121 hold_slack_ns=0.032664

Both changes are in the flow from the commit after ``9132de0`` (the neighbour search
only in the second round; the trial's message had another number). Not run with them:
the first round (whose inputs change too, so ``make`` redoes it), the GDS, the other
sign-off groups and DRC, and a build from a clean checkout.
