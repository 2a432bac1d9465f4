Macro shelves that walled off the west arm
==========================================

The first global route (``flow/global_route.tcl`` on the clock-tree database of commit
3ac32d0, with the floorplan of 95b8428) did not converge. Fifty extra iterations
were under way after half an hour, so the run was stopped. A probe with two
iterations and ``-allow_congestion`` gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          396417        124486           31.40%             0 /  3 / 942
   Metal3          715239        212919           29.77%             5 /  1 / 147
   Metal4          965604        132258           13.70%             0 /  6 / 4464
   Metal5         1231130        107033            8.69%             2 /  0 / 10
   Total          3308390        576696           17.43%             7 / 10 / 5563

Usage is low overall. Of 3,186 congested cells in the report, 3,066 were vertical and
2,826 had no capacity at all, and most lay between y = 1,200 and 1,400 um. The macros
filled shelves from the free region's edge downwards, and because they did not fit east
of the bend the first shelf ran along the whole south arm at y = 1,164 to 1,355 um,
six macros with gaps of 24 um (one of 119 um). Vertical routes cannot cross an SRAM
(Metal1 to Metal4 are blocked and Metal5 runs horizontally), so every net between the
west arm and the south arm had to pass about 215 um of gaps. The second shelf made a
smaller wall at y = 786 to 1,006 um.

Fix: packing still decides how many shelves the macros need (three), but the macros
are then spread over them, each port's macros balanced over the shelves in its half of
the south arm, with equal gaps, and the shelves stack from the core's south edge
upwards. The drop buffers stand on the south edge with their pins up; the TSI buffers
and connection tables form the two upper shelves, back to back, with vertical gaps of
about 118 um lined up through both. A band of 219 um of rows stays free below the bend,
so the west arm opens onto the south arm along its whole width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Shelves from the free region down
     - Shelves from the south edge up, balanced
   * - Top of the macro shelves (um)
     - 1,355.6
     - 1,140.1
   * - Open width between the arms (um)
     - about 215
     - 1,253 (the west arm's width)
   * - Global route overflow
     - 5,563 after two iterations, not converging
     - see the next row of the run table
