Scan chains restitched along the clock tree
===========================================

The clock-tree stage's hold repair leaves 988 delay cells, about 680 of them on
scan-chain links, because the chains are stitched by location before the tree exists
(``runs/cts_gated_trees.rst``, section Where the hold cells go). We stitched the
chains again inside the clock-tree session, once the tree was built, so that most
links join two flops on the same leaf, and measured the stage against an unmodified
run.

Both runs started from the ``spares.odb`` of the current build (RTL ``566f312``, flow
of ``55db8d6``) with ``make -o build/inchworm/spares.odb cts THREADS=4``, each in a
build folder of its own. The unmodified run gave reports and databases byte for byte
equal to those of the current build. The trial ran a copy of ``flow/cts.tcl`` that
calls the restitch step, and global routing followed it with
``make -o build/inchworm/cts.odb global-route``. The restitch is not in the flow.

Restitch
--------

The step runs after the constraints are read again with propagated clocks
(``cts_before_repair.txt``) and before ``repair_timing -setup`` and ``-hold``. It
reads the stitched order from ``reports/scan_chains.txt`` and changes only the order
inside each chain, so every chain keeps its head, its tail buffer
(``u_core.g_scan_tail[N].u_tail``), its clock and its own flops.

* Each flop's scan output is the net that its old successor's SCD pin (or the tail
  buffer) sat on. That is the Q net, or in 7 cases a fanout buffer behind Q that
  repair had inserted, and it moves with the flop.
* A synchronizer's first stage, found as in ``flow/scan.tcl``, stays directly in front
  of its own second stage and moves with it as one unit. The step stops if a chain
  would end on a first stage.
