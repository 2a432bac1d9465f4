Eighteenth pass: the seventeenth pass's build restarted at the first ECO round
==============================================================================

The seventeenth pass (``signoff_seventeenth.rst``) built ``49c0512`` from synthesis with
the flow of ``f028a89`` and failed sign-off's electrical group on one SRAM data output,
whose second-round buffer legalization had moved 549.6 um away. The flow of ``641d8ae``
plans such a buffer on the nearest placement row and, in the second round, leaves the
standard cells within 10 um of a new or resized cell free in the locked legalization.
The eighteenth pass is the build of that flow: a fresh clone of ``641d8ae`` beside the
project's checkout took a copy of the seventeenth pass's build folder and ran ``make
views`` with the Makefile's default thread counts. ``make`` compares the checksums of
each stage's inputs: those of synthesis to detailed routing are unchanged between
``b8a4f20`` and ``641d8ae`` (the commits between them change ``flow/eco.tcl``,
``flow/eco_electrical.tcl``, documents and records), so it kept those databases and redid
the first ECO round, the second, the final stage, the GDS and the views. The project's CI
run shared the machine from 03:58 to 04:07.

The run
-------

Times are the databases' own; ``make`` started at 03:56.

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis to detailed route
     - kept from the seventeenth pass (``route.odb`` 23:40:45 the day before)
     - 0 (2 h 7 min in the seventeenth pass)
   * - ECO first round (``eco.odb``)
     - 05:08:52
     - 1 h 13 min
   * - ECO second round (``eco2.odb``)
     - 05:42:38
     - 34 min
   * - final, GDS, views
     - 06:11:25
     - 29 min

The flow's figures
------------------

.. code-block:: text

   routed, extracted  slow setup -0.890 ns, fast hold +0.012 ns (eco_before.txt), as in the
                      seventeenth pass
   first ECO round    12 drivers upsized and 11 buffers planned, ten of them now on the
                      nearest row instead of at their pins (nine SRAM data outputs, among
                      them u_drop_buffer_e B_DOUT[26] at y 585.90 for 571.18); 1,213 delay cells kept
                      through the setup repair; locked legalization failed (DPL-0036), every
                      cell free, max displacement 7.6 um; 261 decap cells made room, 165 nets
                      rerouted, 0 router violations; after: slow setup -0.004 ns, fast hold
                      +0.033 ns (eco2_before.txt)
   second ECO round   2 cells sized up for setup; 0 clock cells, 0 port register clock cells,
                      0 transmit pad delay cells; 2 buffers of the electrical plan, on the
                      SRAM outputs u_drop_buffer_e B_DOUT[26] at (2116.85, 585.90) and the
                      add-steering table's A_DOUT[6] at (2092.27, 782.46); 119 cells near the
                      new and resized ones left free, locked legalization held, max
                      displacement 19.6 um; 8 decap cells made room, 30 nets rerouted,
                      router 1,731 violations to 0
   final              the flow's report with two corners loaded: slow setup -0.005 ns, slow
                      hold -0.355 ns, fast hold -2.655 ns (the corners' mixing, as on earlier
                      passes)

Own checks through ``make`` on ``final.odb`` (06:11 to 06:14): ``check-layout`` 9 of 10
(utilization 62.9 % in its line, 62.95 % in ``make area-breakdown``, the listed miss;
spare share 1.68 %, spare reach 117.3 um), ``check-head-bound`` 5 of 5,
``scan-shift-final`` 8 of 8, ``xcheck`` 34 of 34. ``make area-breakdown``: clock tree
5.97 points (5,102 cells), repair buffers 1.90 (8,347 cells), hold and delay 0.58,
ties 0.80, spares 0.61. The final stage's picture is ``routed.png``.

Sign-off
--------

The whole sign-off command, ``signoff run signoff/inchworm.toml -j 8 --record``, with the
locked limits compared, from 06:11 to 08:05 (excerpt of its summary):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  placement    3 of 3 items passed, 216 s
   PASS  crossings    12 of 12 items passed, 249 s
   PASS  antenna      1 of 1 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 908 s
   PASS  electrical   19 of 19 items passed, 908 s
   PASS  slack        39 of 39 items passed, 912 s
   PASS  corners      12 of 12 items passed, 912 s
   PASS  grid         11 of 11 items passed, 1384 s
   OPEN  exceptions   2 of 3 items passed, 1395 s
         fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at
              constraints/func.sdc:86 [open: tool: ...]
   PASS  bench        18 of 18 items passed, 1396 s
   PASS  clocks       25 of 25 items passed, 1397 s
   PASS  constrained  19 of 19 items passed, 1397 s
   PASS  sdc          23 of 23 items passed, 1397 s
   PASS  coverage     3 of 3 items passed, 2037 s
   PASS  power        6 of 6 items passed, 2297 s
   PASS  macros       15 of 15 items passed, 2603 s
   PASS  lvs          27 of 27 items passed, 3235 s
   PASS  routing      6 of 6 items passed, 3398 s
   PASS  gatesim      24 of 24 items passed, 3983 s
   PASS  ir           2 of 2 items passed, 4066 s
   PASS  rtl          6 of 6 items passed, 4279 s
   PASS  mutants      2 of 2 items passed, 4368 s
   PASS  drc          3 of 3 items passed, 6741 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 53 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inchworm (not signed off): 29 passed; open: exceptions; not applicable:
         frozen, rebuilt, levels, record

