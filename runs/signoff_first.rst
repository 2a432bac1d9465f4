First sign-off of the routed chip
=================================

The routed database of 566f312 (``make final`` with the flow of ee6b089) was judged
group by group with ``signoff run signoff/inchworm.toml --only GROUP``, each with its
own output folder, since a whole run did not fit the time. DRC and LVS were not run.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Lines from the report
   * - size, structure
     - pass
     - 46,087 logic cells, 10,830 registers in synthesis
   * - crossings
     - pass after two fixes
     - first run: ``4 crossings with no [[crossing]] entry: u_core.u_line_tx_e.flushed
       (clk_line_e) to u_core.u_line_tx_e.u_slip_sync.stage1[1] (clk_core)``, and in shift
       ``u_core.e_sent_count[1] reaches fab_out_data[0], which is no flip-flop``
   * - equiv
     - pass after one fix
     - first run: ``8 of 34 outputs differ from the synthesised netlist: e_tx_data[0],
       fab_out_data[0], ...``, the eight chain tails
   * - rtl
     - pass after one fix
     - first run: ``8 of 34 outputs differ from the RTL`` (the chain tails) and ``5 of
       10975 registers' next states are undecided, with differences elsewhere``, all five
       on the fabric output path; passes with test mode held low
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the routed netlist
   * - placement, macros, grid, antenna, power, ir
     - pass
     - power 140.8 mW at the peak workload (pads 83.6 mW, clock 34.4 mW); IR drop
       0.855 % (10.3 mV), limit 1.6 %
   * - routing
     - miss
     - 0 router violations, 3.96 m of signal wire; ``top_layer: 72 nets above Metal5:
       core_clk on TopMetal2 at 976.000 2615.000 um, ...``, the ports' shapes on the
       bond pads
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - miss
     - ``setup/func/slow_1p08V_125C: -0.12723 ns, u_core.cfg_address[0]$_DFFE_PN0P_/Q to
       _69388_/GATE; 1 of 22891 endpoints miss``; ``hold/func/fast_1p32V_m40C: -0.021021
       ns ... to u_core.u_drop_buffer_w.u_macro/A_DIN[12]; 2 of 22748 endpoints miss``
   * - clocks
     - miss
     - ``slew/func/typ_1p20V_25C: 167.36 ps (at most 150) ... 4 of 10830 pins over``
   * - electrical
     - miss
     - ``slew/func/slow_1p08V_125C: 26 pins over; worst u_pad_test_mode.u_cell/p2c
       2.158 ns (at most 1.2)``; ``capacitance/func/slow_1p08V_125C: 12 pins over``
   * - drc, lvs
     - not run
     -

Fixes made before the second runs:

* The crossing entry of the slip synchronizer named its input pins, which match no
  register; it now names the sources, ``underrun_toggle`` and ``flushed``. The shift
  mode's reset entry no longer names the soft resets, which since 3ac32d0 reach no
  synchronizer stage in test mode.
* In the shift SDC the core chains' tails on ``fab_out_data[4:0]`` were timed against
  the fabric's forwarded clock, which made every tail a crossing. They are now timed
  against the core clock.
* The shift SDC bounded every path between clocks at 8.51 ns, the scan inputs
  included, because they carry input delays of every pad clock. Setup in shift missed
  on 12,007 endpoints by up to 10.35 ns (``scan_en`` through its buffer tree). The
  bounds now name registers, and 286 endpoints miss by up to 1.23 ns, all of them
  paths from ``rst_n`` into clock-gate enables.
* Equivalence and the comparison with the RTL compared the chain tails with test mode
  free; stitching rewires only
  what the tails show in test mode, so ``[[inserted]]`` now holds ``test_mode`` low.

Not checked: DRC and LVS, the record of the main figures (``--record``), the whole run
as one, and ``make signoff`` from a clean checkout.
