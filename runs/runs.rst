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

Records: ``synth_first.rst``, ``place_readback.rst``, ``place_gates.rst``. The
last row is the design as it stands (``place_clocks.txt``, ``place_worst_core_path.txt``,
``placed.png``).