Items read from its report:

.. code-block:: text

   setup/func/slow      +0.12121 ns  u_squelch_table.bank_ew to u_ring_path_ew.t3_pass
   hold/func/fast       +0.032664 ns u_tsi_e.g_channel[1].reload to read_ahead[3]
   output_hold/fast     +0.075204 ns fab_out_soc
   electrical           0 pins over at every corner in both modes; the SRAM output that
                        failed the seventeenth pass is within its limit
   clock slew, typical  131.04 ps (at most 150)
   port skew, func      at most 0.351 ns (clk_fab, slow corner; limit 0.5)
   IR drop              VSS 1.005 % (12.1 mV), VDD 0.472 % (5.66 mV), limit 1.6 %
   power                158.7 mW at typical on the workload run, 97.3 mW of it in the pads
   DRC                  0 violations, 863 rules and density; 1,015 markers inside the
                        black boxes where a bond pad meets its I/O cell not counted
   LVS                  190,146 instances, 70,248 nets and 76 ports compared
   coverage             99.46 % of lines, 98.35 % of branches
   mutants              30 of 30; 19 of 20 in control (the known survivor)

The exceptions group stays open on its ``tool:`` row, as in every earlier whole run;
``make check-head-bound`` stands in (5 of 5 above). The record step wrote the figures to
``runs/signoff.csv``. This pass is the first build from synthesis of the RTL of
``49c0512`` whose every sign-off group but exceptions passes in one whole run, DRC
included. Not run: ``make views`` or ``make signoff`` from an empty build folder at
``641d8ae`` in one command; the stages up to detailed routing come from the seventeenth
pass's build of ``b8a4f20``, whose inputs ``make`` found unchanged.

Repeat of the second round
--------------------------

In another clone with a copy of this build folder, the second ECO round and the final
stage ran again from this pass's ``eco.odb`` at the default twelve threads (``make -o
build/inchworm/eco.odb build/inchworm/final.odb`` with the round's stamp removed, 08:15
to 08:44): ``eco2.odb``, ``final.odb`` and ``final.v`` came out with the MD5 sums below,
byte for byte as in this pass (119 cells left free, max displacement 19.6 um, 8 decap
cells, 30 nets rerouted).

MD5 sums
--------

For a later rebuild to compare with (``md5sum`` on the eighteenth pass's build folder):

.. code-block:: text

   3e78c27f9c7f660c25fc2245b8df3faf  build/inchworm/route.odb
   b0608dc2eda0a793e3df374abbcb1ca0  build/inchworm/eco.odb
   2f612ec2afbf83bb083b9b9684d43891  build/inchworm/eco2.odb
   2f612ec2afbf83bb083b9b9684d43891  build/inchworm/final.odb
   f3a2e1a892d04d1f5a838e1c50d9e76f  build/inchworm/final.v
   d8c31c3f4af3dd34c46f79da1ba7dda6  build/inchworm/views/inchworm.gds
   f5f8695ce145afee1d911f87e9a63b70  build/inchworm/views/inchworm.lef
   f3a2e1a892d04d1f5a838e1c50d9e76f  build/inchworm/views/inchworm.v
   c7634f5bff986bcc267a25a2e075b1f9  build/inchworm/views/inchworm_fast_1p32V_m40C.lib
   eebe94e5e93f32c216f64c52012f0dbe  build/inchworm/views/inchworm_fast_1p32V_m40C.spef
   b7fc0b51173670b9fa6eaaa8e5b76a0d  build/inchworm/views/inchworm_func.sdc
   b63bbf691da79e1d197672043d9fc75d  build/inchworm/views/inchworm_pads.txt
   ba89610a71a0ae1bd528987da2dcb823  build/inchworm/views/inchworm_power.v
   48628b4cdb16f21d466605212fa32d4b  build/inchworm/views/inchworm_shift.sdc
   1dc64cf0bf846dfe029bd350025d5a84  build/inchworm/views/inchworm_slow_1p08V_125C.lib
   f65b978d49d9a5028d610e1377bf7dea  build/inchworm/views/inchworm_slow_1p08V_125C.spef
   3df3ebe15c4d61820c85dfc37a5e1bf3  build/inchworm/views/inchworm_spares.txt
   ea58ad274ccbe8c78391972b1a79a38c  build/inchworm/views/inchworm_typ_1p20V_25C.lib
   2fb94c03a37d93084ed133c2010b280a  build/inchworm/views/inchworm_typ_1p20V_25C.spef
