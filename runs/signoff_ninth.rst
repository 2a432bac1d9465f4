Ninth pass: the layout of the reset-crossing fix
================================================

Note that the branch ``rdc-fix`` and the commits of it named here (``6768f10``,
``ebd37fb``, ``aa86bf4``) are not in this repository. The fix was written again on the
main line (``da8e031``) following the design that this record describes: ``AT_EDGE``
FIFO sides, both synchronizer stages kept, and the shift-hold session's list of
functional endpoints. Its layout is the tenth pass.

The ninth pass lays out the RTL of ``6768f10`` on the branch ``rdc-fix`` (run record Reset
crossing fix there) with one
``make signoff`` in a fresh clone beside the project's checkout, on an empty build
folder, with the Makefile's default thread counts (router and ECO stage 12 threads,
other stages 4, sign-off command 8 jobs).

The run
-------

The first command, at ``6768f10``, stopped in the clock-tree stage. The shift-hold
session found 1,936 shift-mode hold endpoints below the 0.05 ns margin, and four of them
are no scan pins, which that session's own check refused:

.. code-block:: text

   _69963_/GATE                                                              0.048 ns
   u_core.u_tsi_e.g_channel[2].entry1_data[8]$_DFFE_PN0P_/D                  0.049 ns
   u_core.u_fabric_rx.byte_data[4]$_DFF_PN0_/D                               0.038 ns
   u_core.u_line_rx_e.pad_data[0]$_DFF_PN0_/D                                0.049 ns

All four meet hold; they lie under the margin only. The session times setup at the
shift clock alone, so a delay cell there could break functional setup, which is why it
repairs scan pins only. ``flow/shift_hold.tcl`` now lists such endpoints
(``shift_hold_functional.txt``), leaves them out of its repair and stops only on a
functional endpoint that misses hold outright, as the ECO stage's shift session already
did (commit ``ebd37fb``). The same ``make signoff`` was then run again at ``ebd37fb`` in
the same clone; synthesis to placement and scan were kept, since their inputs had not
changed, and the stages from the clock tree on were rebuilt.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to scan and spares (first command)
     - 15:29
     - 6 min
   * - clock tree (second command, from 15:44)
     - 15:51
     - 7 min
   * - global route
     - 16:02
     - 11 min
   * - detailed route, antenna rounds, fill (``route.odb``)
     - 17:18
     - 1 h 16 min
   * - ECO stage (``eco.odb``)
     - 18:30
     - 1 h 12 min
   * - final, GDS, views
     - 18:50
     - 20 min

Figures of the flow's own sessions, against the eighth pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Eighth pass (``566f312``)
     - Ninth pass (``6768f10``)
   * - synthesis, logic cells (flip-flops)
     - 46,087 (10,830)
     - 46,152 (10,837)
   * - clock tree, slow setup / fast hold
     - -1.106 / +0.049 ns
     - -0.705 / +0.038 ns
   * - global route, slow setup / fast hold; overflow
     - -1.463 / +0.038 ns; 0
     - -1.290 / +0.050 ns; 0
   * - ECO plans
     - 2 clock-pin steps, 2 bypasses, 31 shift-mode delay cells
     - 3 clock-pin steps, 0 bypasses, 21 shift-mode delay cells, 19 drivers upsized
       and 14 buffers; 22 shift-mode endpoints below the margin left to the
       functional repair, the worst ``u_drop_buffer_e`` ``A_DIN[0]`` at -0.051 ns
   * - ECO session's own figures, slow setup / fast hold
     - -1.145 / -0.017 ns
     - -0.718 / -0.051 ns

The flow's sessions estimate new wires, and the figures of sign-off are the ones that
count.

Sign-off
--------

