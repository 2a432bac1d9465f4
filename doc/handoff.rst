Inchworm-ADM hand-off
=====================

Inchworm-ADM is handed on as the merged layout of the whole die, 2,720 um square with
its 88 pads, bond pads, seal ring and density fill, and a set of views written from
the same final database. ``make gds`` writes the layout and ``make views`` writes
everything in ``build/inchworm/views/``. The layout handed on is the eighteenth pass
(``runs/signoff_eighteenth.rst``), whose record gives the MD5 sums of its databases,
netlist and views. A clean checkout rebuilt the eighth pass's database, netlist and
GDS byte for byte (``runs/signoff_eighth.rst``); the eighteenth pass's stages up to
detailed routing come from the seventeenth pass, built from an empty build folder with
the same inputs, and a rebuild of it from a clean checkout in one command has not been
run.

The chip is not signed off. The sign-off run ends OPEN on the exceptions audit, which
``signoff/pending`` lists as a fault of the command, and the utilization of the L as
built misses 53 %. The README lists both with every other open item.

Views
-----

============================== ============================================================ ==========================
File                           Contents                                                     Written by
============================== ============================================================ ==========================
``inchworm.gds``               top cell ``inchworm``: standard cells, SRAMs, pad ring,       ``flow/gds.py``
                               70 um bond pads, wires, seal ring, density fill of Metal1
                               to TopMetal2, Activ and GatPoly
``inchworm.lef``               abstract of the die (``CLASS BLOCK``, 2720 x 2720), signal    ``flow/views.tcl``
                               pins on Metal5 where each bond pad joins its pad cell,
                               ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` on TopMetal2
``inchworm.v``                 routed netlist, pads and SRAMs as cell instances             ``flow/views.tcl``
``inchworm_power.v``           the same with supply connections                             ``flow/views.tcl``
``inchworm_pads.txt``          every pad: edge, slot, name, instance, cell, pad centre and  ``flow/views.tcl``
                               bond-pad centre in um
``inchworm_spares.txt``        every spare cell: group, place in um, orientation, cell,     ``flow/views.tcl``
                               instance, and whether its inputs are still tied low
``inchworm_func.sdc``          functional constraints, clocks propagated                    ``flow/views_sdc.tcl``
``inchworm_shift.sdc``         scan shift constraints, clocks propagated                    ``flow/views_sdc.tcl``
``inchworm_<corner>.lib``      timing model at the ports, functional mode                   ``flow/views_timing.tcl``
``inchworm_<corner>.spef``     parasitics of the routed chip                                ``flow/views_timing.tcl``
============================== ============================================================ ==========================

The spare-cell map is read from the final database, since the stages after the spare
cells are placed legalize with them free to move. Each group holds a tie cell and seven
cells (two NAND2, two NOR2, an inverter, a MUX2 and a scan flop held in reset), with
every input on the group's tie net.

The pad list is read from the layout, each pad given to its nearest die edge, and the
stage stops unless every edge matches the pad order of the plan (section Pad order).
The three SPEF files are equal apart from their names, because the platform has one
set of extraction rules. Each Liberty view is written in an OpenROAD session of its
own with that corner alone loaded, so the fast view carries the fast corner's delays.
The board's driving cell is left out of the timing model, since the model would count
it into every input arc. The user adds a driver of their own.

Corners
-------

=================== ======= ============ ============ ============
View                Process Core supply  Pad supply   Temperature
=================== ======= ============ ============ ============
``slow_1p08V_125C`` slow    1.08 V       3.0 V        125 C
``typ_1p20V_25C``   typical 1.20 V       3.3 V        25 C
``fast_1p32V_m40C`` fast    1.32 V       3.6 V        -40 C
=================== ======= ============ ============ ============

The standard cells, the pad cells and the SRAMs each have their own Liberty file at
every corner. The SRAMs' fast file is characterized at -55 C.

Pads
----

========================= ===== =============================================
Cell                      Pads  Use
========================= ===== =============================================
``sg13g2_IOPadIn``           38 every input
``sg13g2_IOPadOut16mA``      31 data, marker and ready outputs, ``irq``
``sg13g2_IOPadOut30mA``       3 ``w_tx_clk``, ``e_tx_clk``, ``fab_out_clk``
``sg13g2_IOPadVdd``           4 core supply, one on each edge
``sg13g2_IOPadVss``           4 core ground, one on each edge
``sg13g2_IOPadIOVdd``         4 pad ring supply, one on each edge
``sg13g2_IOPadIOVss``         4 pad ring ground, one on each edge
========================= ===== =============================================

The port budgets hold at the pins with a 10 pF load on every output: 5.8 ns of
external delay on the ring ports and 5.0 ns on the fabric ports. Each forwarded clock
leaves from the root of its clock tree, next to its data bus. In functional mode
``test_mode`` and ``scan_en`` must be held low.

Test
----

In test mode ``rst_n`` resets every register directly, bypassing the reset
synchronizers, and the clock gates are transparent while ``scan_en`` is high. The eight chains, their pads and lengths
are in the plan (section Scan and test). Shift is constrained at 25 MHz on every pad
clock (``inchworm_shift.sdc``), and ``make scan-shift-final`` shifts through all eight
chains of the routed netlist.

Left out
--------

* LVS compares the layout with the netlist with the kit's pad cells and the SRAMs as
  black boxes.
* The sign-off DRC leaves out 1,015 markers of the Pad.fR rules where the bond pads
  meet their pad cells, as inside the kit's cells. Every other marker of the kit's
  decks is 0.
* The SRAMs' ``A_DLY`` and ``B_DLY`` pins are tied high in the RTL. The sign-off
  command does not judge them.
