Fourth pass: the ECO database and its sign-off
==============================================

The database is the third pass's routed database through the ECO stage, which now
stands in the chain (``eco_chain.rst``). A clean-checkout ``make final gds views
THREADS=4 ROUTE_THREADS=6`` at ``ea4d819``, run beside it, rebuilt every stage from
synthesis to detailed routing byte for byte the same as the database that the ECO
read (equal MD5 sums of ``synth.v``, ``cts.odb``, ``route_detailed.odb`` and
``route.odb``), and planned the same ECO steps (equal ``eco_shift_edits.tcl`` and
``eco_electrical_edits.tcl``). So ``make`` from a clean checkout builds this routed
database, whatever the third pass's stamps said (``signoff_third.rst``, Notes). From
synthesis to detailed routing it took 3 h 13 min on a machine shared with this ECO and
sign-off, including a stop at the clock tree and a restart when the shift constraints
changed (the stages before the clock tree were kept, since the shift constraints are
not among their inputs). Its ECO session, on six threads, wrote a log equal line for
line to this database's (times and memory aside) up to the second antenna round, where
it was stopped before the session's end; its ECO, final and later stages did not
finish.

Sign-off
--------

``signoff run signoff/inchworm.toml -j 8 --record``, started at ``ea4d819`` with the
pending rows that ``e10b4e6`` committed, took 134 minutes beside the rebuild; DRC alone
took 127 of them.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figures
   * - lock, design, size, structure, equiv, bench, crossings, antenna, coverage,
       placement, grid, power, parasitics, corners, lvs, ir, routing, macros,
       constrained, sdc, gatesim, rtl, mutants, drc, goals, faults
     - pass (26)
     - bench 18 of 18, gatesim 24 of 24, crossings 12 of 12, LVS 27 of 27; DRC 3 of
       3 items, no violation; not counted by the command: 1,015 markers inside black
       boxes where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
   * - slack
     - open (every miss under a pending row)
     - setup, functional, slow: -0.019 ns on 1 of 22,891 endpoints; hold, functional
       and shift: -0.038 ns fast and -0.002 ns typical on 1 endpoint
   * - electrical
     - open
     - slow: 1 slew miss (0.6037 ns, limit 0.5952) in both modes, 1 capacitance miss
       in shift mode (303.5 fF, limit 300); typical and fast: none
   * - exceptions
     - open
     - the chain heads' bound reported as matching no path (``tool:`` row); the note
       on false paths inside one clock that ``--only exceptions`` gave on the third
       pass's database this session is gone
   * - clocks
     - fail in this run; open with ``--only clocks`` once the two rows below were added
     - 1 clock pin of 10,830 at 159.3 ps at typical (limit 150); port skew 0.73 ns
   * - record
     - written
     - 15 figures in ``runs/signoff.csv``: power 141.06 mW, wire 3.99 m, setup
       -0.0187 ns, hold -0.0380 ns; IR drop 0.98 % (11.7 mV) in the report

.. code-block:: text

   SIGNOFF FAIL inchworm (not signed off): 26 passed; failed: clocks; open: slack,
   electrical, exceptions; not applicable: frozen, rebuilt, levels, record
   fail slew/func/typ_1p20V_25C: 159.31 ps (at most 150),
     u_core.u_line_rx_e.u_fifo.u_read_gray_sync.stage1[2]$_DFF_PN0_/CLK; 1 of 10830 pins over

``signoff run signoff/inchworm.toml -j 4 --only clocks --out ...`` with the two clock
rows added to ``signoff/pending`` then gave ``OPEN clocks 23 of 25 items passed``.

Own scripts on the database: ``make check-layout`` 9 of 10 (utilization 62.9 %, the
miss), ``make check-head-bound`` 5 of 5, ``make scan-shift-final`` 8 of 8 chains.

The misses and their causes are in ``eco_chain.rst``. All four come from the ECO: a
delay cell on a trunk shared by a chain head and a functional input, kept at its size;
a clock buffer whose new net the repair timed without extracted wires, behind which one
register misses hold and clock slew; an SRAM input over its slew limit after the ECO;
a scan-enable buffer over 300 fF in shift mode, which the functional electrical plan
does not see.
