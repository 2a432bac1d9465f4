ECO stage in the chain (fourth pass)
====================================

What changed
------------

The ECO stage (``make eco``) now stands between detailed routing and the final stage,
which reads its database. To the repair that ``eco_first.rst`` describes it adds two
planning sessions, each reading the routed database with its wires extracted:

* ``flow/eco_shift.tcl`` reads the shift constraints at the slow and fast corners and
  puts delay cells in front of every ``SCD`` and ``SCE`` pin below the 0.05 ns hold
  margin, round by round, where the pin's shift-mode setup slack is over 1 ns. Before
  this, no stage after the clock tree timed shift hold, and the ECO of the third pass
  made it worse (-0.159 ns).
* ``flow/eco_electrical.tcl`` reads the functional constraints at all three corners
  (the typical corner's wires nominal) and mends every slew and capacitance miss
  except the board side of the pads: a driver one size up while a larger one exists,
  else one buffer beside the far loads or at the driving pin. ``repair_design`` in the
  ECO session judges nets by estimated wires, and on the third pass it left the misses
  that the extracted wires show.

Both write their steps as Tcl, which ``flow/eco.tcl`` replays after the clock-pin
repair and before ``repair_design``. The ECO session also keeps every delay cell at
its size through the repair: on the third pass ``repair_design`` or setup repair made
the delay cell of chain head 3 (``hold25676``) a plain buffer, which is how that head
missed shift hold by 0.159 ns.

The shift constraints changed too (``constraints/shift.sdc``, CLOCK DOMAIN CROSSINGS).
The exceptions group of ``signoff run --only exceptions`` on the third pass noted that
the crossing false paths covered paths inside one clock: 268 from the East and West
drop buffers' read ports into ``clk_fab`` registers. The two-port drop buffers are
clocked by ``clk_core`` on one port and ``clk_fab`` on the other, so
``all_registers -clock`` put them in both sets. They now stand in neither, and their
read paths keep their hold check in shift mode. The same run, with signoff 1.6d,
still reports the chain heads' bound as matching no path (``tool:`` row).

The run
-------

The stage ran on the third pass's routed database (``route_third``) with
``make -o build/inchworm/route.odb final gds views THREADS=4 ROUTE_THREADS=10`` at
``ea4d819``: make took the routed database as it stood and redid the ECO, final, GDS
and view stages, whose stamps now hold the files of that commit.

Plans (``reports/eco_shift.txt``, ``reports/eco_electrical.txt``):

.. code-block:: text

   slow  worst shift hold    0.143 ns  worst shift setup    0.628 ns    (before)
   fast  worst shift hold   -0.087 ns  worst shift setup    5.627 ns
   shift-mode hold: 31 delay cells planned; 10 endpoints below the 0.05 ns margin after them
     (the lowest four are West drop-buffer A_DIN pins, -0.017 to -0.008 ns, the functional
     hold misses of the routed database, which the functional repair mends; none is a scan pin)
   [INFO FLW-0083] 13 drivers upsized and 6 buffers planned; 12 pins still over a limit apart from pad pins
     (the 12: the six SRAM data outputs that got a buffer, whose figure is from before it,
     and the slew and capacitance of the three forwarded-clock pads' board-side pins,
     which the plan passes over as clock nets but does not count as pad pins)

ECO session (``logs/eco.log``):

.. code-block:: text

   slow  worst setup   -1.145 ns  worst hold    0.034 ns      (before, extracted)
   fast  worst setup    2.874 ns  worst hold   -0.017 ns
   [INFO FLW-0072] 0 clock drivers upsized, 1 clock buffers added
   [INFO FLW-0079] 1196 delay cells kept through the repair
   [INFO RSZ-0038] Inserted 21 buffers in 20 nets.
   0* ... WNS -0.158 ... _69388_/GATE            (setup repair, after the plans)
   final ... WNS -0.019 ... u_core.u_fabric_rx.byte_data\[3\]$_DFF_PN0_/D
   [WARNING RSZ-0075] makeBufferedNet failed for driver hold25676/X
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0074] 245 decap cells made room; wires of 107 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 3634.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2674.
   [INFO DRT-0199]   Number of violations = 2673.
   [INFO DRT-0199]   Number of violations = 20.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)
   [INFO ANT-0002] Found 5 net violations.             (round 1: 140, 11, 5, 0)
   [INFO ANT-0002] Found 1 net violations.             (round 2: 23, 5, 0)
   [INFO ANT-0002] Found 0 net violations.

