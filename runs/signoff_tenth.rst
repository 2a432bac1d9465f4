Tenth pass: the layout of the reset-crossing fix on the main line
=================================================================

The tenth pass lays out the RTL of ``da8e031`` (``AT_EDGE`` FIFO sides, both
synchronizer stages kept) with the flow of ``caea90d``, which adds the second ECO
round (``make eco2``). It ran in a fresh clone beside the project's checkout, on an
empty build folder, with the Makefile's default thread counts (router and ECO stages
12 threads, other stages 4, sign-off command 8 jobs): ``make route`` at ``da8e031``,
then ``make signoff`` at ``caea90d``, which kept every stage up to routing because
their inputs had not changed.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to scan and spares
     - 21:24
     - 4 min
   * - clock tree, port and shift hold sessions
     - 21:29
     - 5 min
   * - global route with repair
     - 21:52
     - 23 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 22:54
     - 1 h 02 min
   * - ECO first round (``eco.odb``)
     - 23:48
     - 54 min
   * - ECO second round (``eco2.odb``)
     - 00:11
     - 23 min
   * - final, GDS, views
     - 00:24
     - 13 min

Figures of the flow's own sessions, against the ninth pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ninth pass
     - Tenth pass
   * - synthesis, logic cells (flip-flops)
     - 46,152 (10,837)
     - 46,421 (10,854)
   * - clock tree, slow setup / fast hold
     - -0.705 / +0.038 ns
     - +0.020 / +0.047 ns
   * - global route, slow setup / fast hold; overflow
     - -1.290 / +0.050 ns; 0
     - -0.537 / +0.010 ns; 0
   * - ECO first round: clock-pin steps, shift-mode delay cells, drivers upsized and
       buffers
     - 3, 21, 19 and 14
     - 2, 6, 13 and 9 (the nine buffers on SRAM output pins over 64 fF)
   * - ECO second round on the first round's extracted wires
     - not in the flow
     - slow setup -0.451 ns, fast hold +0.032 ns; no clock pin over 142.5 ps at
       typical, no macro pin over its limit, one buffer upsized

The shift-hold session of the clock-tree stage listed four functional endpoints under
the 0.05 ns margin (0.047 to 0.050 ns) and left them out of its scan-pin repair.

Sign-off of the tenth pass
--------------------------

The command ran from ``make signoff`` with the locked limits compared. Crossings (12 of
12), electrical (19 of 19) and clocks (25 of 25) now pass, so the kept synchronizer
stages, the buffers on the table macros' output pins and the second round's clock-pin
judgement did what they were for. Slack failed:

.. code-block:: text

   FAIL  slack        32 of 39 items passed, 571 s
     fail setup/func/slow_1p08V_125C: -0.45026 ns (at least 0),
       u_core.u_ring_path_we.t3_channel[1]$_DFF_PN0_/Q to _70177_/GATE;
       13 of 22934 endpoints miss, by 2.132 ns in all
     fail output_hold/func/fast_1p32V_m40C: -0.44756 ns (at least 0),
       fab_in_ready_core$_DFF_PN0_/Q to fab_in_ready; 10 of 30 endpoints miss
     (output hold also at slow and typical, in both modes)

The other groups passed: lock, design, size, structure, equivalence, bench (18 of 18),
antenna, placement, parasitics, corners, coverage, grid, power (141.35 mW), constrained,
sdc, IR drop (1.23 % on VSS, 0.57 % on VDD), LVS (27 of 27), routing, macros, gate
simulation (24 of 24), mutants (30 of 30, 19 of 20 in control, the known survivor),
rtl, DRC (3 of 3, 0 violations, 4,598 s), goals and faults. Exceptions stayed open on
its ``tool:`` row. Record failed on three figures: ``excepted_endpoints`` 20,228
against 20,142, and the two slacks. The run ended:

.. code-block:: text

   SIGNOFF FAIL inchworm (not signed off): 28 passed; failed: slack, record;
   open: exceptions; not applicable: frozen, rebuilt, levels

The worst clock pin is at 130.89 ps at typical (ninth pass 158.55 ps). The project's
own checks after the command: ``check-layout`` 9 of 10 (utilization 62.8 % of the L,
the listed miss; worst flop 124.6 um from a spare), ``scan-shift-final`` 8 of 8,
``xcheck`` 34 of 34, ``check-head-bound`` 5 of 5.

Findings
--------

* **Setup at a clock gate's enable.** The worst path runs from ``t3_channel[1]`` of
  the West-to-East ring path into the enable of a clock gate, through single-strength
  cells driving 60 to 105 fF (a ``nor2_1`` took 1.227 ns and a ``nand4_1`` 0.976 ns).
  The gate sits on the ungated tree and is clocked 0.44 ns before the launching flop.
  The first ECO round's repair read +0.134 ns on its own estimates, but its database,
  extracted again by the second round, read -0.451 ns, and sign-off -0.450 ns. The
  flow's extracted figure and sign-off's agree here, so the second round now repairs
  setup on those wires by sizing cells up in place (``flow/eco_timing.tcl``).
