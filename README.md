# Inchworm-ADM

Inchworm-ADM is a dual STS-12 ring add-drop cell fabric adapter in IHP SG13G2. It sits
between a dual STS-12 framer and a line card's cell switch fabric. Per-STS-1 maps pass
received traffic to the opposite ring, drop it to the fabric as 56-byte cells, or replace
it with add traffic from the fabric or with path AIS; squelch tables and a hitless bank
swap, driven by signal-fail pins or configuration cells, protect the rings. The core runs
at 117.5 MHz, the rings at 77.76 MHz and the fabric link at 100 MHz, with ten SRAM macros
in an L-shaped core inside an 88-pad ring.

![Placed layout](runs/placed.png)

The chip is **not signed off**: it has been taken through detailed placement only, and
no full run of the sign-off command has been made. The flow figures below come from `make place`
at commit `dd41854` (run `place_final` in `runs/runs.rst`; the RTL has not changed
since), the testbench figures from `signoff run signoff/inchworm.toml --only
design,bench` at `dd41854`, and the mutant figures from the same command at `4e13a80`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock | 117.5 MHz (8.5106 ns), slow corner, 5 % OCV | WNS +0.218 ns, TNS 0 at placement, ideal clocks, estimated wires | `runs/place_clocks.txt` |
| Pass-through latency | at most 13 line cycles | 10 line cycles | bench run workload |
| Drop cells at the egress | mean at most 64 fabric cycles at six channels | 63.85 fabric cycles | bench run workload |
| Size | about 31,000 cells | 46,376 cells (10,831 flip-flops, 854 clock gates), 1.015 mm2 | synthesis report |
| Utilization | 53 % | 53.0 % at the floorplan, 55.2 % placed | floorplan report, `make check-floorplan` |
| Die | smallest square that seats the pad ring | 2,720 um | floorplan report |
| Northeast region free | at least a third of the interior each way (693 um) | 794.4 x 1,043.0 um | floorplan report |
| Setup and hold in every mode and corner, port budgets, IR drop, DRC, LVS | `signoff run` | not run | open |

## What is closed and what is open

Closed:

* Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`), with every finding of both design reviews; the reference
  model and its 93 tests (`model/`, `tests/model/`).
* The full RTL at `CHANNELS = 6`, every unit and all ten macros, and the self-checking
  testbench: all twelve runs pass on the RTL (lock, design, bench and mutant checks of
  the sign-off command).
* Constraints for the functional and shift modes, and the flow from synthesis (scan
  flops, clock gates) through the floorplan, power grid and detailed placement. The
  early sign-off passes lock, sdc, constrained and exceptions on the placed database,
  and `make check-floorplan` passes all eight of its checks.

Open:

* Scan stitching, clock trees, routing, fill, seal ring, the merged GDS, the hand-off
  views and a full sign-off run are not done; the chip is not signed off.
* The size is 46,376 cells against the planned 31,000. The tables, profiles, FIFOs and
  per-channel state are flip-flops. `CHANNELS` stays 6: at four channels an
  area-oriented mapping gives 41,622 cells against 48,997 at six, still far from 31,000,
  so the choice against the plan is open (`doc/plan.rst`, section Size).
* Coverage joins CI at RTL freeze, which has not been declared. Mutation testing is in
  CI and passes its bars (29 of 30 caught overall, 16 of 20 in control logic); the
  survivors (a reset synchronizer stage never reset, two fail-copy conditions, a
  drain condition of the West transmit FIFO, the settle counter of the switch
  controller) still want better tests.
* `fab_in_ready` never falls in the testbench outside resets, because the chip drains
  its ingress faster than the link fills it, so the fabric's late reaction is not
  exercised.
* No bench run yet puts connections on both rings through a pin swap, or swaps from a
  pin just before a frame boundary (review cases S3 and S5); both rest on the command
  swap of the move run and on the model tests.
* A bridged add channel that is not played keeps its `PREFILL` newest cells, so a swap
  onto it is prompt but not byte-exact (review case S6).
* The drop-slot counters cleared by the fabric side's reset are read by core logic, a
  reset-domain crossing that the sign-off command does not judge.
* The output ports timed against the forwarded clocks read -0.48 ns (`clk_fab_out`) and
  -0.11 ns (`clk_line_e_tx`) at placement, where the forwarded clock's own pad delay is
  not yet counted; they are unmeasured until the clock tree exists.
* The project's own scripts for the scan shift simulation, the four-state simulation
  after reset, flat timing and spare-cell distance are not written yet.
* The reference model's justification counts the cell being played; the RTL counts
  whole cells, so near a threshold the two can differ by a frame.

## Building and testing

The test command, which CI runs, is:

    bash .ci/run

It checks the locked limits, `design.json` and the testbench with the sign-off command,
runs the model tests, takes the flow through detailed placement, and judges that database
with the early sign-off and the project's floorplan check. `make place` runs the flow
(`make synth`, `floorplan`, `pdn`, `global-place` before it); build output goes to
`build/`. `make early` and `make check-floorplan` judge the placed database.

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
Yosys with its ABC, OpenROAD, Verilator, Python 3, GNU make, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow scripts' platform data in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `inchworm.v` is the chip with its pads |
| `tb/` | top-level testbench, twelve runs selected by `+test=NAME` |
| `model/`, `tests/` | reference model in Python and its unit tests; `tests/cases/` holds their data |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, plan and review |
| `runs/` | run table, run records and the layout picture |