* Units are grouped by the net on the CLK pin of their last flop, which is the tree's
  leaf. The eight chains hold 2,793 groups (353 to 595 in the long chains, 44 in each
  line chain). Each group has the centroid of its cells and the clock arrival at one
  of its CLK pins at the fast corner (OpenSTA's ``arrival_min_rise``).
* The groups form an open path from the head's pad to the tail buffer. A link between
  groups costs its Manhattan distance plus 3 mm for every ns by which the next group's
  clock arrives later than the current one's. The path is built by nearest neighbour
  on that cost. Then each run of one to three consecutive groups is moved, keeping its
  direction, to the place that lowers the path's cost most, among the places just
  after one of the 16 groups nearest its first group and just before one of the 16
  nearest its last. Passes repeat until none moves anything (at most 50).
* Inside a group the units follow by nearest neighbour, starting from the one nearest
  the previous cell.
* SCD pins and the tail buffers' A pins are connected in the new order, the new order
  is written to ``reports/scan_chains.txt`` in the same format, and parasitics are
  estimated again.

A link inside a leaf sees almost no skew, while a link into a leaf whose clock comes
later adds the difference to its hold requirement. A path by distance alone left a
third of the link misses, so lateness is charged as well. We chose the charge from
these counts of SCD pins below the 0.05 ns hold margin before repair (both corners,
placement parasitics, on the tree as built):

.. list-table::
   :header-rows: 1

   * - Order
     - Scan link length (um)
     - SCD pins below the margin
   * - as stitched by location
     - 267,359
     - 636
   * - leaf groups by distance alone
     - 314,056
     - 222
   * - lateness at 1 mm per ns
     - 319,550
     - 67
   * - lateness at 3 mm per ns (the trial)
     - 334,314
     - 30
   * - lateness at 10 mm per ns
     - 366,321
     - 8

Letting each link rise by 0.1 ns free of charge left 121 misses at 10 mm per ns,
every one of them on a link between two leaves. Each trial above started from the
order of the one before it. The stage run itself started from the order as stitched
and gave 332,807 um at 3 mm per ns.

Clock-tree stage
----------------

Hold cells were counted by fanout. From each ``hold*`` cell (``sg13g2_dlygate4sd3_1``)
in ``cts_tree.odb`` we followed its output through any further ``hold*`` cells to the
pins it reaches, and the cell counts as a link cell if one of them is an SCD pin. On
the unmodified database that gives 681 (590 reaching SCD pins alone), against 676
with OpenSTA's worst path through each cell in ``runs/cts_gated_trees.rst``. Link
lengths run from cell to cell, and HPWL is that of the nets on SCD pins, spare flops
left out.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Stitched by location
     - Restitched
   * - Hold cells in ``cts_tree.odb``
     - 988
     - 397
   * - of them on scan links
     - 681
     - 26
   * - of them on functional pins alone
     - 307
     - 371
   * - Delay cells of the shift-mode session
     - 29
     - 37
   * - Delay cells at the transmit pads
     - 33
     - 35
   * - Standard-cell area of ``cts.odb`` (um2)
     - 1,332,847
     - 1,323,351
   * - Clock buffers (``clkbuf_*``)
     - 4,148
     - 4,148
   * - Worst setup, slow (ns)
     - -1.106
     - -1.109
   * - ``clk_core`` WNS / TNS (ns)
     - +0.041 / 0
     - +0.038 / 0
   * - ``clk_fab_out`` TNS (ns)
     - -5.776
     - -5.718
   * - Hold, slow / fast (ns)
     - 0.076 / 0.049
     - 0.091 / 0.051
   * - Shift-mode hold, slow / fast (ns)
     - 0.076 / 0.050
     - 0.091 / 0.051
   * - Shift-mode setup, slow / fast (ns)
     - 2.078 / 5.665
     - 2.079 / 5.646
   * - Transmit pads' hold, fast alone (ns)
     - 0.05
     - 0.05
   * - ``clk_core`` setup skew (ns)
     - 1.39
     - 1.39
   * - Links on one leaf
     - 2,686 of 10,822
     - 7,976 of 10,822
   * - Scan link length at the restitch (um)
     - 267,359
     - 332,807
   * - HPWL of SCD nets at the restitch (um)
     - 733,322
     - 777,820
   * - HPWL of SCD nets in ``cts.odb`` (um)
     - 691,741
     - 764,517

.. code-block:: text

   [INFO FLW-0090] as stitched: links 267359 um, SCD nets' HPWL 733322 um, 2686 of 10822 links on one leaf
   [INFO FLW-0092] restitched: links 332807 um, SCD nets' HPWL 777820 um, 7976 of 10822 links on one leaf
   slow  worst setup   -1.109 ns  worst hold    0.091 ns
   fast  worst setup    3.324 ns  worst hold    0.051 ns

The restitch removes 655 of the 681 link cells and 591 hold cells in all, which is
9,500 um2 of area, and leaves the tree, its skew and the stage's setup as they were.
The functional hold cells rise by 64, since fewer of them are now shared with scan
links. The links grow by 65 mm (24 %), because a chain now crosses its area once per
band of clock arrival.

Scan shift
----------

The netlist written from the trial's ``cts.odb`` passed ``tests/scan/scan_shift.py``
with the new chain list:

.. code-block:: text

   netlist build/inchworm/cts.v: 64512 cells, 10991 scan flops, 161 of them on no chain
   chain 0 clk_core   fab_in_data[0]  -> fab_out_data[0] length  1726  PASS  272 bits
   chain 5 clk_fab    fab_in_data[5]  -> fab_out_data[5] length  1742  PASS  256 bits
   chain 7 clk_line_e e_rx_data[0]    -> e_tx_data[0]    length   229  PASS  1769 bits
   8 passed, 0 failed

That test checks each chain's length from head to tail and not its order. We
therefore also traced every SCD pin and tail buffer of the same netlist back through
buffers and delay cells. All 10,838 links came from the flop, or the head pad, that
the list puts before them.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Global routing
     - Current build
     - Restitched
   * - Setup, slow / fast (ns)
     - -1.463 / 3.088
     - -1.443 / 3.113
   * - Hold, slow / fast (ns)
     - 0.069 / 0.038
     - 0.109 / -0.078
   * - ``clk_core`` WNS (ns)
     - +0.043
     - +0.049
   * - ``clk_line_e_tx`` WNS (ns)
     - +0.132
     - -1.000
   * - Hold endpoints before the stage's hold repair
     - 143
     - 103
   * - Overflow
     - 0
     - 0
   * - Wirelength (um)
     - 5,393,109
     - 5,405,745
   * - Slew / capacitance violations
     - 35 / 34
     - 36 / 34

Two figures got worse:

* ``e_tx_data[7]`` misses setup by 1.000 ns. Its pad register drives the pad directly
  (1.229 ns from CLK to Q, 6.914 ns through the pad). In the current build the stage's
  repair put an ``sg13g2_buf_16`` behind the register and resized the port delay cell
  to ``sg13g2_buf_2``. In the trial it removed that delay cell instead. The path was
  the same in both runs after the clock tree (0.88 ns of slack at the slow corner),
  ``clk_line_e_tx`` missed by 2.356 and 2.401 ns before the stage's repair, and the
  restitch moved this register's link only from 5 um to 44 um.
* Hold at the fast corner ends at -0.078 ns at
  ``u_core.u_drop_assembler_w.channel_partial[30]$_DFFE_PN0P_/D``, a functional path
  through an existing hold cell. The stage's hold repair had ended at +0.051 ns, so
  the miss comes from the legalization and incremental routing after it.

Not run
-------

Detailed routing, the ECO stage and sign-off of the trial, and the restitch as part of
the flow. The link cells were counted by fanout and not with OpenSTA. The two misses
after global routing were not followed further, so neither is shown to come from the
new order or to be independent of it.
