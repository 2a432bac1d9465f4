Runs
====

One row per flow run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV derates and the specification's uncertainty, ideal
clocks and parasitics estimated from placement; ``clk_core`` is given. Hold,
overflow and DRC have no figure before the clock tree and routing. Area is
standard cells from the synthesis report. Utilization is cells and macros over
the L's own area at the floorplan, and after placement where a second figure is
given.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (mm2)
     - Utilization (%)
     - WNS (ns)
     - TNS (ns)
     - Hold, overflow, DRC
   * - synth_first
     - 145c71c with the drop and fabric units before 766b6cc
     - floorplan
     - 71,659
     - 1.354
     - 61.4
     - not run
     - not run
     - not run
   * - place_readback
     - 22985dc
     - global placement
     - 59,896
     - 1.116
     - 54.4
     - -2.750
     - -23.17
     - not run
   * - place_areafix
     - 46d400a
     - detailed placement
     - 59,417
     - 1.114
     - 54.3 / 56.8
     - +0.176
     - 0
     - not run
   * - place_gates
     - fd7780d
     - detailed placement
     - 45,571
     - 1.008
     - 53.0 / see record
     - +0.106
     - 0
     - not run
   * - place_gates_abc
     - fd7780d, default ABC script
     - detailed placement
     - 41,234
     - 1.001
     - 53.0
     - -0.502
     - -1.30
     - not run
   * - place_final
     - ba9d0bc
     - detailed placement
     - 46,376
     - 1.015
     - 53.0 / 55.2
     - +0.218
     - 0
     - not run

