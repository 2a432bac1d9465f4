# Inchworm-ADM

Inchworm-ADM is a dual STS-12 ring add-drop cell fabric adapter in IHP SG13G2. It sits
between a dual STS-12 framer and a line card's cell switch fabric. Per-STS-1 maps pass
received traffic to the opposite ring, drop it to the fabric as 56-byte cells, or replace
it with add traffic from the fabric or with path AIS; squelch tables and a hitless bank
swap, driven by signal-fail pins or configuration cells, protect the rings. The core runs
at 117.5 MHz, the rings at 77.76 MHz and the fabric link at 100 MHz, with ten SRAM macros
in an L-shaped core inside an 88-pad ring.

![Routed layout](runs/routed.png)

The chip is **not signed off**. The current layout, the eighteenth pass
(`runs/signoff_eighteenth.rst`), is a build of the RTL of `49c0512` from synthesis with
the flow of `641d8ae`. The whole sign-off command on it, with `--record`, ended SIGNOFF
OPEN: 29 groups passed, DRC (0 violations), LVS (27 of 27), rtl, equivalence, slack (39
of 39, setup +0.121 ns, hold +0.033 ns), clocks, electrical (19 of 19), gate simulation
and mutants among them, and exceptions stayed open on the row that `signoff/pending`
lists as a fault of the command (`tool:`). Utilization as built, which the command does
not measure, misses (62.95 % of the L against 53 %, also in `signoff/pending`). The
seventeenth pass, the same RTL built with the flow of `f028a89`, failed the electrical
group on one SRAM data output whose second-round buffer legalization had moved 549.6 um
away (`runs/signoff_seventeenth.rst`); the flow of `641d8ae` plans such buffers on the
nearest placement row and leaves the cells near a new cell free in the second round's
legalization. The sixteenth pass, the thirteenth pass's layout with the same RTL change
put in by `make eco-rtl`, also ended SIGNOFF OPEN with 29 groups passed
(`runs/signoff_fourteenth.rst`).

The RTL of the twelfth and thirteenth passes mended five faults of the eleventh
(`runs/design_repairs.rst`): the transmit FIFO now re-centres after a line
clock stall that left its level high (`line_tx`), a configuration reply that has waited
behind 63 drop cells takes the next egress slot (`fabric_tx`), the add channel buffers
elaborate cleanly at `CHANNELS` 4 and 5 (`tsi`), an unplayed channel that shares its
owner with a played one keeps its read position in step with it, so a swap onto it is
byte-exact under the interface's conditions (review case S6, `tsi`), and `make views` writes the spare-cell map from the
final database. Each of the four RTL mends has a bench test that fails on the RTL
before it (`stall`, `reply_overload`, `channels4` in `make bench-channels4`, and
`move_fed`). The mends add 3,455 logic cells in synthesis (49,876 against 46,421),
nearly all of them the followers of `tsi`. `49c0512` mends a sixth: a follower that was
fed again after a pause restarted its count and dropped the first cell it stored, so a
swap onto it skipped bytes (`tsi`, bench test `move_refed`, which fails on the RTL
before it).

Before them the RTL was frozen at `da8e031`. Formal checks of the core's reset crossings had found
nine faults in the RTL frozen before it (`566f312`) that a reset of one domain alone
can trigger when it asserts inside a cycle of another domain's clock and a register
there takes a mix of old and new values: two in the drop path
(`runs/drop_slot_reset_crossing.rst`) and seven elsewhere
(`runs/reset_crossings_core.rst`). `da8e031` fixes them: a FIFO side whose registers
sample the FIFO's outputs takes the other domain's reset on an edge of its own clock
(review rows F2 and F3, plan section Resets), and `reset_sync` keeps both stages
through synthesis. On `da8e031` the bench passes 18 of 18, coverage 99.3 % of lines and
98.2 % of branches, mutants 30 of 30 and 19 of 20 in control (the known survivor), and
every reset-crossing check passes by k-induction while failing on the old timing.

