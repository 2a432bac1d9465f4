Fifth pass: ECO plans mended, and the sign-off of their database
===============================================================

The fifth pass is the third pass's routed database (``route_third``) through the ECO
stage as ``2eb0791`` and ``0c78eb5`` changed it, then the final, GDS and view stages:
``make -o build/inchworm/route.odb final gds views THREADS=4 ROUTE_THREADS=10`` at
``0c78eb5``. It aimed at the four misses of the fourth pass (``eco_chain.rst``), each
of which came from the ECO itself.

What changed
------------

* A first planning session (``flow/eco_clock.tcl``) plans two kinds of netlist steps on
  the extracted wires, and every later session replays them before its own.
* Delay bypass. Where the clock-tree stage's shift-mode hold repair left a delay cell
  at the point where a scan input and functional pins part, and the loads that lead
  to functional pins alone are short of the 0.05 ns setup margin, those loads move in
  front of the cell. Two cells qualified, ``hold25676`` (chain head 3 and
  ``fab_in_data[3]``, -0.019 ns) and ``hold25668`` (chain head 2 and
  ``fab_in_data[2]``, 0.039 ns). The head keeps its delay on its ``SCD`` branch.
* Clock pins. Registers over the clock slew limit behind the strongest buffer are now
  grouped by distance (60 um), with one ``buf_8`` beside each group. On the fourth
  pass one buffer sat between four registers and a fifth 600 um away, and drove
  200 fF. This pass put one buffer beside the far register and one beside the other
  three.
* The electrical plan runs after the shift-mode delay cells (which load the
  scan-enable tree), with the test-mode and scan-enable trees judged too, and plans
  for an SRAM pin once it is within 5 % of its limit. Standard-cell pins are planned
  for only when over their limit. A first try with the margin on every pin put a chain
  of buffers in front of one load, each judged on the old net's wires.
* The ECO session lays placement estimates under the extracted wires, so that nets
  made by the repair have wires at all, and ``repair_design`` also judges the
  scan-enable tree.

The first launch at ``2eb0791`` stopped in the ECO session at the first clock buffer:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 90 EST-0104

The delay bypasses change connections outside the repair's commands, and with
estimates in place the next ``insert_buffer`` refuses to start on them. Since
``0c78eb5`` the bypasses are replayed before the estimates go in (a probe on the
routed database ran the sequence through an ``insert_buffer``, a hold repair and the
end of the incremental global route).

The ECO run
-----------

.. code-block:: text

   [INFO FLW-0090] delay cell hold25676: loads at -0.019 ns of setup slack that lead to functional pins alone bypass it
   [INFO FLW-0091] 74 delay cells part scan and functional loads; 2 bypassed
   [INFO FLW-0072] 0 clock drivers upsized, 2 clock buffers added
   shift-mode hold: 31 delay cells planned; 10 endpoints below the 0.05 ns margin after them
   [INFO FLW-0083] 18 drivers upsized and 10 buffers planned; 10 pins still over a limit apart from pad pins
   [INFO RSZ-0038] Inserted 21 buffers in 13 nets.
   0* ... WNS -0.158 ... _69388_/GATE            (setup repair)
   final ... WNS 0.162 ...
   [INFO RSZ-0032] Inserted 3 hold buffers.       (7 endpoints, WNS -0.017 to 0.032)
   [WARNING FLW-0076] legalization with unchanged cells locked failed (DPL-0036); every cell free
   [INFO FLW-0074] 277 decap cells made room; wires of 133 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 3847.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)
   [INFO ANT-0002] Found 3 net violations.             (one round: 89, 3, 2, 0)
   [INFO ANT-0002] Found 0 net violations.

The 10 pins left by the electrical plan are the ten SRAM outputs that it buffered,
whose figures are from before the buffer; the forwarded-clock pads now count among the
pad pins. With every unchanged cell locked, one upsized buffer (``place16879``, now
``buf_8``) found no room, so legalization ran with every cell free and moved cells by
at most 7.6 um. The ECO session took 86 minutes, extraction and the three plans 4.

Sign-off
--------

