Clock gates in synthesis
========================

After the area changes the chip placed with ``clk_core`` at +0.176 ns, but at 54.3 %
in the largest L that the free northeast region allows, and 56.8 % once placement
had added 7,622 buffers and 3,731 ties. The floorplan check failed on utilization,
and the West macros no longer fitted east of the bend.

Cause: every enabled register mapped to a plain reset flop with a hold mux in
front of it, and the RTL has about 10,800 flops, most of them enabled.

Fix (fd7780d): Yosys ``clockgate`` puts one ``sg13g2_slgcp_1`` on every group of
four or more registers that share an enable, with its test enable tied low in
synthesis and joined to ``scan_en`` at the floorplan, so the gate is transparent in
shift. The mapping script stayed as it was. A second run with ABC's default script
took the cells to 41,234 but missed timing, so it was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (46d400a)
     - Clock gates (fd7780d)
     - Clock gates, default ABC script
   * - Standard cells
     - 59,417
     - 45,677
     - 41,234
   * - Cell area (mm2)
     - 1.114
     - 1.008
     - 1.001
   * - Clock gates
     - 0
     - 854
     - 854
   * - Utilization, floorplan / placed (%)
     - 54.3 / 56.8
     - 53.0 / 55.2
     - 53.0 / not measured
   * - Free northeast region (um)
     - 693.6 x 1043.0
     - 806.4 x 1043.0
     - 819.8 x 1043.0
   * - ``clk_core`` WNS, placed (ns)
     - +0.176
     - +0.502
     - -0.502

``make check-floorplan`` passes all eight checks on the placed database
(utilization 55.2 %, within the check's three points of 53 %).

In this run the worst core path was the configuration address decode into a clock
gate's enable, +0.50 ns with ideal clocks. (``place_worst_core_path.txt`` holds the
worst path of the latest run, ``place_final`` in the table.) A gate's clock
pin sits earlier in the tree than its registers, so this check will tighten after
clock tree synthesis. The output ports timed against the forwarded clocks show
-0.48 ns (``clk_fab_out``) and -0.22 ns (``clk_line_e_tx``) because, with ideal
clocks, the forwarded clock's own pad delay is not yet counted; that is unmeasured
until the clock tree is built.