* **Output hold at the transmit pads.** The clock-tree stage's port-hold session put
  49 delay cells in front of the transmit pads, and ``route.odb`` holds 12 of them:
  the setup repair at global route removed 38 buffers, 37 of them these cells, because with both corners
  loaded the forwarded clocks' latencies mix and those ports show setup misses that a
  session with one corner does not. The flow's own port report after the final stage
  read -0.26 ns at the fast corner, and ``make`` does not stop on it. The second round
  now plans the delay cells again with the fast corner alone on the extracted wires
  (``flow/eco_ports.tcl``). The global-route repair itself is unchanged, so a later
  layout still depends on the second round here.

The second round, mended
------------------------

``flow/eco_timing.tcl`` and ``flow/eco_ports.tcl`` joined the second round
(``367aeb7``), and the round was run again on the tenth pass's ``eco.odb`` in a copy of
its build folder, with ``make -o build/inchworm/eco.odb signoff`` at ``64183af``. The
first round was kept (``-o``): its code path in ``flow/eco.tcl`` is unchanged since
``caea90d``, and only the second round's branches and the new sessions differ. The
first two tries stopped on ``EST-0104`` (inconsistent parasitics state), once in the
setup session and once in the replay, where steps were sourced after the parasitics
were laid. Both now replay the earlier steps first (``f7a8a0a`` and ``64183af``).

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - setup sizing on the extracted wires (6 cells, ``nor2_1`` to ``nor2_2`` and the like)
     - slow setup -0.451 to +0.053 ns, fast hold +0.032 ns unchanged
   * - transmit pad delay cells, fast corner alone
     - 21 cells, every transmit port over the 0.05 ns margin
   * - replay, legalization, reroute
     - locked legalization failed (DPL-0036) and ran with every cell free, 532 decap
       cells made room, 131 nets rerouted, 2 antenna violations mended in one round
   * - flow's port report after the final stage, fast corner
     - ``e_tx_data[3]``, ``[5]`` and ``[6]`` at -0.05 ns, ``e_tx_data[4]`` and
       ``w_tx_data[0]`` at -0.01 ns, every other port met (sign-off: see below; this
       row first read ``w_tx_data[0]`` alone, a misreading of the report's West group
       for the whole report, corrected on reading ``reports/ports_final_fast.txt``
       again)

The sign-off command then ran in full, with the locked limits compared:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 663 s
   PASS  electrical   19 of 19 items passed, 662 s
   PASS  clocks       25 of 25 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 3726 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN inchworm (not signed off): 30 passed; open: exceptions;
   not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass, first run
     - After the mended second round
   * - setup, slow (worst)
     - -0.450 ns
     - +0.038 ns (the same clock gate's enable)
   * - hold, fast (core / transmit ports)
     - +0.032 / -0.448 ns
     - +0.032 / +0.114 ns
   * - clock slew at typical
     - 130.89 ps
     - 134.51 ps
   * - IR drop (VSS), power
     - 1.23 %, 141.35 mW
     - 1.22 %, 141.36 mW
   * - DRC, LVS
     - 0, 27 of 27
     - 0, 27 of 27

``runs/signoff.csv`` was renewed before the whole run ended, by
``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` on the same database (setup +0.038 ns, hold +0.032 ns, 141.36 mW, 20,228
excepted endpoints), and the whole run's record group passed against it.

The recursive ``make check-layout`` inside ``make signoff`` does not inherit ``-o``
and started to rebuild the first ECO round. It was stopped before it wrote a database
(``eco.odb``, ``eco2.odb`` and ``final.odb`` kept their times), and the project's own
checks were run directly on ``final.odb``: ``check-layout`` 9 of 10 (utilization
62.8 %, the listed miss), ``scan-shift-final`` 8 of 8, ``xcheck`` 34 of 34,
``check-head-bound`` 5 of 5.

Not run or not mended:

* A whole ``make signoff`` from a clean checkout of ``64183af`` or later. The first
  round's code path has not changed since ``caea90d``, but the rebuild has not been
  seen.
* The global-route setup repair still removes the transmit pads' delay cells. The
  second round puts them back, but the flow's own port report reads
  ``e_tx_data[3]``, ``[5]`` and ``[6]`` at -0.05 ns and ``e_tx_data[4]`` and
  ``w_tx_data[0]`` at -0.01 ns at the fast corner after the final stage, where
  sign-off reads every transmit port met (worst +0.114 ns).
* The second round's legalization with unchanged cells locked failed (DPL-0036) and
  ran with every cell free.

The final stage's picture of this database is ``routed_eleventh.png`` (the eleventh pass rebuilt it byte for byte).