``signoff run signoff/inchworm.toml -j 8 --record`` at ``0c78eb5``, with the pending
rows of the fourth pass, took 123 minutes, the DRC group ending last at 121:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
   * - Setup, functional, slow (ns)
     - -0.019 on 1 endpoint
     - +0.178
   * - Hold, functional and shift, fast (ns)
     - -0.038 on 1 endpoint (a scan link behind the ECO's clock buffer)
     - -0.011 on 1 endpoint (``A_DIN[12]`` of the West drop buffer)
   * - Hold, functional and shift, typical (ns)
     - -0.002 on the same endpoint
     - +0.027
   * - Slew and capacitance misses
     - 1 SRAM input at slow; 303.5 fF on a scan-enable buffer in shift mode
     - none at any corner in either mode
   * - Worst clock-pin slew at typical (ps)
     - 159.3 (limit 150)
     - 117.8
   * - Port skew (ns)
     - 0.73
     - 0.73
   * - Power at the peak workload (mW), IR drop
     - 141.06, 0.98 %
     - 141.06, 0.98 % (11.8 mV, VSS)
   * - DRC, LVS, antenna
     - 0 violations, 27 of 27, pass
     - 0 violations, 27 of 27, pass

.. code-block:: text

   SIGNOFF FAIL inchworm (not signed off): 26 passed; failed: slack, clocks, electrical;
   open: exceptions; not applicable: frozen, rebuilt, levels, record
   fail hold/func/fast_1p32V_m40C: -0.010907 ns (at least 0),
     u_core.u_drop_assembler_w.payload_data[12]$_DFF_PN0_/Q to u_core.u_drop_buffer_w.u_macro/A_DIN[12];
     1 of 22748 endpoints miss, by 0.01091 ns in all

Slack, clocks and electrical failed because the eight pending rows of the fourth pass
no longer had a miss under them ("nothing fails under the pending row ... remove the
row"), and because the hold miss was new. The pending list now holds the two hold rows
of this endpoint, the two ``tool:`` rows of the exceptions audit and utilization.
``signoff run signoff/inchworm.toml -j 8 --only slack,electrical,clocks`` with that
list, in a folder of its own, then gave ``PASS electrical 19 of 19``, ``PASS clocks
25 of 25`` and ``OPEN slack 37 of 39``, the two hold rows open.

The hold miss
-------------

The flop ``u_drop_assembler_w.payload_data[12]`` drives a NAND2 in front of
``A_DIN[12]`` and, 800 um away, a synchronizer's ``SCD``. The SRAM's hold time at the
fast corner is 0.320 ns. On the routed database, with its extracted wires, the pin was
0.015 ns short before the ECO (the shift plan lists it too). The ECO's hold repair
reported every endpoint met with at least 0.032 ns, yet nothing changed on this path.
A probe that replayed the ECO session up to its hold repair found the flop's output
net at 158 fF after the repair, against 79 fF extracted at the fast corner: the repair
commands had left a placement estimate on the net, which the kit's wire values put at
about twice the extracted figure, and with it the pin read 0.108 ns of slack. The
estimates went in with this pass so that new nets have wires at all.

Since ``069630a`` the ECO session reads the extracted wires again before setup repair,
before hold repair and before the hold leftovers. A run of the ECO stage at that commit
in a build folder of its own (six router threads, beside this sign-off) found 5 hold
endpoints where this pass's found 7, and put one delay cell in front of an endpoint
that the hold repair had left (``FLW-0073``): ``eco_hold_0``, a delay cell in front of
``A_DIN[12]``. It reached 0 router violations and 0 antenna violations after one
antenna round, in 129 minutes. Its database has not been through the final, GDS and
view stages or sign-off.

Own scripts on this database: ``make check-layout`` 9 of 10 (utilization 62.9 %, the
miss), ``make check-head-bound`` 5 of 5, ``make scan-shift-final`` 8 of 8 chains.

Not checked: the fifth pass's database was not rebuilt from a clean checkout. Its
routed database is the one that the fourth pass's clean-checkout rebuild matched
byte for byte, and the ECO and later stages ran from committed files.