Extraction and both plans took 4 minutes; the ECO session 102 minutes (two antenna
rounds), beside a clean-checkout rebuild on four to six more threads. The NOR3 behind the worst setup path of the third pass
went up one size in the electrical plan, which took that path from -1.145 to
-0.158 ns before setup repair.

Sign-off on its database
------------------------

``signoff run signoff/inchworm.toml -j 8 --only slack,electrical,clocks`` at
``ea4d819`` (before ``signoff/pending`` was rewritten for it; 11 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database (third pass)
     - ECO of the third pass, beside the chain
     - ECO in the chain (this run)
   * - Setup, functional, slow (ns)
     - -1.145 on 6 endpoints
     - met
     - -0.019 on 1 (``fab_in_data[3]`` into ``u_fabric_rx.byte_data[3]``)
   * - Hold, functional, fast / typical (ns)
     - -0.017 on 4 / -0.002 on 2
     - met
     - -0.038 / -0.002 on 1
   * - Hold, shift, fast / typical (ns)
     - -0.087 on 8 / met
     - -0.159 on 9 / met
     - -0.038 / -0.002 on 1, the endpoint above
   * - Slew misses, slow
     - 10 (3.248 ns)
     - 7 SRAM inputs (0.680 ns)
     - 1 SRAM input (``A_DIN[8]``, 0.6037 ns, limit 0.5952)
   * - Capacitance misses, slow / typical / fast
     - 11 / 3 / 2
     - 10 / 3 / 2
     - 1 in shift mode only (``fanout25976/X``, 303.5 fF) / 0 / 0
   * - Clock-pin slew at typical (ps)
     - 149.5 at the worst pin, pass
     - not reported
     - 159.3 at 1 of 10,830 pins (limit 150)

What is left, and why:

* Setup -0.019 ns: ``fab_in_data[3]`` reaches ``u_fabric_rx.byte_data[3]`` through
  ``hold25676``, a delay cell that the clock-tree stage's shift-mode hold repair put on
  the pad's trunk, shared with chain head 3. Kept at its size, it cannot be made a
  buffer, which is what the third pass's ECO did to meet this path. The head's delay
  belongs on its ``SCD`` branch alone.
* Hold -0.038 ns (fast): the scan link from ``u_line_rx_e.u_fifo.read_gray_at_write[0]``
  into ``SCD`` of ``u_read_gray_sync.stage1[2]``. That register's clock now comes
  through ``eco_clock_025918``, the clock buffer that the ECO's clock-pin repair added;
  the ECO's hold repair timed its new net without extracted wires. On the ECO's
  database the buffer and its net add 0.18 ns to the capture clock at the fast corner.
* Clock-pin slew of 159.3 ps at typical on the same register: ``eco_clock_025918`` is a
  ``buf_8`` that drives 200 fF to five registers. The clock-pin repair buffers
  registers over 170 ps at the slow corner by the estimate of their wires; on the
  extracted wires this register's clock pin went from at most 149.5 ps (the third
  pass's worst pin) to 159.3 ps behind the new buffer.
* Slew at ``A_DIN[8]``: the pin was not among the plan's violators and is over its
  limit on the ECO's database.
* 303.5 fF on ``fanout25976/X`` in shift mode: a scan-enable buffer that drives the
  new delay cells in front of ``SCE`` pins; the electrical plan reads the functional
  mode, where ``scan_en`` is constant and its nets are not judged.

The whole sign-off of this database is in ``signoff_fourth.rst``.