The command ran from ``make signoff`` with the locked limits compared (the clone lies
beside them). The groups that did not pass, as the run reported them:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 252 s
           fail reset/rst_n: u_core.u_rst_core.stage2 to u_core.u_done_fifo_e.u_write_rst_at_read.stage1:
           stage 1 of 2 (u_core.u_done_fifo_e.u_write_rst_at_read.stage1) must feed one flip-flop
           of its own clock and nothing else, and feeds u_core.u_done_fifo_e.u_write_rst_at_read.stage2,
           u_core.u_ingress_fifo.u_read_rst_at_write.stage2, ...
   FAIL  electrical   13 of 19 items passed, 926 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
           u_core.u_add_steer.g_table[0].u_table.u_macro/A_DOUT[6] 97.03 fF (at most 64),
           u_core.u_add_steer.g_table[0].u_table.u_macro/A_DOUT[3] 96.87 fF (at most 64)
           (the same pins at typical and fast, and in shift mode)
   FAIL  clocks       23 of 25 items passed, 1333 s
           fail slew/func/typ_1p20V_25C: 158.55 ps (at most 150),
           u_core.u_tsi_e.g_channel[2].playing$_DFFE_PN0P_/CLK; 1 of 10837 pins over
           (the same in shift mode)
   OPEN  exceptions   2 of 3 items passed, 1333 s      (the tool: row, as before)

The other groups passed: lock, design, size, structure, equivalence, antenna,
placement, bench (18 of 18), parasitics, corners, slack (39 of 39), constrained, sdc,
coverage, grid, power, macros, LVS (27 of 27), routing, gate simulation (24 of 24),
IR drop, rtl and mutants (30 of 30, 19 of 20 in control, the same survivor as before).
DRC passed as well (3 of 3, 0 violations, 5,619 s), faults and goals passed, and
record failed on one figure: ``excepted_endpoints`` 20,170 against the 20,142 that
``runs/signoff.csv`` holds from the sixth pass (the fix adds synchronizer flops). The
run ended:

.. code-block:: text

   SIGNOFF FAIL inchworm (not signed off): 26 passed; failed: crossings, clocks,
   electrical, record; open: exceptions; not applicable: frozen, rebuilt, levels
   figures: ... power_mw=141.42 setup_slack_ns=0.014845 hold_slack_ns=0.024199 ...

Setup slack is +0.015 ns (eighth pass +0.177), hold +0.024 ns, IR drop 1.04 %, 46,152
logic cells with 10,837 flip-flops. The project's own checks after the command:
``check-layout`` 9 of 10 (utilization 62.8 % of the L, the listed miss),
``scan-shift-final`` 8 of 8, ``xcheck`` 34 of 34, ``check-head-bound`` 5 of 5.


Findings
--------

* **Merged synchronizer first stages (crossings).** The fix gave ``reset_sync`` a first
  stage with a reset of its own. Where two synchronizers on one clock had equal inputs
  to that reset, synthesis merged their first stages but not their second stages, whose
  resets differ: the fabric-side synchronizer of ``u_done_fifo_e`` and the write side of
  ``u_ingress_fifo`` (both ``rst_core_n`` and ``rst_fab_n``), and on each line the core
  side of the receive FIFO and the core side of the transmit FIFO. One first stage then
  fed two second stages, which could resolve a metastable value differently. The frozen
  RTL merged such synchronizers whole, which is one synchronizer. On ``rdc-fix`` since
  ``aa86bf4`` both always blocks of ``reset_sync`` carry ``keep``: synthesis gives 10,854
  flip-flops (17 more), and a probe script over the synthesized netlist found every
  first stage of a synchronizer with one load, where the ninth pass's netlist has the
  three above with two. The crossing group itself reads the laid-out netlist and will
  judge this only in the next layout. Bench 18 of 18, coverage and mutants (30 of 30,
  19 of 20) pass on ``aa86bf4``, and both crossing lists are unchanged.
* **Table macro outputs over their capacitance limit (electrical).** Four output pins of
  ``u_add_steer``'s first table macro drive up to 97 fF at the slow corner against the
  Liberty limit of 64 fF. The ECO stage's electrical session ended with "14 pins still
  over a limit apart from pad pins", and these are among them: its repair did not
  buffer macro output pins in this placement. Not yet mended.
* **The record group** needs a new ``--record`` once a layout of the fix passes.
* **One clock pin at 158.55 ps (clocks).** ``u_tsi_e.g_channel[2].playing`` at typical,
  against 150 ps. Not yet mended.
* Slack passes at every corner in both modes (39 of 39), although the ECO session's own
  estimate read -0.051 ns of shift-mode hold at ``u_drop_buffer_e`` ``A_DIN[0]``.

The fix therefore stays on ``rdc-fix``. The next pass lays out ``aa86bf4`` or later, and
needs the ECO stage to mend macro output pins and the clock pin above.

The final stage's picture of this database is ``routed_ninth.png``.
