include = "signoff/inchworm.limits.toml"
design = "design.json"

[files]
synth = "build/inchworm/synth.v"
odb = "build/inchworm/final.odb"
gds = "build/inchworm/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PAD VIEWS

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# PAD OUTPUTS

[[timing.macro_pin]]
name = ["*u_pad_w_tx_*/pad", "*u_pad_e_tx_*/pad", "*u_pad_fab_out_*/pad", "u_pad_fab_in_ready.*/pad", "u_pad_irq.*/pad"]
reason = "each output pad drives the 10 pF board load, which is beyond the pad's max_capacitance but inside its delay tables"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["*read_gray*", "*write_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step, taken through two flops on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["*sent_count*"]
reason = "Gray-coded counts of drop cells sent per channel, taken back from the fabric side to the drop assemblers"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_line_tx_*.underrun_toggle", "*.u_line_tx_*.flushed"]
reason = "a toggle that the transmit side flips on each slip, and the flag with which it answers a flush, both taken to the core through the slip synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_flush_sync.async_in"]
reason = "a toggle that the core flips to have the transmit side empty its FIFO after a slip"

[[crossing]]
scheme = "synchroniser"
from = ["w_sf", "e_sf"]
reason = "signal-fail pins from the framer, asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["*.storage*"]
reason = "FIFO words, read at the local pointer only while the synchronized far pointer shows them written and stable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "*soft_reset_n*", "*.u_rst_*.stage2"]
modes = ["func"]
reason = "the chip reset, the soft resets and each domain's synchronized reset assert at once and release through the far side's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the rst_n pad drives every reset tree and the reset synchronizers' own stages directly, and stays high while patterns shift"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "synthesis leaves each scan flop's SCE and SCD tied low and each chain's tail buffer tied low; the floorplan joins SCE to the scan enable, and after placement the scan stage stitches SCD into eight chains from the head pads to the tail buffers, whose outputs reach the pads only in test mode"

# PROJECT FAULTS
# The four-state simulation (make xcheck) must fail when a control register loses its
# reset value.
[[fault]]
name = "unreset_egress_position"
patch = "tests/faults/unreset_egress_position.patch"
command = "make xcheck"
says = "UNKNOWN in"

# POWER
# Activity over the workload's steady state alone: both rings full, every drop and add
# channel busy and a swap each frame.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
