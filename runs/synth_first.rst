First synthesis
===============

The first synthesis of the complete RTL gave far more logic than the plan's
31,000 cells::

    Logic cells (no buffers or ties)    70517
    Standard cells, all                 71659
      flip-flops                        13111
    Standard cell area um2          1354180.3

The floorplan then could not size the L to 53 %::

    west arm width um             1356.00
    free region um                 693.60 x 1042.98
    utilization %                    61.4 (target 53)

The largest L that leaves a third of the interior free each way is 3.40 mm2, and at
53 % the cells and macros needed 3.93 mm2.

Cause
-----

A per-unit synthesis showed where the area went: the two add channel units
(0.27 mm2), the four 64-deep slot FIFOs between the drop assemblers and the fabric
side (0.14 mm2), the ingress FIFO (0.11 mm2), the map and squelch tables with
their fail profiles (0.19 mm2), the drop assemblers (0.12 mm2) and the tagged
receive FIFOs (0.07 mm2). Nearly all of it is flip-flop storage the specification
asks for, plus a hold mux in front of every enabled flop.

Fix
---

* The receive FIFO carries only the byte and its markers; the core side counts
  frame positions (line_rx, about 20,000 um2 a port).
* Drop slots cross by channel number and Gray counts of cells sent instead of two
  slot FIFOs a port (about 98,000 um2).
* Synthesis puts an integrated clock gate on every group of four or more registers
  that share an enable (see ``place_gates``).

Not done: ``CHANNELS`` stays 6. With the same area-oriented mapping the chip is
48,997 cells at six channels and 41,622 at four, so four channels would not bring
it near 31,000 and would cut a third of the drop and add capacity; the choice is
open.
