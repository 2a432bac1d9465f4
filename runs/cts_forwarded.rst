Forwarded clocks and hold at the transmit pads
==============================================

The first clock-tree run (``flow/cts.tcl``, both corners loaded) ended with a worst
hold slack of -3.785 ns at the fast corner, all of it at the transmit pads:

.. code-block:: text

   Endpoint: e_tx_c1j1 (output port clocked by clk_line_e_tx)
   Corner: fast
                            6.313    6.313   clock network delay (propagated)
                                    -3.270   slack (VIOLATED)

With two corners in one session the forwarded clock's latency at the fast corner is
the slow one's (6.3 ns, against about 3 ns with the fast libraries alone), so the
repair could not close these misses and spent buffers on them. Timed again with the
fast corner alone (``flow/ports.tcl``), the same database still missed hold at every
transmit bus, by up to 0.47 ns on ``fab_out_soc``:

* The tree builder had hung each forwarded clock's output pad on a leaf, like a
  register, so the clock reached its pad as late as the data reached theirs.
* The clock leaves through a 30 mA pad whose rising edge into 10 pF takes 1.95 ns,
  and the data through 16 mA pads whose falling edge takes 1.42 ns.

Fixes, in the order they were tried:

#. Each forwarded clock is taken from the root of its tree (``FLW-0040`` in the log).
   The clock then reached its pad 0.9 ns earlier, but the long root net was not
   buffered and the pad's delay grew to 2.47 ns; misses fell to 0.08 to 0.15 ns.
   ``repair_clock_nets`` now buffers that net.
#. Hold to the forwarded clocks is left out of repair in the two-corner sessions
   (``flow/repair.tcl``) and repaired in a session with the fast corner alone
   (``flow/port_hold.tcl``). ``repair_timing -hold`` left most of these endpoints
   (RSZ-0064), so the script puts one ``sg13g2_dlygate4sd3_1`` at a time in front of
   each pad that still misses.

.. list-table::
   :header-rows: 1

   * - Worst transmit-pad hold, fast corner alone (ns)
     - Clock from a leaf
     - Clock from the root
     - Root, then delay cells
   * - ``fab_out_*``, ``fab_in_ready``
     - -0.47
     - -0.08
     - +0.05
   * - ``w_tx_*``
     - -0.25
     - -0.15
     - +0.06
   * - ``e_tx_*``
     - -0.16
     - -0.13
     - +0.06

The first two columns are from the clock-tree databases of 3ac32d0's flow on the old
floorplan, the last from the clock-tree database of 566f312, where the script placed
33 delay cells. Setup at those pads keeps 0.87 ns or more at the slow corner
(``e_tx_data[7]``). The hold of everything else is repaired in the two-corner
sessions: 989 hold buffers at the clock tree, with the scan enable free so that the
shift paths are repaired too.

Not yet addressed: the tree builder balances the clock-gated branches against the
free ones coarsely. Registers of ``clk_core`` reached from 2.4 to 4.4 ns at the slow
corner in the first run, which is what the hold buffers pay for.
