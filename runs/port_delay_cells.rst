Transmit pad delay cells: two trials
====================================

Neither trial is in the flow. Both were run while the eleventh pass rebuilt the
flow of ``c4dcc59`` unchanged, each stage alone in a build folder of its own.

Kept through the global-route repair
------------------------------------

On the tenth pass the setup repair at global route removed 37 of the 49 delay cells
that the clock-tree stage puts in front of the transmit pads (``flow/port_hold.tcl``),
and sign-off then missed output hold by 0.448 ns at the fast corner until the second
ECO round put delay cells back. This trial keeps the delay cells through that repair
and judges the result at global route. It is not in the flow: a change at global route
needs a new layout through sign-off, which this trial did not run.

How it was run
~~~~~~~~~~~~~~

The clock-tree database of the eleventh pass's clean-checkout rebuild at ``c4dcc59``
(byte for byte the tenth pass's ``cts.odb``) was copied into a build folder of its
own, and the global-route stage ran alone on four threads with one change to
``flow/global_route.tcl``, around its setup repair:

.. code-block:: tcl

   set delay_cells [get_cells -filter {ref_name =~ sg13g2_dlygate*} *]
   set_dont_touch $delay_cells
   repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
   unset_dont_touch $delay_cells
   repair_timing -hold -hold_margin $hold_margin

The stock stage is the eleventh pass's own ``global_route.odb`` (byte for byte the
tenth pass's). Both databases were then timed by ``flow/ports.tcl``, one corner a
session, on placement-estimated wires after global route.

Figures
~~~~~~~

The tool's lines of the setup repair:

.. code-block:: text

   stock:  [INFO RSZ-0059] Removed 38 buffers.
           [INFO RSZ-0040] Inserted 15 buffers.
           [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   trial:  [INFO FLW-0081] 1141 delay cells kept through the setup repair
           [INFO RSZ-0059] Removed 1 buffers.
           [INFO RSZ-0040] Inserted 18 buffers.
           [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock
     - Trial
   * - Transmit pad delay cells (``port_hold_*``) left, of 49
     - 12
     - 49
   * - Flow summary, slow setup (both corners in one session)
     - -0.537 ns (``clk_fab_out``)
     - -4.193 ns (``clk_fab_out``)
   * - Worst ``clk_core`` setup, slow, same session
     - -0.024 ns
     - -0.020 ns
   * - Worst hold, fast, same session
     - +0.010 ns
     - +0.010 ns
   * - ``fab_out_*`` output hold, fast, one corner a session
     - -0.94 ns (10 of 10 ports missing)
     - -0.07 ns (``fab_out_data[7]`` alone missing)
   * - ``fab_out_*`` output hold, slow, one corner a session
     - -0.56 ns (10 of 10 ports missing)
     - +2.29 ns
   * - ``fab_out_*`` output setup, slow, one corner a session
     - +3.13 ns
     - +0.31 ns
   * - ``e_tx_*`` output hold, fast, one corner a session
     - -0.09 ns (``e_tx_data[1]``)
     - -0.09 ns (``e_tx_data[1]``)

Diagnosis
~~~~~~~~~

With both corners loaded, the forwarded fabric clock's latency mixes them, and the
``fab_out_*`` ports read 4.19 ns late when their delay cells stay. Timed one corner a
session they meet setup at the slow corner by 0.31 ns, so the figure of the two-corner
session is the mixing of corners that the command's notes describe for forwarded
clocks (``signoff help closing``, section Every kit), not a path to mend. The stock
repair removes the delay cells to mend that figure, which costs every fabric port its
output hold, at both corners. Keeping the delay cells leaves the core's own setup
where it was (-0.020 against -0.024 ns) and the fabric ports within 0.07 ns of their
hold.

What is open
~~~~~~~~~~~~

The change is measured at global route only. Taking it into the flow moves the
routed database, the two ECO rounds and everything after them, and needs the whole
``make signoff`` again.

Placed at the driver in the second ECO round
--------------------------------------------

The second round's transmit-pad session (``flow/eco_ports.tcl``) puts each delay
cell at its pad's location, in the pad ring. With every unchanged cell locked the
legalizer then found no site within its reach for 20 of them and the round ran its
legalization again with every cell free (tenth pass):

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 20 instances:
   [ERROR DPL-0036] Detailed placement failed.
   [WARNING FLW-0076] legalization with unchanged cells locked failed (DPL-0036); every cell free
   [INFO FLW-0074] 532 decap cells made room; wires of 131 nets removed for rerouting

The trial puts each cell at the location of the instance that drives the pad's
``c2p`` net, inside the rows, and stops (``FLW-0086``) if the net has no driver. It
ran on a copy of the tenth pass's build folder, from the same ``eco.odb``, with
``make -o build/inchworm/eco.odb build/inchworm/eco2.odb ECO_THREADS=4`` and then the
final stage (the tenth pass ran the round on twelve threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Trial
   * - Delay cells planned, ports still short after planning
     - 21, 0
     - 19, 0
   * - Legalization with unchanged cells locked
     - failed (DPL-0036), ran again with every cell free (139,396 cells, 449.8 um
       the largest move)
     - passed: 26 cells moved, 657.9 um in all, 314.5 um the largest move
   * - Decap cells cleared, nets rerouted
     - 532, 131
     - 76, 30
   * - Router violations at the end, antenna violations after routing
     - 0, 2 (mended in one more round)
     - 0, 0
   * - Flow's port report after the final stage, fast corner, output hold
     - ``e_tx_data[3]``, ``[5]``, ``[6]`` -0.05 ns; ``e_tx_data[4]``,
       ``w_tx_data[0]`` -0.01 ns
     - the same five ports at the same figures

The trial keeps the unchanged cells in place, as the round intends, and leaves the
transmit ports' timing as it was. The session itself read every transmit port met on
the first round's extracted wires with its delay cells in (``e_tx_data[3]`` +0.17 ns
the worst East port, required 2.20 ns, arrival 2.38 ns), while the final stage's
report, which extracts the routed database in its own session, reads both times lower
for the same port (required 2.07 ns, arrival 2.02 ns). Which of the two extractions
differs from the sign-off command's was not traced. The command read every transmit
port met on the tenth pass's database (worst +0.114 ns); the trial's database was not
given to it.
