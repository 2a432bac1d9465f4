Clock trees behind the clock gates
==================================

Utilization as built is 62.9 % of the L against 53 %. We measured where the area
added after synthesis comes from, on the databases of a clean-checkout rebuild at
``2c9f7b9``, and tried three changes to the clock-tree stage
from its ``spares.odb``. Each trial ran the clock-tree stage alone
(``make -o build/inchworm/spares.odb cts``) in a build folder of its own, on two
threads. None of them is in the flow.

Where the area goes
-------------------

Standard-cell area without pads, fill and decap, from the stage databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Instances
     - Area (um2)
   * - ``floorplan.odb`` (synthesis, 1,012,740 um2, and 3,739 tie cells)
     - 49,836
     - 1,039,924
   * - ``placed.odb``
     - 55,510
     - 1,083,669
   * - ``spares.odb``
     - 56,790
     - 1,103,475
   * - ``cts.odb``
     - 64,869
     - 1,332,845
   * - ``global_route.odb``
     - 67,127
     - 1,347,755

The clock-tree stage adds 229,000 um2, two thirds of all that is added. The tree
builder used ``sg13g2_buf_16`` for every buffer (``CTS-0051 Sink buffer is
sg13g2_buf_16``, ``CTS-0049 Characterization buffer is sg13g2_buf_16``): 4,148 of them
on 862 clock nets, 191,800 um2. Behind the 854 clock gates alone there are 3,561 of
them (145,200 um2), because each gated net gets an H-tree of its own:

.. code-block:: text

   [INFO CTS-0028]  Total number of sinks: 4.
   [INFO CTS-0025]     Width:  0.6349.
   [INFO CTS-0026]     Height: 0.8000.
    Level 1
       Sinks per sub-region: 2

.. list-table::
   :header-rows: 1

   * - Sinks behind the gate
     - Buffers behind the gate
     - Gates
   * - 4
     - 3
     - 94
   * - 5
     - 4
     - 196
   * - 8
     - 3
     - 109
   * - 10
     - 3
     - 193
   * - 32 to 51
     - 9 to 18
     - 57

The rest of the growth is 7,377 ``sg13g2_buf_1`` (53,500 um2; placement repair of
fanout and the test-control trees), 1,165 hold delay cells (19,000 um2), 2,031 antenna
diodes (11,100 um2) and the 1,127 spare cells.

Trials
------

* A: ``-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``. The builder
  still characterized with ``sg13g2_buf_16`` and kept it for 2,814 buffers.
* B: buffer list ``sg13g2_buf_2``, ``_4`` and ``_8`` with ``sg13g2_buf_2`` at the
  sinks.
* C: the flow's tree, then every gated net with at most eight sinks (the leaf cluster
  size) driven by its gate directly, its buffers removed, before ``repair_clock_nets``:

  .. code-block:: text

     [INFO FLW-0041] 457 gated nets driven by their gates, 1592 clock buffers removed

.. list-table::
   :header-rows: 1

   * - Trial
     - Area after port hold (um2)
     - Worst setup skew (ns)
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Hold cells
     - Shift-mode hold session
   * - flow
     - 1,332,372
     - 1.39
     - -1.106
     - 0.076 / 0.049
     - 988
     - passes
   * - A
     - 1,295,510
     - 1.55
     - -1.201
     - 0.091 / 0.049
     - 987
     - stopped: a hold miss at ``u_core.u_line_rx_w.pad_c1j1$_DFF_PN0_/D``, no scan pin
   * - B
     - 1,292,082
     - 1.68
     - -1.197
     - 0.067 / 0.049
     - 1,089
     - stopped on a miss at a pin that is no scan pin
   * - C
     - 1,268,964
     - 1.39
     - -1.106
     - 0.075 / 0.048
     - 987
     - stopped: misses of 0.0495 ns against the 0.05 ns margin at functional pins, for
       example ``u_core.u_line_tx_w.u_fifo.storage[0][5]$_DFFE_PP_/D``

The shift-mode hold session stops on purpose when a miss lies on a pin other than SCD
or SCE, because its delay cells go only on scan branches.

Outcome
-------

* Smaller clock buffers save at most 40,000 um2 (1.2 points of the L), lengthen the
  worst skew by up to 0.3 ns, add hold cells and break the shift-mode hold session.
* Trial C saves 63,400 um2 (1.9 points) and leaves skew, setup and the count of
  functional hold cells as they were. The thousand hold cells are therefore not paid
  for by the buffers behind the gates. It moves functional paths in shift mode below
  the hold margin, and a full pass with it has not been run.
* No change to the clock trees brings the L near 53 %. The largest L that keeps the
  northeast region, 3.40 mm2 (``doc/plan.rst``, section Core), would hold today's
  cells at 60.9 %, and 53 % in it leaves 1.069 mm2 for logic cells, 5.5 % above the
  1.013 mm2 that synthesis gives. The tie cells, the spare cells and the test-control
  trees that the fanout limit of 8 needs (about 15,000 um2 of ``sg13g2_buf_1``) use
  most of that before any clock tree, repair or hold cell. The flow keeps the tree as
  it was.

Where the hold cells go
-----------------------

The clock-tree stage's hold repair leaves 988 delay cells (``sg13g2_dlygate4sd3_1``,
named ``hold*``) in ``cts_tree.odb``. For each of them we asked OpenSTA, in a session
with the fast corner alone and placement parasitics, for the worst hold path through
its output:

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - Delay cells
     - Main units
   * - SCD (scan-chain links)
     - 676
     - TSIs (216), drop assemblers (198), add steering (51)
   * - D (functional)
     - 242
     - East drop assembler (54), fabric receive (50), line receive (76)
   * - SRAM data and address inputs
     - 70
     - drop buffers (51), TSI and add-steering tables (18)

Two thirds of the hold cells sit on scan-chain links, where a flop's Q feeds the next
flop's SCD through a short wire and any clock skew between the two becomes a hold
miss. The chains are stitched by location before the clock tree is built, so the
links do not follow the tree's branches. The functional ones are mostly input paths
from the pads of the fabric and line receive ports. A stitch order that follows the
clock tree's leaves would remove most of the link cells; it has not been tried.

Not run: global routing, detailed routing and sign-off of any trial.