The figures below are from the eighteenth pass's whole sign-off run at `641d8ae`
(`runs/signoff_eighteenth.rst`, `runs/signoff.csv`) unless a row names another. The
seventeenth pass ran `make views` in a fresh clone of `b8a4f20` beside the project's
checkout, on an empty build folder, with the Makefile's default thread counts (4 h 10
min). The eighteenth ran `make views` in a fresh clone of `641d8ae` on a copy of that
build folder: `make` found the inputs of synthesis to detailed routing unchanged and
redid the two ECO rounds, the final stage, the GDS and the views (2 h 15 min), then the
sign-off command ran with the locked limits compared, and the project's own checks
through `make` on the final database. A clean-clone CI run of `6141ced` with an empty
HOME passed 19 of 19 steps in 470 s. The commits after `641d8ae` change documents,
records, the pending texts and this file only.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.5106 ns), slow corner, 5 % OCV, extracted | met: slack group 39 of 39 (worst +0.121 ns) | sign-off slack |
| Hold, functional | slow and fast | met: slack group 39 of 39, output hold included (worst +0.033 ns at the fast corner; output hold +0.075 ns) | sign-off slack |
| Scan shift at 25 MHz | setup and hold at every corner | met: slack group 39 of 39 | sign-off slack, mode shift |
| Port budgets | 5.8 ns rings, 5.0 ns fabric, 10 pF | budgets met (slack); port skew met (clocks 25 of 25; functional at most 0.351 ns, `clk_fab` at the slow corner; the twelfth pass missed it at 0.546 ns on `clk_fab`) | sign-off slack and clocks |
| Clock slew | at most 150 ps at typical | met (clocks 25 of 25; worst 131.0 ps) | sign-off clocks |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner in both modes | sign-off electrical |
| Static IR drop | 2 % per rail at 1.25 x peak (limit 1.6 % at peak) | 1.01 % (12.1 mV, VSS; VDD 0.47 %, 5.66 mV) at 61.4 mW of core power (the power group reads 158.7 mW, 97.3 mW of it in the pads' own cells), activity counted over the workload run's steady state, 127,999 to 514,325 ns | sign-off power and ir |
| Signal layers | Metal1 to Metal5 | wires on Metal2 to Metal5, port pins on the pad cells' Metal5 pins | sign-off routing |
| Pass-through latency | at most 13 line cycles | 10 line cycles | bench run workload |
| Drop cells at the egress | mean at most 64 fabric cycles at six channels | 63.85 fabric cycles | bench run workload |
| Size | about 31,000 cells | 50,055 logic cells in synthesis of `49c0512` (11,260 flip-flops); 69,814 placed without fill and decap | sign-off size, `check-layout` |
| Utilization | 53 % | 53.1 % at the floorplan; 62.95 % of the L as built (missed) | floorplan report, `check-layout`, `make area-breakdown` |
| Die | smallest square that seats the pad ring | 2,720 um | `check-layout` |
| Northeast region free | no rows, cells, macros or core straps, a third of the interior each way | 693.6 x 1,043.0 um (a third of the 2,080 um interior is 693.3), free of cells, straps and signal wires | `check-layout` |
| Spare cells | at least 1.5 %, every flop within 150 um | 1,176 cells in 168 groups with 168 ties, 1.68 %; worst flop 117.3 um; map in the hand-off views | `check-layout`, `make views` |
| Scan | full scan, eight chains on functional pads | 8 chains, 11,260 flops; shift simulation passes all eight on the routed netlist | `make scan-shift-final` |
| Antennas | fixed | 0 violations (antenna 1 of 1) | sign-off antenna |
| LVS | clean on the merged GDS | matched, 27 of 27 items (the kit's pads and the SRAMs as black boxes) | sign-off lvs |
| DRC | clean on the merged GDS, no waivers | 0 violations (drc 3 of 3: 863 rules and density; 1,015 markers inside the black boxes where a bond pad meets its I/O cell are not counted) | sign-off drc |

## What is closed and what is open

Closed:

* Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`); the reference model and its 95 tests.
* The RTL of `49c0512`: the five mends of `e431135` (`runs/design_repairs.rst`) and the
  follower's compare gate (`runs/signoff_fourteenth.rst`). In the eighteenth pass's
  whole sign-off run bench 18 of 18, coverage 3 of 3 (99.46 % of lines, 98.35 % of
  branches), mutants 2 of 2 (30 of 30; 19 of 20 in control, the known survivor), gate
  simulation 24 of 24 and rtl 6 of 6 pass (the bench with the tests `stall`, `reply_overload`,
  `move_fed` and `move_refed`); in CI the bench, coverage and mutants groups, the core's lint at
  four, five and six channels and the bench at four channels (`channels4`) pass.
* RTL of `da8e031`, which adds only the reset-crossing fix to `566f312`: bench
  18 of 18, coverage 99.3 % of lines and 98.2 % of branches, mutants 30 of 30 and 19 of
  20 in control, in CI and in the tenth and eleventh passes' sign-off. Before it, at `566f312`, the
  twelve bench runs pass, among them the pin-driven
  tests of review cases S3 (`protect_both`) and S5 (`sf_edge`) and a back-pressure
  test in which `fab_in_ready` falls outside resets (`backpressure`); coverage 99.3 %
  of lines and 98.3 % of branches, mutants 30 of 30 caught overall and 19 of 20 in
  control logic (`--only design,bench,coverage,mutants` at `48e0acf`, and again at
  `d01fe16` with the East and line `RESET` checks of `reset_line` and at `9c9234f`
  with its East line `RESET` checks, all passing).
  Coverage and mutants run in CI. The bench of `48e0acf` adds two checks that follow
  new sentences of the interface document: a receive port ignores the bytes of the
  first three edges of its clock after a reset (`reset_line`), and a transmit slip
  sends at most 21 refill zeros (`slip`). At `1cc864d` the bench's rule for the length
  of transmit frames after a receive pause was corrected: a frame that runs alone in a
  pause used up the one frame of any length that the interface document allows where
  the returned stream is taken up, and the East line `RESET` run then failed the
  take-up frame (9,719 bytes). The twelve runs gave the same notes before and after. With the bench of `079a2d6`, the command run
  alone on the sixth pass's netlists (`--only design,bench,coverage,mutants,gatesim`)
  passed every group (bench 18 of 18, gate simulation 24 of 24), and with the bench of
  `48e0acf` on the seventh pass's netlists (`--only design,bench,gatesim` at `29a2e6f`)
  so did bench and gate simulation, as they did again with the `reset_line` checks of
  `d01fe16` (at `9367872`) and `9c9234f` (at `ac7daed`).
* `make signoff` from a clean checkout, as one command with the Makefile's default
  thread counts of `21812f6`, rebuilt every stage and the sign-off run (eighth pass);
  every database, netlist, the GDS and the views came out byte for byte as in the
  seventh pass, so the flow repeats exactly at these counts. The ECO stage gave the
  same database on twelve threads as on six in 65 minutes instead of 117, and twelve
  is now the default (`runs/eco_threads.rst`).
* The flow from synthesis to a routed, antenna-clean database and its GDS: scan
  stitching by location, spare cells on a 140 um grid with their map
  (`reports/spare_cells.txt`), clock trees with the forwarded clocks taken from their
  roots, two-corner repair with a fast-corner session for the transmit pads and a
  shift-mode session for the scan paths' hold, repair at global route of clock pins
  behind clock gates and of data nets to 20 % slew and capacitance margins, signal port
  pins on the pad cells' Metal5 pins, routing obstructions over the northeast region,
  global route without overflow, detailed route with no router violation, decap before
  routing and filler after it. A clean checkout rebuilds it: `make final` at `ea4d819`
  gave a routed database equal byte for byte to the one judged here.
* The ECO stage in the chain (`make eco`, read by the final stage): it extracts the
  routed database and plans, in sessions of their own and each after replaying the
  steps before it, delay bypasses and clock-pin buffers, shift-mode hold cells under
  the shift constraints, and electrical steps at all three corners with the test and
  scan-enable trees judged. It replays them with the two-corner repair, reading the
  extracted wires again before each repair, moves only new and resized cells and
  reroutes only their nets, with antenna rounds, to no router violation. On the third
  pass's database it took setup from -1.145 to +0.177 ns and fast hold from -0.087
  (shift) to +0.034 ns, and left no slew, capacitance or clock-slew miss
  (`runs/signoff_sixth.rst`).
* The ECO's second round (`make eco2`): it extracts the first round's database and
  plans clock pins against the typical corner's limit, slew and capacitance steps,
  setup sizing in place, cells in front of the clock pins of port registers clocked more
  than 0.4 ns before their clock's mean (slow corner alone, checked for hold at the fast
  corner; `flow/eco_skew.tcl`, seen to stop the stage with its bound set to 0.20 ns) and
  transmit-pad hold delay cells (fast corner alone) on those wires, and replays them with
  a small reroute (`runs/signoff_tenth.rst`, `runs/signoff_thirteenth.rst`). On the
  thirteenth pass it put seven cells in front of `clk_fab`'s output registers. In both
  rounds a buffer planned at a pin outside the placement rows (an SRAM's data output)
  goes on the nearest row, and the second round leaves the standard cells within 10 um
  of a new or resized cell free in its locked legalization; on the eighteenth pass it
  then put the buffer on `u_drop_buffer_e` `B_DOUT[26]` at its pin, moving no cell more
  than 19.6 um (`runs/signoff_eighteenth.rst`).
* The functional ECO of the follower's compare gate (`make eco-rtl`,
  `flow/eco_rtl.tcl`), outside the default chain: on a build folder that holds the
  thirteenth pass it adds an OR4, a NOR2B and two AND2 per channel in front of `behind`
  and `level`, the NOR2B at the driver of `head_moves`, buffers the ten count bits that
  would otherwise drive more than 8 pins,
  legalizes the new cells with every other cell locked (on the sixteenth pass 117 decap
  cells made room) and
  reroutes their nets to no router or antenna violation, then runs the final stage on
  its database.
* Sign-off groups that pass on the eighteenth pass (`641d8ae`, locked limits compared,
  one whole run with `--record`, SIGNOFF OPEN): lock, design, size, structure,
  equivalence, crossings, antenna, placement, parasitics, electrical (19 of 19), corners,
  slack (39 of 39), grid, power, clocks (25 of 25), constrained, sdc, coverage, macros,
  IR drop, bench (18 of 18), gate simulation (24 of 24), LVS (27 of 27), routing, rtl,
  mutants, goals and faults, and DRC (0 violations, 863 rules and density): 29 groups.
  Its record step wrote the figures to `runs/signoff.csv` without comparing them (not
  applicable). The sixteenth pass's whole run (`f028a89`) passed the same 29 groups;
  the fifteenth pass's (`af38d3e`) passed 28 and failed slack on one endpoint (-0.023
  ns); the seventeenth pass, in two runs without DRC, passed 27 and failed electrical
  on one pin. The eleventh pass's `make signoff` from a clean checkout of `c4dcc59`
  passed the same groups and the record against the tenth pass's figures.
* `make signoff` from a clean checkout rebuilds every stage and the sign-off run
  (eleventh pass, `c4dcc59`), with every result byte for byte as before.
* The merged GDS (seal ring, density fill of Metal1 to TopMetal2, Activ and GatPoly)
  and the hand-off views from `make gds` and `make views`: LEF, Liberty and SPEF for
  each corner (each timing view written in a session of its own), netlists with and
  without supplies, SDC for each mode and the pad order, described for their users in
  `doc/handoff.rst`.
* The project's own scripts: scan shift simulation (8 of 8 chains on the routed
  netlist; its self-test fails it on two broken links and a wrong length), four-state
  simulation after reset (34 of 34 outputs known; fails on a lost reset in CI, and
  sign-off's faults group plants an unreset egress counter for it), the chain heads'
  bound (`make check-head-bound`, 5 of 5 heads under the bound; 0 of 5 with the bound
  taken out of the SDC), and the layout check (9 of 10 on this database, utilization
  the miss).

Open (the exceptions row and utilization with their figures in `signoff/pending`):

* The eighteenth pass was not built by one command from an empty build folder: its
  stages from synthesis to detailed routing are the seventeenth pass's, made by `make
  views` on an empty build folder at `b8a4f20`, whose inputs `make` found unchanged at
  `641d8ae`. A `make views` or `make signoff` from a clean checkout of `641d8ae` in one
  command (about 4 h 10 min to the views and 2 h of sign-off) has not been run; the
  eighth and eleventh passes' clean rebuilds came out byte for byte as the passes before
  them.

* The exceptions group reports the chain heads' bound as matching no path, while its
  slack check applies it to the five heads; the whole runs of the fifth to eighth
  passes and the group run alone at `680e449`, on the seventh pass's database at
  `29a2e6f` and on the eighth pass's at `0ce5b6a` (652 s) and again at `55c314b` (698 s), and
  the ninth and tenth passes' whole runs, the eleventh pass's `make signoff` from
  a clean checkout and the twelfth to sixteenth and eighteenth passes' whole runs, with signoff 1.6d, gave the same
  result. This is listed as a fault of the command (`tool:` row);
  `make check-head-bound` stands in.
* Utilization as built is 62.95 % on the seventeenth and eighteenth passes (63.0 % on
  the twelfth to sixteenth, 62.8 % on the tenth and eleventh, 62.9 % on the eighth).
  `make area-breakdown` on the eighteenth pass's final database: synthesis gives 53.1 %
  of the L (macros 21.56, flip-flops 21.04, clock gates 0.81, other logic 9.67 points),
  and the stages after it add 9.9 points, of which the clock trees 5.97 (5,102 cells),
  repair buffers 1.90 (8,347 cells), tie cells 0.80 (3,741: one per flop without a
  reset and the SRAMs' ties), spares 0.61 and hold and delay cells 0.58
  (`runs/signoff_eighteenth.rst`; on the thirteenth pass the clock trees' 5,153 cells
  held 4,348 `sg13g2_buf_16`, `runs/signoff_thirteenth.rst`). The largest L that keeps the
  northeast region (3.40 mm2) is the one built. Three clock-tree trials saved at most
  1.9 points and were not taken into the flow (`runs/cts_gated_trees.rst`). Meeting 53 %
  as built needs fewer cells (the `CHANNELS` decision below) or a target read at the
  floorplan, where the L is sized to 53.1 %; both are decisions for the specification's
  owner.
* The ECO session's timing of the nets that it changes is an estimate: new nets carry
  placement estimates, and the nets of a delay bypass keep the extracted wires from
  before the bypass. Sign-off judges the result. On the tenth pass the first round's
  repair read +0.134 ns of setup on its estimates and its routed database -0.451 ns;
  the second round's sizing on extracted wires mended it.
* The setup repair at global route removes the transmit pads' delay cells (37 of 49 on
  the tenth pass), because with both corners loaded the forwarded clocks' latencies
  mix and those ports look late. The second ECO round puts delay cells back, and sign-off
  passes output hold (worst +0.114 ns at the fast corner), but the removal itself is
  not mended, since a change at global route needs a new layout. A trial that keeps
  the delay cells through that repair kept 49 of 49 and left the fabric ports' output
  hold at -0.07 ns instead of -0.94 ns at the fast corner, judged at global route only
  (`runs/port_delay_cells.rst`). On the twelfth pass the flow's own port report after
  the final stage reads `e_tx_data[3]`, `[4]`, `[6]` and `[0]` at -0.10, -0.07, -0.06
  and -0.04 ns at the fast corner (two corners loaded), where the sign-off run's slack
  group passes every output hold item.
* An ECO round's legalization with unchanged cells locked can fail (DPL-0036) and then
  runs with every cell free, since the rounds put delay cells at the pads: on the
  twelfth pass the first round's failed (172 decap cells made room, 174 nets
  rerouted), and so did the second's (138 decap cells, 41 nets); on the thirteenth the
  second round's failed on a transmit pad delay cell and a port register's clock cell
  (176 decap cells, 74 nets). On the seventeenth and eighteenth passes the first
  round's failed too (265 and 261 decap cells, 165 nets; which cell it could not place
  was not read) and the second round's held.
  A trial that puts them at their drivers legalized with the other cells locked
  (`runs/port_delay_cells.rst`); it is not in the flow.
* The hand-off SPEF files of the three corners are equal apart from their names: the
  platform has one set of extraction rules (`doc/handoff.rst`), while the sign-off
  command scales it by 1.12 and 0.88 for its max and min RC.
* The layout check's self-test (`make check-layout-selftest`) on the third pass's
  database caught 24 of its 28 planted faults, every fault of the die, free-region,
  spare, layer and scan checks. The four utilization faults were not exercised, because
  utilization already fails the clean database; on scratch copies of the first pass's
  placed database each of them was caught. The floorplan check's self-test caught all
  18 of its faults on the placed database, with all nine checks passing the clean
  input.
* The size is 50,055 logic cells in synthesis of `49c0512` against the planned 31,000; `CHANNELS` stays 6, the
  only count that meets the drop-rate goal (`doc/plan.rst`, section Size).
* Weaknesses found and not yet covered: a swap onto a channel that follows a played
  one is byte-exact only under the conditions that the interface document gives
  (section Add channel buffer), and the bench tests two of its cases (`move_fed`,
  `move_refed`); the transmit FIFO's re-centre threshold (8 entries
  for 32 core cycles) rests on the levels a probe read in the twelve bench runs, 4 to
  6; outside any reset, a drop
  channel disabled and enabled again in the two cycles after a cell's last byte restarts
  its sequence numbers while that cell's header waits, so the cell carries number 0 (a
  bounded run with configuration requests at any pace; whether requests can come that
  close in the chip is not judged); the `AT_EDGE` timing that the reset-crossing proofs
  assume is proved for `cdc_fifo` itself under free clocks (`make prove-fifo-reset-edge`,
  `runs/fifo_reset_edge.rst`) with 2-bit entries and pointers only, and its entry check
  holds only while each domain reset stays low over two edges of the other clock:
  with shorter resets it fails (`make prove-fifo-reset-edge-open`, a listed miss; the
  chip's soft resets last 64 core cycles and `rst_n` resets every domain, so we judge
  it no chip fault, by reasoning); on an `AT_EDGE` side the assertion passes through
  one flip-flop of resolution time (the second stage samples a first stage cleared at
  any time), whose metastability is not analysed; the transmit FIFO and `fabric_rx`
  crossing rows are judged by reasoning only; the clock trees' worst setup
  skew is 1.39 ns after the tree is built, and the hold repair there adds 988 delay
  cells, 676 of them on scan-chain links (Q to SCD), because the chains are stitched by
  location before the tree is built (`runs/cts_gated_trees.rst`; restitching the chains
  along the tree's leaves after it is built left 397 hold cells, 26 on links, but global
  routing then missed setup at `e_tx_data[7]` and hold at the fast corner,
  `runs/scan_restitch.rst`); the reset distribution is built of single-strength buffers.
* The bench checks the receive reset rule on both ports after `rst_n` (East since
  `c7fccd4`) and after a line `RESET` (West since `d01fe16`, East at the same bounds
  since `9c9234f`). No pin shows when a line `RESET` starts or ends, so that case is
  checked only at bounds: a C1 on the third edge after the request plus 64 core cycles
  is lost, and one placed at least five edges (eight in the run) after the same port's
  transmit zeros end is taken. The exact third and fourth edges after a line `RESET`
  are not checked, and the taken case's C1 lies about 29 edges after the earliest end
  of the reset, so a port that ignored up to about 26 edges too many after a line
  `RESET` would pass. The refill bound catches the transmit-drain mutant at the bench's
  clock phase, not at every phase (13 of 96 phases swept in simulation give the mutant
  21 zeros too).
* Mutant survivor: the add-steering copy's push pointer not cleared at the start of a
  copy (`rtl/add_steer.v`, the `copy_start & ~clearing` condition). No test can catch
  it: `make prove-add-steer-copy` proves `add_steer` with this edit equivalent to the
  RTL at its ports from reset, given that `switch_ctrl` never starts a copy while one
  is outstanding. That assumption is now proved by `make prove-switch-ctrl-copy`
  (commit `3df4c67`) for `switch_ctrl` and `add_steer` connected as in the core, from
  reset (`runs/add_steer_copy_proof.rst`, `runs/switch_ctrl_copy_proof.rst`). The command's own proof did not finish, so it still counts
  the mutant as a survivor.

## Building and testing

The test command, which CI runs, is:

    bash .ci/run

It checks the locked limits, `design.json`, the testbench, coverage and mutants with the
sign-off command, runs the model tests, lints the core at four, five and six channels
(`make lint-channels`, which fails on any select out of range), runs the bench again
with the core built for four channels (`make bench-channels4`), the copy-start rule's proof with its
self-test, the drop-slot proof, the core's reset-crossing proofs and the FIFO
reset-edge proofs with their self-tests, takes the flow through detailed placement (with
the floorplan check) and scan stitching (with the early sign-off, which needs the
stitched scan inputs), simulates a shift through all eight chains and runs the
four-state simulation and its self-test. The nineteen steps run in four lanes side by
side (sign-off groups; model, lint and four-channel bench; proofs; flow and its checks),
each lane's steps in order, with each step's time in the log; the run fails if a step
fails or a lane ends before its last step.

`make prove-add-steer-copy` runs the equivalence proof of the add-steering copy
mutant with SymbiYosys (about 5 min) and fails unless it ends PASS. Its assumption on
`copy_start` is proved by `make prove-switch-ctrl-copy` (commit `3df4c67`, a few
seconds), which fails unless it ends PASS as well.
`make prove-add-steer-copy-selftest` (about 21 min) checks that a non-equivalent edit
fails the first, and `make prove-switch-ctrl-copy-selftest` that a `switch_ctrl` leaving
a copy early fails the second. Their work folders are under `build/formal/`.

Reset crossings: every FIFO side that takes another domain's reset on an edge of its
own clock (`AT_EDGE`) is judged by checks in which the registers sampling it take the
old next value in the cycle the reset asserts, and the side clears one or two edges
later. `make prove-drop-slot-reset` (about 6 s, in CI) proves the drop path's slot
accounting, sequence numbers and egress choice by k-induction, and
`make prove-reset-crossings` (about 9 s) proves the eight checks of the rest of the core
(add cells, ingress counters, transmit frame, flip, dropped bytes, request queue,
request discards, replies). Their self-tests, `make prove-drop-slot-reset-selftest`
(about 6 min) and `make prove-reset-crossings-selftest` (about 1 min), run the same
checks on the old mid-cycle assertion (`ASYNC_ASSERT`) and on planted patches and
expect every one to fail. `make drop-slot-crossings` (about 2 min) and
`make reset-crossings` (about 5 min) compare the lists of such crossings (104 and 420
rows) with the judged ones (`runs/drop_slot_reset_crossing.rst`,
`runs/reset_crossings_core.rst`). `make cover-drop-slot-duplicate` expects a drop cell
sent twice to be unreachable in 64 steps.

`make final` runs the flow to the final database (`synth`, `floorplan`, `pdn`,
`global-place`, `place`, `scan`, `spares`, `cts`, `global-route`, `route`, `eco`, `eco2`
before it);
`make gds` and `make views` write the merged GDS and the hand-off views; `make signoff`
runs the sign-off command and the project's own scripts on them (`check-layout`,
`scan-shift-final`, `xcheck`, `check-head-bound`). `make eco` runs the ECO stage on the
routed database, and `make eco2` its second round on the first round's database; the
final stage reads the second round's database. A stage reruns when the
content of its inputs changes. Build output goes to `build/`.

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
Yosys with its ABC and read_slang, SymbiYosys with z3 and Yices, OpenROAD, KLayout,
Verilator, Icarus Verilog, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform data in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `inchworm.v` is the chip with its pads |
| `tb/` | top-level testbench, twelve runs selected by `+test=NAME` (a comma list runs tests in turn), and simple pad and buffer models for the four-channel build |
| `model/`, `tests/` | reference model and its unit tests; scan shift and four-state simulations; the copy mutant's proof in `tests/formal/`; `tests/cases/` holds test data |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and their settings |
| `scripts/` | the project's own floorplan and layout checks and their self-tests |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, plan, review and hand-off note |
| `runs/` | run table, run records and the layout pictures |