From the clock tree on, setup is the slow corner's worst slack of ``clk_core`` with
propagated clocks, hold the worst of both corners, both from the flow's two-corner
session with parasitics estimated from placement or global routes. Hold at the
transmit pads is read from a session with the fast corner alone (``ports_*.txt``).
Overflow is global routing's total.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Setup ``clk_core`` (ns)
     - Hold (ns)
     - Overflow
     - Notes
   * - cts_leaf
     - 3ac32d0, floorplan of 95b8428
     - clock tree
     - +0.020
     - -3.785 (fast, transmit pads)
     - not run
     - forwarded clocks on leaves; ``cts_forwarded.rst``
   * - cts_root
     - 3ac32d0, floorplan of 95b8428
     - clock tree
     - +0.020
     - -0.15 (fast alone, transmit pads)
     - not run
     - forwarded clocks from the root; ``cts_forwarded.rst``
   * - grt_wall
     - 3ac32d0, floorplan of 95b8428
     - global route, stopped
     - not reached
     - not reached
     - 5,563 after 2 iterations
     - macro shelf across the arms; ``floorplan_shelves.rst``
   * - grt_shelves
     - 566f312
     - global route
     - +0.026
     - +0.048 (fast), +0.05 at the transmit pads
     - 0
     - 989 hold buffers, 33 port delay cells, 1,852 macro diodes
   * - route_first
     - 566f312, flow of ee6b089
     - detailed route, antenna repair, fill
     - -0.127 (sign-off, extracted)
     - -0.021 (sign-off, fast)
     - 0
     - 0 router violations after 11 iterations; 15 antenna nets repaired in one round; ``signoff_first.rst``
   * - grt_head_strip
     - 566f312, flow of e953925 before its input-to-SCD false path
     - global route, stopped
     - -1.934 (flow, at a chain head's SCD)
     - not reached
     - 0
     - setup repair timed the chain heads' new delay cells against functional budgets and removed 14 buffers; ``shift_hold.rst``
   * - eco_first
     - 566f312, database of route_first
     - ECO detailed route, stopped
     - -0.127 before the ECO (extracted)
     - -0.040 before the ECO (fast, extracted)
     - not run
     - 3,320, 2,576, 2,577 router violations in three iterations, twice; ``eco_first.rst``
   * - route_second
     - 566f312, flow of e953925
     - detailed route, antenna repair, fill
     - -0.950 (sign-off, extracted)
     - -0.016 (sign-off, fast)
     - 0
     - port pins on Metal5, northeast obstructions, shift hold repair; 196 minutes to route with 8 threads; database lost before drc and lvs; ``signoff_second.rst``
   * - grt_third
     - 566f312, flow of 20d4f20
     - global route, stopped twice
     - not reached
     - not reached
     - 0
     - legalization found no row for a buffer over the northeast region (DPL-0036), then OpenSTA crashed in the hold leftover pass; both fixed in 20d4f20; ``signoff_third.rst``
   * - route_third
     - 566f312, flow of 20d4f20, constraints of df01922
     - detailed route, antenna repair, fill
     - -1.145 (sign-off, extracted, with the chain heads' bound of b490af6)
     - -0.017 (sign-off, fast); -0.087 in shift
     - 0
     - clock pins behind gates repaired, slew margins; 0 router violations after 6 iterations, one antenna round; ``signoff_third.rst``
   * - eco_third
     - 566f312, database of route_third
     - ECO detailed route, stopped
     - -1.145 before the ECO (extracted)
     - -0.035 before the ECO (fast, extracted)
     - not run
     - unchanged cells locked; 42 nets rerouted; 3,322 router violations in iteration 0 as before; ``eco_first.rst``
   * - eco_fourth
     - 566f312, database of route_third
     - ECO stage to its end, beside the chain
     - met (sign-off, slack only)
     - met in functional mode; -0.159 in shift (fast)
     - not run
     - 0 router violations after 7 iterations and one antenna round, 60 min; 7 slew and 10 capacitance misses; ``eco_first.rst``
   * - eco_chain
     - 566f312, database of route_third, flow of ea4d819
     - ECO stage in the chain, final, GDS, views
     - -0.019 on 1 endpoint (sign-off)
     - -0.038 (fast) on 1 endpoint, functional and shift
     - not run
     - plans: 31 shift-mode delay cells, 13 drivers upsized, 6 buffers; 0 router violations after two antenna rounds, 102 min; 1 clock pin at 159.3 ps; ``eco_chain.rst``, ``signoff_fourth.rst``
   * - eco_plans_stopped
     - 566f312, database of route_third, flow of 2eb0791
     - ECO session, stopped at its first clock buffer
     - not reached
     - not reached
     - not run
     - the delay bypasses changed connections with placement estimates in place (EST-0104); ``signoff_fifth.rst``
   * - eco_plans
     - 566f312, database of route_third, flow of 0c78eb5
     - ECO stage in the chain, final, GDS, views
     - met (sign-off)
     - -0.011 (fast) on 1 endpoint, functional and shift
     - not run
     - plans: 2 delay bypasses, 2 clock buffers, 31 shift-mode delay cells, 18 drivers upsized, 10 buffers; 0 router violations after one antenna round, 86 min; ``signoff_fifth.rst``
   * - eco_reread
     - 566f312, database of route_third, flow of 069630a
     - ECO stage, in a build folder of its own; then final, GDS, views in the main one
     - +0.177 (sign-off)
     - +0.034 (fast), functional and shift
     - not run
     - extracted wires read again before each repair; 2 hold buffers and a delay cell in front of ``A_DIN[12]``; 0 router violations after one antenna round, 129 min on six threads; whole sign-off at d201062 OPEN on the exceptions ``tool:`` row alone, 29 groups passing, DRC 0, LVS 27 of 27; ``signoff_sixth.rst``
   * - eco_repeat
     - 566f312, database of route_third, flow of c7e8d67
     - ECO stage, in a fresh build folder
     - as eco_reread
     - as eco_reread
     - not run
     - same plan files, same log apart from folder and times, ``eco.odb`` byte for byte equal to eco_reread's; six router threads, 2 h 4 min; ``signoff_sixth.rst``
   * - rebuild_fourth
     - 566f312, clean checkout of ea4d819
     - synthesis to detailed route; ECO stopped in its second antenna round
     - as route_third
     - as route_third
     - 0
     - ``route.odb`` byte for byte equal to route_third's; 3 h 13 min beside other runs; the same ECO plans, and an ECO log equal to eco_chain's up to where it was stopped; ``signoff_fourth.rst``
   * - drt_readback
     - 566f312, database of route_third
     - detailed route on the unchanged database
     - not run
     - not run
     - not run
     - 2,571 router violations in iterations 0 to 2 with no edit at all, 17 in iteration 3, 0 after 7 (48 min); ``eco_first.rst``
   * - cts_buffers
     - 566f312, flow of 2c9f7b9 with smaller clock buffers (two trials)
     - clock tree, stopped in the shift-mode hold session
     - -1.201 and -1.197
     - 0.049 (fast) in both
     - not run
     - 37,000 and 40,000 um2 less than the flow's tree, worst skew 1.55 and 1.68 ns against 1.39; a hold miss on a pin that is no scan pin stopped both; ``cts_gated_trees.rst``
   * - cts_gated
     - 566f312, flow of 2c9f7b9 with gated nets of up to eight sinks driven by their gates
     - clock tree, stopped in the shift-mode hold session
     - -1.106
     - 0.048 (fast)
     - not run
     - 1,592 clock buffers removed, 63,400 um2 (1.9 points of the L); hold cells 987 against 988; functional pins 0.0495 ns against the 0.05 ns margin in shift mode; ``cts_gated_trees.rst``

   * - rebuild_seventh
     - 566f312, clean checkout of 2c9f7b9, empty build folder
     - make route, then make signoff: every stage, the sign-off command and own checks
     - +0.177 (sign-off, slow)
     - +0.034 (sign-off, fast)
     - 0
     - same stage reports, ECO log lines and sign-off figures as the sixth pass; SIGNOFF OPEN on exceptions alone; 5 h 58 min; ``signoff_seventh.rst``
   * - gatesim_seventh
     - 566f312, bench of 48e0acf, seventh pass's netlists
     - sign-off groups design, bench and gatesim alone
     - not judged
     - not judged
     - not judged
     - bench 18 of 18 and gate simulation 24 of 24 with the new reset and refill checks; the exceptions group alone again open on its ``tool:`` row; ``signoff_seventh.rst``
   * - prove_switch_ctrl_copy
     - 29a2e6f, harness of 3df4c67
     - formal proof of ``switch_ctrl`` and ``add_steer`` as connected in the core
     - not run
     - not run
     - not run
     - ``copy_start`` never repeated before the last copy's ``copy_done``, from reset; k-induction with z3, PASS in 1.5 s; self-test FAIL at step 7 as expected; ``switch_ctrl_copy_proof.rst``
   * - scan_restitch
     - 566f312, flow of 55db8d6 with the chains restitched along the tree's leaves before hold repair
     - global route
     - +0.049 (+0.038 after the clock tree)
     - -0.078 (fast, functional D pin after global routing); +0.051 after the clock tree
     - 0
     - hold cells after the tree 397 against 988, 26 on scan links against 681, 9,500 um2 less; scan links 24 % longer; scan shift 8 of 8; ``e_tx_data[7]`` -1.000 after global routing; ``scan_restitch.rst``
   * - reset_crossings_core
     - 566f312, harnesses of this record
     - formal checks of ``add_steer``, ``ring_path``, ``config_ctrl`` and the reply path with reset-crossing captures free bit by bit
     - not run
     - not run
     - not run
     - 399 crossings listed, 299 judged here; uniform captures PASS (four by k-induction, three bounded); eight bit-by-bit checks FAIL, seven open faults; ``reset_crossings_core.rst``
   * - eco_threads
     - 566f312, flow of 0ce5b6a, from the eighth pass's ``route.odb``
     - ECO stage on twelve threads
     - not run
     - not run
     - not run
     - ``eco.odb`` byte for byte as on six threads, in 1 h 05 min against 1 h 57 min; default now twelve; ``eco_threads.rst``
   * - drop_slot_reset
     - 566f312, harness of this record
     - formal checks of ``drop_assembler`` and ``fabric_tx`` with the reset-crossing captures free bit by bit
     - not run
     - not run
     - not run
     - 100 crossings listed and judged; slot accounting PASS by k-induction (depth 14), self-test FAIL at step 3 as expected; sequence check FAIL at step 50 and cell-choice check FAIL at step 4 (open findings); ``drop_slot_reset_crossing.rst``
   * - rebuild_eighth
     - 566f312, clean checkout of 21812f6, empty build folder
     - one make signoff: every stage, the sign-off command and own checks
     - +0.177 (sign-off, slow)
     - +0.034 (sign-off, fast)
     - 0
     - every database, netlist, GDS and view byte for byte as in the seventh pass; lock passing; SIGNOFF OPEN on exceptions alone; 5 h 55 min; ``signoff_eighth.rst``
   * - exceptions_retry_12
     - 566f312, eighth pass's database, configuration of 55c314b
     - ``signoff run --only exceptions`` (-j 8)
     - not run
     - not run
     - not run
     - OPEN, the same audit row on the chain heads' bound (698 s); the ``tool:`` row stays
   * - ninth_pass
     - 6768f10 (branch ``rdc-fix``), flow of ebd37fb, fresh clone and empty build folder
     - make signoff: every stage, the sign-off command
     - +0.015 (sign-off, slack 39 of 39)
     - +0.024 (sign-off)
     - 0 (sign-off DRC)
     - SIGNOFF FAIL, 26 groups passed; crossings FAIL (three merged reset-synchronizer first stages, mended on the branch at aa86bf4), electrical FAIL (four table-macro output pins up to 97.03 fF against 64), clocks FAIL (one pin at 158.55 ps), record FAIL (excepted endpoints 20,170 against 20,142); the first command stopped in the shift-hold session, mended at ebd37fb; ``signoff_ninth.rst``
   * - reset_crossing_fix
     - da8e031 (``AT_EDGE`` FIFO sides, kept synchronizer stages), harnesses of 205c239
     - formal checks of the drop path and the rest of the core on the edge timing, with the mid-cycle timing as self-test
     - not run
     - not run
     - not run
     - drop path: slots, sequence, choice PASS by k-induction (6 s), duplicate cover unreached in 64 steps, 104 crossings; core: eight checks PASS by k-induction (9 s), 420 crossings; every mid-cycle task and patch FAIL as expected; bench 18 of 18, coverage 99.3 % lines and 98.2 % branches, mutants 30 of 30 and 19 of 20; ``drop_slot_reset_crossing.rst``, ``reset_crossings_core.rst``
   * - fifo_reset_edge
     - da8e031, harness of 4b6c4e3
     - multiclock formal check of ``cdc_fifo`` with free clocks and resets (2-bit entries and pointers)
     - not run
     - not run
     - not run
     - edge, window, pointer and held-reset entry checks PASS by k-induction for read, write and both sides ``AT_EDGE`` (17 s); self-test 12 of 12 FAIL as expected; entries with resets shorter than two edges of the other clock FAIL (listed miss); ``fifo_reset_edge.rst``
   * - tenth_pass
     - da8e031, flow of caea90d (second ECO round), fresh clone and empty build folder
     - make route, then make signoff: every stage, the sign-off command
     - -0.450 (sign-off, at a clock gate's enable)
     - -0.448 (sign-off, output hold at the fast corner); functional hold inside the core met
     - 0 (sign-off DRC)
     - SIGNOFF FAIL, 28 groups passed; crossings, electrical and clocks (130.89 ps) PASS; slack FAIL (setup at a clock gate's enable; output hold at the transmit pads, whose delay cells the global-route repair had removed, 37 of 49); record FAIL; ``signoff_tenth.rst``
   * - tenth_pass_second_round
     - da8e031, flow of 64183af, the tenth pass's ``eco.odb`` (first round kept with ``make -o``)
     - second ECO round with setup sizing and transmit pad hold, final, GDS, views, the sign-off command
     - +0.038 (sign-off, slack 39 of 39)
     - +0.032 (sign-off); output hold +0.114
     - 0 (sign-off DRC)
     - SIGNOFF OPEN, 30 groups passed, exceptions open on its ``tool:`` row; record renewed by ``--record`` on this database; own checks run directly: layout 9 of 10 (utilization 62.8 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_tenth.rst``
   * - eleventh_pass
     - da8e031, flow of 64183af, fresh clone of c4dcc59 and empty build folder
     - make signoff: every stage, the sign-off command, the own checks
     - +0.038 (sign-off, slack 39 of 39)
     - +0.032 (sign-off); output hold +0.114
     - 0 (sign-off DRC)
     - SIGNOFF OPEN, 30 groups passed, exceptions open on its ``tool:`` row; every database byte for byte the tenth pass's; own checks through make: layout 9 of 10 (utilization 62.8 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_eleventh.rst``
   * - twelfth_pass
     - e431135, flow of 04ec459, fresh clone and empty build folder
     - make views, then the whole sign-off command (not ended at the stop)
     - met (sign-off slack 39 of 39)
     - met (sign-off slack 39 of 39)
     - DRC not reported; LVS 27 of 27
     - sign-off clocks FAIL: port skew of clk_fab 0.546 ns against 0.5; exceptions open on its ``tool:`` row; own checks: layout 9 of 10 (utilization 63.0 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_twelfth.rst``
   * - thirteenth_pass
     - e431135, flow of 57b9d5d (second ECO round with the port register clock cells), in the twelfth pass's clone
     - make views from the second ECO round (earlier stages' inputs unchanged), then the whole sign-off command
     - met (sign-off slack 39 of 39; +0.103 slow)
     - met (sign-off slack 39 of 39; +0.035 fast)
     - DRC 0 (3 of 3); LVS 27 of 27
     - sign-off clocks 25 of 25 (functional port skew at most 0.373 ns); SIGNOFF OPEN, 29 groups passed; exceptions open on its ``tool:`` row; own checks: layout 9 of 10 (utilization 63.0 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_thirteenth.rst``
   * - fourteenth_pass
     - 49c0512 as an ECO on the thirteenth pass's second-round database (make eco-rtl at 49c0512), bench of 9d62552
     - make eco-rtl, make synth, GDS, then the whole sign-off command (stopped in DRC once the rest had ended)
     - met (sign-off slack 39 of 39)
     - met (sign-off slack 39 of 39)
     - DRC not judged; LVS 27 of 27
     - sign-off electrical FAIL: fanout of ten count bits 9 against 8; equiv, rtl, bench, gatesim, mutants pass; ``signoff_fourteenth.rst``
   * - fifteenth_pass
     - as fourteenth, with the count bits' buffers (make eco-rtl at af38d3e)
     - make eco-rtl, GDS, views, then the whole sign-off command and the own checks
     - -0.023 (sign-off, one clock gate enable in tsi_e)
     - +0.035 (sign-off, fast); output hold +0.042
     - DRC 0 (3 of 3); LVS 27 of 27
     - SIGNOFF FAIL, 28 groups passed; slack failed (one endpoint), exceptions open on its ``tool:`` row; electrical 19 of 19; own checks: layout 9 of 10 (utilization 63.0 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_fourteenth.rst``
   * - sixteenth_pass
     - as fifteenth, with each NOR2B at the driver of head_moves (make eco-rtl at f028a89)
     - make eco-rtl, GDS and views, the sign-off command in two parts, then the whole sign-off command with --record
     - +0.103 (sign-off, slack 39 of 39)
     - +0.035 (sign-off, fast); output hold +0.042
     - DRC 0 (3 of 3); LVS 27 of 27
     - whole run SIGNOFF OPEN, 29 groups passed, exceptions open on its ``tool:`` row, figures in ``signoff.csv``; own checks: layout 9 of 10 (utilization 63.0 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_fourteenth.rst``
   * - seventeenth_pass
     - 49c0512 from synthesis, flow of f028a89 (clone of b8a4f20), without make eco-rtl
     - make views on an empty build folder, then the sign-off command in two parts without DRC, and the own checks
     - +0.122 (sign-off, slack 39 of 39)
     - +0.033 (sign-off, fast)
     - 0 overflow; router 0 violations; DRC not run; LVS 27 of 27
     - sign-off electrical FAIL: one SRAM data output at 95.93 fF against 64 (its second-round buffer legalized 549.6 um away); 27 groups passed, exceptions open on its ``tool:`` row; own checks: layout 9 of 10 (utilization 62.95 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_seventeenth.rst``
   * - trial_eco2_near_cells_free
     - as seventeenth, second round again with the electrical buffer on the nearest row and cells within 10 um of a new cell left free (in the flow after 9132de0)
     - second ECO round and final stage, from the seventeenth pass's ``eco.odb``, twelve threads; sign-off parasitics, electrical, corners, slack
     - +0.121 (sign-off, slack 39 of 39)
     - +0.033 (sign-off, fast)
     - 0 router violations, 0 antenna violations
     - electrical 19 of 19; buffer at the pin, max displacement 19.6 um (549.6 before); ``signoff_seventeenth.rst``
   * - eighteenth_pass
     - 49c0512 from synthesis, flow of 641d8ae (clone), the seventeenth pass's stages to detailed route kept by make
     - make views (first and second ECO rounds, final, GDS, views), the whole sign-off command with --record, and the own checks
     - +0.121 (sign-off, slack 39 of 39)
     - +0.033 (sign-off, fast); output hold +0.075
     - router 0 violations; DRC 0 (3 of 3); LVS 27 of 27
     - whole run SIGNOFF OPEN, 29 groups passed, electrical 19 of 19, exceptions open on its ``tool:`` row, figures in ``signoff.csv``; own checks: layout 9 of 10 (utilization 62.95 %), scan shift 8 of 8, xcheck 34 of 34, head bound 5 of 5; ``signoff_eighteenth.rst``
   * - trial_grt_delay_cells
     - da8e031, flow of c4dcc59 with the delay cells kept through the global-route setup repair (not in the flow)
     - global route, from the eleventh pass's ``cts.odb``
     - -0.020 (flow, two corners; -4.193 on ``clk_fab_out`` from the corners' mixing)
     - +0.010 (flow, fast); ``fab_out_*`` output hold -0.07 fast one corner a session, against -0.94 stock
     - not judged
     - 49 of 49 transmit pad delay cells kept, against 12; ``port_delay_cells.rst``
   * - trial_eco2_driver_location
     - da8e031, flow of c4dcc59 with the second round's transmit pad delay cells placed at their drivers (not in the flow)
     - second ECO round and final stage, from the tenth pass's ``eco.odb``, four threads
     - +0.053 (flow's sizing session)
     - transmit ports as on the tenth pass in the flow's port report
     - 0 router violations, 0 antenna violations
     - locked legalization passed (26 cells moved, 30 nets rerouted, against DPL-0036 and 131); ``port_delay_cells.rst``

Records: ``synth_first.rst``, ``place_readback.rst``, ``place_gates.rst``,
``scan_reset.rst``, ``cts_forwarded.rst``, ``floorplan_shelves.rst``,
``signoff_first.rst``, ``shift_hold.rst``, ``eco_first.rst``, ``signoff_second.rst``,
``signoff_third.rst``, ``eco_chain.rst``, ``signoff_fourth.rst``, ``signoff_fifth.rst``,
``signoff_sixth.rst``, ``cts_gated_trees.rst``, ``signoff_seventh.rst``,
``signoff_eighth.rst``, ``add_steer_copy_proof.rst``, ``switch_ctrl_copy_proof.rst``, ``scan_restitch.rst``, ``drop_slot_reset_crossing.rst``,
``eco_threads.rst``, ``reset_crossings_core.rst``, ``signoff_ninth.rst``,
``fifo_reset_edge.rst``, ``signoff_tenth.rst``, ``port_delay_cells.rst``, ``signoff_eleventh.rst``,
``design_repairs.rst``, ``signoff_twelfth.rst``, ``signoff_thirteenth.rst``,
``signoff_fourteenth.rst``, ``signoff_seventeenth.rst``, ``signoff_eighteenth.rst``.
The last row of
the first table is the placement before scan stitching at ba9d0bc (``place_clocks.txt``,
``place_worst_core_path.txt``, ``placed.png``).
