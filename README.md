# Inchworm-ADM

Inchworm-ADM is a dual STS-12 ring add-drop cell fabric adapter in IHP SG13G2. It sits
between a dual STS-12 framer and a line card's cell switch fabric. Per-STS-1 maps pass
received traffic to the opposite ring, drop it to the fabric as 56-byte cells, or replace
it with add traffic from the fabric or with path AIS; squelch tables and a hitless bank
swap, driven by signal-fail pins or configuration cells, protect the rings. The core runs
at 117.5 MHz, the rings at 77.76 MHz and the fabric link at 100 MHz, with ten SRAM macros
in an L-shaped core inside an 88-pad ring.

![Routed layout](runs/routed.png)

The chip is **not signed off**. It has been taken through scan stitching, clock trees,
detailed routing and antenna repair to a merged GDS with seal ring and density fill, and
every group of the sign-off command except DRC and LVS has been run on it; the misses
stand in `signoff/pending`. The RTL is frozen at `566f312`. The routed database was
built by `make final` from the flow at `ee6b089` (the flow scripts have not changed
since; later commits touch only the SDC of the shift mode, the sign-off configuration
and the checks). Sign-off figures are from `signoff run --only` runs of each group with
the configuration and constraints of the commit that carries this README; the bench,
coverage and mutant figures from `signoff run --only mutants,coverage` and a clean-clone
CI run at `566f312`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.5106 ns), slow corner, 5 % OCV, extracted | WNS -0.127 ns on one clock-gate enable, all else met; +2.02 ns typical, +2.51 ns fast | sign-off slack |
| Hold, functional | slow and fast | +0.049 ns slow; -0.021 ns fast on two drop-buffer data pins | sign-off slack |
| Scan shift at 25 MHz | setup and hold at every corner | setup -1.23 ns at slow (286 clock-gate enables from `rst_n`); hold -1.92 ns at the chain heads | sign-off slack, mode shift |
| Port budgets | 5.8 ns rings, 5.0 ns fabric, 10 pF | met in every corner; port skew 0.60 ns | sign-off slack and clocks |
| Clock slew | at most 150 ps at typical | 167 ps on 4 of 10,830 clock pins | sign-off clocks |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 26 pins over at slow (worst the `test_mode` pad net), 12 capacitance misses | sign-off electrical |
| Static IR drop | 2 % per rail at 1.25 x peak (limit 1.6 % at peak) | 0.855 % (10.3 mV) at 140.8 mW | sign-off power and ir |
| Signal layers | Metal1 to Metal5 | wires on Metal2 to Metal5; the 72 signal ports' shapes sit on TopMetal2 at the bond pads | sign-off routing |
| Pass-through latency | at most 13 line cycles | 10 line cycles | bench run workload |
| Drop cells at the egress | mean at most 64 fabric cycles at six channels | 63.85 fabric cycles | bench run workload |
| Size | about 31,000 cells | 46,087 logic cells in synthesis (10,830 flip-flops); 65,099 placed without fill and decap | sign-off size, `check-layout` |
| Utilization | 53 % | 53.0 % at the floorplan; 62.8 % of the L as built | floorplan report, `check-layout` |
| Die | smallest square that seats the pad ring | 2,720 um | `check-layout` |
| Northeast region free | no rows, cells, macros or core straps, a third of the interior each way | 797.8 x 1,043.0 um, free of cells and straps; 161 signal nets cross it | `check-layout` |
| Spare cells | at least 1.5 %, every flop within 150 um | 1,127 cells, 1.73 %; worst flop 126.5 um | `check-layout` |
| Scan | full scan, eight chains on functional pads | 8 chains, 10,830 flops; shift simulation passes all eight on the routed netlist | `make scan-shift-final` |
| Antennas | fixed | 0 violations | sign-off antenna |
| DRC, LVS | clean on the merged GDS, no waivers | DRC: 189 fill-spacing markers (MnFil.b), all else clean, on this pass's GDS; fix in `flow/fill.py` not yet re-run; LVS not run | open |

## What is closed and what is open

Closed:

* Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`); the reference model and its 93 tests.
* RTL frozen at `566f312`: all twelve bench runs pass, coverage 99.3 % of lines and
  98.3 % of branches, mutants 29 of 30 caught overall and 17 of 20 in control logic.
  Coverage and mutants run in CI.
* The flow from synthesis to a routed, antenna-clean database and its GDS: scan
  stitching by location, spare cells on a 140 um grid with their map
  (`reports/spare_cells.txt`), clock trees with the forwarded clocks taken from their
  roots, two-corner repair with a fast-corner session for the transmit pads, global
  route without overflow, detailed route with no violations, decap before routing and
  filler after it.
* Sign-off groups that pass on the routed database: size, structure, crossings,
  equivalence with synthesis and with the RTL, gate simulation (24 of 24 runs on
  both netlists),
  placement, macros, grid, antenna, power, IR drop, parasitics, corners, sdc,
  constrained, exceptions. The router's own check finds no violation.
* The merged GDS (seal ring, density fill of Metal1 to TopMetal2, Activ and GatPoly)
  and the hand-off views: LEF, Liberty and SPEF for each corner, netlists with and
  without supplies, SDC for each mode and the pad order. Both were written from the
  routed database by the commands of `make gds` and `make views`, run by hand, because
  this commit's fix of the flow stages' inputs makes `make` rebuild the database first.
* The project's own scripts: scan shift simulation (8 of 8 chains on the routed
  netlist; its self-test fails it on two broken links and a wrong length), four-state
  simulation after reset (34 of 34 outputs known; fails on a lost reset in CI), and the
  layout check (8 of 10 pass on the routed database, the misses below).

Open (each with its figure in `signoff/pending`):

* Setup in functional mode misses by 0.127 ns on one clock-gate enable, and hold at the
  fast corner by 0.021 ns on two drop-buffer data pins. Both want an ECO stage on the
  routed database, which is not written yet.
* Shift mode: the chain heads miss hold by up to 1.92 ns, because the flow times the
  functional mode only and the head pads are not timed against the core clock there;
  the 286 setup misses are paths from `rst_n`, bounded at 8.51 ns as in functional
  mode, into clock-gate enables.
* Electrical: the `test_mode` pad net, whose pad net the flow may not buffer, has a
  slew of 2.16 ns at slow; twelve nets exceed 300 fF; four clock pins have 167 ps of
  slew at typical.
* The routing check counts the 72 signal ports, whose shapes the floorplan puts on
  TopMetal2 at the bond pads, as nets above Metal5; the ports want their pins on the
  pad cells' Metal5 pad pins.
* The northeast region has signal wires of 161 nets over it; the router needs a
  blockage there that leaves the channel beside the pads open.
* Utilization as built is 62.8 %: placement repair, hold buffers, clock trees, spare
  cells, ties and antenna diodes add 31 % to the synthesized area.
* DRC on this pass's GDS (a 104-minute run on a scratch copy of the project) found 189
  MnFil.b spacing markers between fill shapes on Metal2 to Metal5, and nothing else
  among the kit's 863 rules and density. `flow/fill.py` now drops every fill pair
  closer than the rule, which an own spacing check and the kit's deck on three cropped
  spots confirm; the whole GDS has not been checked again. LVS has no figure yet. `make signoff` has not been run from a clean
  checkout, and the main figures are not recorded (`runs/signoff.csv`).
* The layout check's self-test (`make check-layout-selftest`) on the routed database
  caught its planted faults for the die, spare, signal-layer, supply-layer and scan
  checks. Utilization and free region already fail the clean routed database, so their
  faults were exercised only on scratch copies of the placed database, where each was
  caught. The floorplan check's self-test caught all 18 of its faults on the placed
  database, with all nine checks passing the clean input.
* The three SPEF files are equal, since the platform has one set of extraction rules.
* The size is 46,087 logic cells against the planned 31,000; `CHANNELS` stays 6, the
  only count that meets the drop-rate goal (`doc/plan.rst`, section Size).
* Weaknesses found and not yet covered: `fab_in_ready` never falls in the bench outside
  resets; no bench run takes connections on both rings through a pin swap or swaps
  from a pin just before a frame boundary (review cases S3 and S5); a bridged channel
  that is not played is prompt but not byte-exact after a swap (S6); the drop-slot
  counters cross a reset domain unjudged; the model's justification counts the cell
  being played; the clock tree's gated and free branches differ by about 1 ns, which
  989 hold buffers pay for; the reset distribution is built of single-strength buffers.
  Mutant survivors: a reset synchronizer stage stuck at 1, two fail-copy conditions of
  add steering, a drain condition of the West transmit FIFO.

## Building and testing

The test command, which CI runs, is:

    bash .ci/run

It checks the locked limits, `design.json`, the testbench, coverage and mutants with the
sign-off command, runs the model tests, takes the flow through detailed placement and
scan stitching, judges that database with the early sign-off and the floorplan check,
simulates a shift through all eight chains and runs the four-state simulation and its
self-test.

`make final` runs the flow to the routed database (`synth`, `floorplan`, `pdn`,
`global-place`, `place`, `scan`, `spares`, `cts`, `global-route`, `route` before it);
`make gds` and `make views` write the merged GDS and the hand-off views; `make signoff`
runs the sign-off command and the project's own scripts on them. A stage reruns when the
content of its inputs changes. Build output goes to `build/`.

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
Yosys with its ABC, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, GNU make,
and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform data in
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `inchworm.v` is the chip with its pads |
| `tb/` | top-level testbench, twelve runs selected by `+test=NAME` |
| `model/`, `tests/` | reference model and its unit tests; scan shift and four-state simulations; `tests/cases/` holds test data |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and their settings |
| `scripts/` | the project's own floorplan and layout checks and their self-tests |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, plan and review |
| `runs/` | run table, run records and the layout pictures |
