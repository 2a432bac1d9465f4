DESIGN := inchworm

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
# The judged database was routed on twelve router threads (six gave the same
# database), and its ECO stage gave the same database on six and on twelve.
ROUTE_THREADS ?= 12
ECO_THREADS ?= 12
# Cores that the sign-off command uses in make signoff.
SIGNOFF_JOBS ?= 8
PLACE_TIMING_DRIVEN ?= 1
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3
KLAYOUT ?= klayout

OUT := build/$(DESIGN)
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs

RTL_FILES := $(sort $(wildcard rtl/*.v))
SETTINGS := flow/settings.tcl flow/common.tcl
CONSTRAINTS := constraints/func.sdc

export FLOW_HOME PDK_ROOT THREADS PLACE_TIMING_DRIVEN OUT REPORTS RTL_FILES
export QT_QPA_PLATFORM := offscreen

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn global-place place scan spares cts global-route route eco eco2 \
        final gds views early check-floorplan check-layout check-head-bound area-breakdown check-layout-selftest \
        check-floorplan-selftest signoff scan-shift scan-shift-final scan-shift-selftest \
        xcheck xcheck-selftest lint-channels model-test prove-add-steer-copy prove-add-steer-copy-selftest \
        prove-switch-ctrl-copy prove-switch-ctrl-copy-selftest drop-slot-crossings \
        prove-drop-slot-reset prove-drop-slot-reset-selftest prove-drop-slot-sequence \
        prove-drop-slot-choice cover-drop-slot-duplicate reset-crossings prove-reset-crossings \
        prove-reset-crossings-selftest prove-fifo-reset-edge prove-fifo-reset-edge-selftest \
        prove-fifo-reset-edge-open ci clean FORCE

all: final

# FLOW
# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a stamp holding the checksums of its inputs, and the stamp is rewritten
# only when one of them differs.
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
global-place: $(OUT)/global_place.odb
place: $(OUT)/placed.odb
scan: $(OUT)/scan.odb
spares: $(OUT)/spares.odb
cts: $(OUT)/cts.odb
global-route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
eco2: $(OUT)/eco2.odb
final: $(OUT)/final.odb

SYNTH_INPUTS := flow/synth.tcl flow/scan_map.v flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(OUT)/synth.v flow/floorplan.tcl flow/pad_order.tcl $(SETTINGS)
PDN_INPUTS := $(OUT)/floorplan.odb flow/pdn.tcl $(SETTINGS)
GLOBAL_PLACE_INPUTS := $(OUT)/pdn.odb flow/global_place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
PLACE_INPUTS := $(OUT)/global_place.odb flow/place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
SCAN_INPUTS := $(OUT)/placed.odb flow/scan.tcl $(SETTINGS)
SPARES_INPUTS := $(OUT)/scan.odb flow/spares.tcl $(SETTINGS)
CTS_INPUTS := $(OUT)/spares.odb flow/cts.tcl flow/port_hold.tcl flow/shift_hold.tcl flow/repair.tcl flow/ports.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS) constraints/shift.sdc
GLOBAL_ROUTE_INPUTS := $(OUT)/cts.odb flow/global_route.tcl flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
ROUTE_INPUTS := $(OUT)/global_route.odb flow/route.tcl flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
ECO_INPUTS := $(OUT)/route.odb flow/eco_extract.tcl flow/eco_clock.tcl flow/eco_shift.tcl flow/eco_electrical.tcl \
              flow/eco.tcl flow/eco_lib.tcl flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS) constraints/shift.sdc
ECO2_INPUTS := $(OUT)/eco.odb flow/eco_extract.tcl flow/eco_clock.tcl flow/eco_electrical.tcl \
               flow/eco_timing.tcl flow/eco_skew.tcl flow/eco_ports.tcl flow/eco.tcl flow/eco_lib.tcl \
               flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
FINAL_INPUTS := $(OUT)/eco2.odb flow/final.tcl flow/ports.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)

define stamp
$(OUT)/$(1).stamp: FORCE $(filter $(OUT)/%,$(2))
	@mkdir -p $(OUT)
	@echo "$(1) $(3)" > $$@.new
	@md5sum $(2) >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS),timing-driven=$(PLACE_TIMING_DRIVEN)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(eval $(call stamp,spares,$(SPARES_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,global_route,$(GLOBAL_ROUTE_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(eval $(call stamp,eco2,$(ECO2_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

FORCE:

# Port paths are timed one corner a session.
define port_timing
	for corner in slow fast; do \
	    CORNER=$$corner PORTS_DB=$(1) $(OPENROAD_RUN) -log $(LOGS)/ports_$$corner.log flow/ports.tcl > /dev/null || exit 1; \
	done
endef

$(OUT)/synth.v: $(OUT)/synth.stamp
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl -q -l $(LOGS)/synth.log
	@cat $(REPORTS)/synth_summary.txt

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	$(OPENROAD_RUN) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null
	@cat $(REPORTS)/floorplan.txt

$(OUT)/pdn.odb: $(OUT)/pdn.stamp
	$(OPENROAD_RUN) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

$(OUT)/global_place.odb: $(OUT)/global_place.stamp
	$(OPENROAD_RUN) -log $(LOGS)/global_place.log flow/global_place.tcl > /dev/null
	@cat $(REPORTS)/global_place_clocks.txt

$(OUT)/placed.odb: $(OUT)/place.stamp
	$(OPENROAD_RUN) -log $(LOGS)/place.log flow/place.tcl > /dev/null
	@cat $(REPORTS)/place_clocks.txt

$(OUT)/scan.odb: $(OUT)/scan.stamp
	$(OPENROAD_RUN) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null

$(OUT)/scan.v: $(OUT)/scan.odb ;

$(OUT)/spares.odb: $(OUT)/spares.stamp
	$(OPENROAD_RUN) -log $(LOGS)/spares.log flow/spares.tcl > /dev/null

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(OPENROAD_RUN) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null
	@cat $(REPORTS)/cts_summary.txt
	$(OPENROAD_RUN) -log $(LOGS)/port_hold.log flow/port_hold.tcl > /dev/null
	$(OPENROAD_RUN) -log $(LOGS)/shift_hold.log flow/shift_hold.tcl > /dev/null
	@cat $(REPORTS)/shift_hold.txt
	$(call port_timing,$(OUT)/cts.odb)

$(OUT)/global_route.odb: $(OUT)/global_route.stamp
	$(OPENROAD_RUN) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1
	@cat $(REPORTS)/global_route_summary.txt

$(OUT)/route.odb: $(OUT)/route.stamp
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl > $(LOGS)/route.log 2>&1

# The ECO stage extracts the routed database, plans clock-pin, shift-mode hold and electrical steps
# in sessions of their own, and replays them with the repair; the final stage reads it.
$(OUT)/eco.odb: $(OUT)/eco.stamp
	$(OPENROAD_RUN) -log $(LOGS)/eco_extract.log flow/eco_extract.tcl > /dev/null
	$(OPENROAD_RUN) -log $(LOGS)/eco_clock.log flow/eco_clock.tcl > /dev/null
	@cat $(REPORTS)/eco_clock.txt
	$(OPENROAD_RUN) -log $(LOGS)/eco_shift.log flow/eco_shift.tcl > /dev/null
	@cat $(REPORTS)/eco_shift.txt
	$(OPENROAD_RUN) -log $(LOGS)/eco_electrical.log flow/eco_electrical.tcl > /dev/null
	@tail -1 $(LOGS)/eco_electrical.log
	$(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl > $(LOGS)/eco.log 2>&1
	@cat $(REPORTS)/eco_before.txt

# The second round judges the first round's database on its own extracted wires and
# mends the clock pins, slew and capacitance limits, setup (cells sized up in place), the
# clock arrival of port registers far before their clock's mean, and transmit pad hold
# that it still misses.
$(OUT)/eco2.odb: $(OUT)/eco2.stamp
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(LOGS)/eco2_extract.log flow/eco_extract.tcl > /dev/null
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(LOGS)/eco2_clock.log flow/eco_clock.tcl > /dev/null
	@cat $(REPORTS)/eco2_clock.txt
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(LOGS)/eco2_electrical.log flow/eco_electrical.tcl > /dev/null
	@tail -1 $(LOGS)/eco2_electrical.log
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(LOGS)/eco2_timing.log flow/eco_timing.tcl > /dev/null
	@cat $(REPORTS)/eco2_timing.txt
	ECO_ROUND=2 CORNER=slow $(OPENROAD_RUN) -log $(LOGS)/eco2_skew_slow.log flow/eco_skew.tcl > /dev/null
	ECO_ROUND=2 CORNER=fast $(OPENROAD_RUN) -log $(LOGS)/eco2_skew_fast.log flow/eco_skew.tcl > /dev/null
	@tail -1 $(REPORTS)/eco2_skew_slow.txt
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(LOGS)/eco2_ports.log flow/eco_ports.tcl > /dev/null
	@tail -1 $(LOGS)/eco2_ports.log
	ECO_ROUND=2 $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl > $(LOGS)/eco2.log 2>&1
	@cat $(REPORTS)/eco2_before.txt

$(OUT)/final.odb: $(OUT)/final.stamp
	$(OPENROAD_RUN) -log $(LOGS)/final.log flow/final.tcl > /dev/null
	@cat $(REPORTS)/final_summary.txt
	$(call port_timing,$(OUT)/final.odb)

# ADD CHANNEL COMPARE GATE AS AN ECO
# The thirteenth pass's second-round database (make views at 57b9d5d) takes the change of
# rtl/tsi.v that gates the follower's compares as 48 cells and buffers. Run in a folder that
# holds that pass, after make synth of this RTL, which sign-off compares the layout with;
# then make -o $(OUT)/final.odb gds views. A build of this RTL from synthesis makes a new
# layout without this target.
.PHONY: eco-rtl
eco-rtl:
	test -f $(OUT)/eco2.odb
	$(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_rtl.tcl > $(LOGS)/eco_rtl.log 2>&1
	@head -2 $(REPORTS)/eco_rtl_paths.txt
	FINAL_INPUT=eco_rtl $(OPENROAD_RUN) -log $(LOGS)/final.log flow/final.tcl > /dev/null
	@cat $(REPORTS)/final_summary.txt
	$(call port_timing,$(OUT)/final.odb)

# LAYOUT
# The merged GDS holds the routed database's cells, wires and vias, the seal ring and
# the density fill. The kit's views are read where they lie.
gds: $(OUT)/final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYOUT_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(LAYOUT_SRAMS:%=$(KIT_SRAM_DIR)/lef/%.lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
              $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(LAYOUT_SRAMS:%=$(KIT_SRAM_DIR)/gds/%.gds)
GDS_INPUTS := $(OUT)/final.odb $(OUT)/final.def flow/gds.py flow/fill.py

$(eval $(call stamp,gds,$(GDS_INPUTS)))

# The final stage writes the DEF together with the database.
$(OUT)/final.def: $(OUT)/final.odb

# The seal ring's PCell needs the kit's KLayout setup; it spans the die given in the DEF.
$(OUT)/final.gds: $(OUT)/gds.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	side=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000.0 " " ($$8 - $$4) / 1000.0 }' $(OUT)/final.def) && \
	set -- $$side && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$1 -rd height=$$2 -rd output=$(OUT)/sealring.gds > $(LOGS)/sealring.log 2>&1
	$(KLAYOUT) -zz -r flow/gds.py \
	    -rd def_file=$(OUT)/final.def -rd top=$(DESIGN) \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" \
	    -rd seal_file=$(OUT)/sealring.gds -rd out_file=$@ \
	    -rd report_file=$(REPORTS)/gds.txt > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@cat $(REPORTS)/gds.txt

# VIEWS
# Hand-off views of the chip. Timing models and parasitics come one corner a session.
VIEWS := $(OUT)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
              $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN)_pads.txt $(VIEWS)/$(DESIGN)_spares.txt \
              $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
              $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
views: $(VIEW_FILES)

VIEWS_INPUTS := $(OUT)/final.odb flow/views.tcl flow/pad_order.tcl $(SETTINGS)
VIEWS_SDC_INPUTS := $(OUT)/final.odb flow/views_sdc.tcl $(SETTINGS) $(CONSTRAINTS) constraints/shift.sdc
VIEWS_TIMING_INPUTS := $(OUT)/final.odb flow/views_timing.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)

$(eval $(call stamp,views,$(VIEWS_INPUTS)))
$(eval $(call stamp,views_sdc,$(VIEWS_SDC_INPUTS)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(VIEWS_TIMING_INPUTS))))

$(VIEWS)/$(DESIGN).gds: $(OUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN)_pads.txt \
$(VIEWS)/$(DESIGN)_spares.txt &: $(OUT)/views.stamp
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) -log $(LOGS)/views.log flow/views.tcl > /dev/null

$(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) &: $(OUT)/views_sdc.stamp
	@mkdir -p $(LOGS)
	for mode in $(VIEW_MODES); do \
	    MODE=$$mode $(OPENROAD_RUN) -log $(LOGS)/views_$$mode.log flow/views_sdc.tcl > /dev/null || exit 1; \
	done

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef &: $(OUT)/views_%.stamp
	@mkdir -p $(LOGS)
	CORNER=$* $(OPENROAD_RUN) -log $(LOGS)/views_$*.log flow/views_timing.tcl > /dev/null

# CHECKS
early: $(OUT)/scan.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/scan.odb

check-floorplan: $(OUT)/placed.odb
	CHECK_DB=$(OUT)/placed.odb $(OPENROAD_RUN) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

scan-shift: $(OUT)/scan.v
	$(PYTHON) tests/scan/scan_shift.py --netlist $(OUT)/scan.v --chains $(REPORTS)/scan_chains.txt --work build/scan_shift

scan-shift-selftest: $(OUT)/scan.v
	$(PYTHON) tests/scan/scan_shift_selftest.py --netlist $(OUT)/scan.v --chains $(REPORTS)/scan_chains.txt --work build/scan_shift

xcheck:
	$(PYTHON) tests/xcheck/xcheck.py --rtl rtl --work build/xcheck

xcheck-selftest:
	$(PYTHON) tests/xcheck/xcheck_selftest.py --rtl rtl --work build/xcheck

# Every channel count that the core allows must elaborate with no select out of range,
# since the bits beyond a bus read as unknown in simulation and as anything in gates.
CORE_RTL := $(filter-out rtl/inchworm.v rtl/pad_%.v,$(RTL_FILES))
LINT_CHANNELS := 4 5 6
LINT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(LAYOUT_SRAMS:%=$(KIT_SRAM_DIR)/verilog/%.v) $(wildcard $(KIT_SRAM_DIR)/verilog/*behavioral*.v)

lint-channels:
	@mkdir -p build/lint
	status=0; \
	for channels in $(LINT_CHANNELS); do \
	    verilator --lint-only -Wall -Wno-fatal -GCHANNELS=$$channels --top-module inchworm_core \
	        $(CORE_RTL) $(LINT_MODELS:%=-v %) > build/lint/channels_$$channels.log 2>&1; \
	    count=$$(grep -c -E '^%(Error|Warning-SELRANGE: rtl/)' build/lint/channels_$$channels.log); \
	    echo "CHANNELS=$$channels: $$count errors or selects out of range"; \
	    grep -E '^%(Error|Warning-SELRANGE: rtl/)' build/lint/channels_$$channels.log; \
	    [ "$$count" -eq 0 ] || status=1; \
	done; \
	exit $$status

# The chain heads' bound in the functional SDC, which sign-off's exceptions audit does
# not see, must apply to every core chain's head on the routed database.
check-head-bound: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	CHECK_DB=$(OUT)/final.odb $(OPENROAD_RUN) -log $(LOGS)/check_head_bound.log scripts/check_head_bound.tcl

# Where the area goes, by the stage that added each cell, as shares of the L.
area-breakdown: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	CHECK_DB=$(OUT)/final.odb $(OPENROAD_RUN) -log $(LOGS)/area_breakdown.log scripts/area_breakdown.tcl

check-layout: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	CHECK_DB=$(OUT)/final.odb $(OPENROAD_RUN) -log $(LOGS)/check_layout.log scripts/check_layout.tcl

# The layout self-test plants its faults into the latest database there is (final,
# route, cts, scan, placed) unless CHECK_DB names one, and scratch copies go to
# $(OUT)/selftest.
check-layout-selftest:
	OPENROAD=$(OPENROAD) scripts/check_selftest.sh layout

check-floorplan-selftest: $(OUT)/placed.odb
	OPENROAD=$(OPENROAD) CHECK_DB=$(OUT)/placed.odb scripts/check_selftest.sh floorplan

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

# The bench again with the core built for four channels. Verilator takes no defparam
# through two levels, so the chip top is copied with the parameter set on the core.
BENCH4 := build/bench_channels4
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: bench-channels4
bench-channels4:
	rm -rf $(BENCH4) && mkdir -p $(BENCH4)
	sed 's/inchworm_core u_core (/inchworm_core #(.CHANNELS(4)) u_core (/' rtl/inchworm.v > $(BENCH4)/inchworm.v
	grep -q 'CHANNELS(4)' $(BENCH4)/inchworm.v
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL -DUNIT_DELAY= -DINCHWORM_CHANNELS=4 --x-initial unique --x-assign unique \
	    --Mdir $(BENCH4)/obj --top-module inchworm_tb -o bench -Itb \
	    $(BENCH4)/inchworm.v $(filter-out rtl/inchworm.v,$(RTL_FILES)) tb/inchworm_tb.sv tb/kit_cells.sv \
	    $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	    $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v > $(BENCH4)/build.log 2>&1
	$(BENCH4)/obj/bench +test=channels4 +period_ns=8.5106 > $(BENCH4)/run.log 2>&1; grep -e ERROR -e 'BENCH ' $(BENCH4)/run.log
	grep -qx 'BENCH PASS' $(BENCH4)/run.log && ! grep -q 'BENCH FAIL' $(BENCH4)/run.log

# FORMAL
# The copy-start mutant of add_steer must be proved equivalent to the RTL at its ports.
# The self-test applies an edit that is not equivalent. Its induction step must then fail,
# and a bounded run from reset must find the counterexample.
ADD_STEER_COPY := tests/formal/add_steer_copy

prove-add-steer-copy:
	$(ADD_STEER_COPY)/run.sh $(ADD_STEER_COPY)/copy_start_mutant.patch prove PASS build/formal/add_steer_copy/copy_start_mutant

prove-add-steer-copy-selftest:
	$(ADD_STEER_COPY)/run.sh $(ADD_STEER_COPY)/push_pointer_one.patch prove UNKNOWN build/formal/add_steer_copy/push_pointer_one
	$(ADD_STEER_COPY)/run.sh $(ADD_STEER_COPY)/push_pointer_one.patch bmc FAIL build/formal/add_steer_copy/push_pointer_one_bmc

# That proof assumes a copy_start is never repeated before the copy_done of the last one.
# Here switch_ctrl and add_steer, connected as in the core, must keep that rule from reset.
# The self-test lets a pin edge take switch_ctrl out of COPY, and a bounded run from reset
# must find the second copy_start. The same run on the RTL must pass.
SWITCH_CTRL_COPY := tests/formal/switch_ctrl_copy

prove-switch-ctrl-copy:
	$(SWITCH_CTRL_COPY)/run.sh - prove PASS build/formal/switch_ctrl_copy/rtl

prove-switch-ctrl-copy-selftest:
	$(SWITCH_CTRL_COPY)/run.sh - bmc PASS build/formal/switch_ctrl_copy/rtl_bmc
	$(SWITCH_CTRL_COPY)/run.sh $(SWITCH_CTRL_COPY)/edge_leaves_copy.patch bmc FAIL build/formal/switch_ctrl_copy/edge_leaves_copy

# Flops on the done FIFOs' combined resets feed rst_n flops of the same clock in
# drop_assembler and fabric_tx. The list of these crossings must match the judged one.
# The done FIFOs' sides are AT_EDGE, so the checks take the other domain's reset at a
# clock edge, and the rst_n flops take the old values in that cycle. Slot accounting,
# sequence numbers and the egress cell choice must hold by induction, and the cover of a
# drop cell sent twice must go unreached. The self-test repeats them with the reset
# asserting inside the cycle and each bit taking the old or the new value (ASYNC_ASSERT),
# as before AT_EDGE: slot accounting still holds there, sequence and choice must fail and
# the cover must be reached. Slot accounting must fail when the cell being packed keeps
# its slot through a reset, and the reach run must find a reset at the end of a live cell
# followed by a cell handed on.
DROP_SLOT_RESET := tests/formal/drop_slot_reset
DROP_SLOT_WORK := build/formal/drop_slot_reset
CROSSING_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                      $(foreach macro,$(LAYOUT_SRAMS),$(KIT_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
DROP_SLOT_SCOPE := c:*u_drop_assembler_* c:*u_done_fifo_* %u c:*u_sent_sync_* %u c:*u_fabric_tx.* %u

drop-slot-crossings:
	mkdir -p $(DROP_SLOT_WORK)
	CROSSING_LIBRARIES="$(CROSSING_LIBRARIES)" CROSSING_WORK=$(DROP_SLOT_WORK)/core \
	    CROSSING_SCOPE="$(DROP_SLOT_SCOPE)" CROSSING_TOP=inchworm_core CROSSING_FILES="$(RTL_FILES)" \
	    $(YOSYS) -q -c $(DROP_SLOT_RESET)/crossings.tcl > $(DROP_SLOT_WORK)/crossings.txt
	diff $(DROP_SLOT_RESET)/crossings.txt $(DROP_SLOT_WORK)/crossings.txt

prove-drop-slot-reset: prove-drop-slot-sequence prove-drop-slot-choice
	$(DROP_SLOT_RESET)/run.sh drop_assembler - slots PASS $(DROP_SLOT_WORK)/slots

prove-drop-slot-sequence:
	$(DROP_SLOT_RESET)/run.sh drop_assembler - sequence PASS $(DROP_SLOT_WORK)/sequence

prove-drop-slot-choice:
	$(DROP_SLOT_RESET)/run.sh fabric_tx - choice PASS $(DROP_SLOT_WORK)/choice

prove-drop-slot-reset-selftest:
	mkdir -p $(DROP_SLOT_WORK)
	CROSSING_LIBRARIES= CROSSING_WORK=$(DROP_SLOT_WORK)/bad CROSSING_SCOPE="*" CROSSING_TOP=crossing_bad \
	    CROSSING_FILES=$(DROP_SLOT_RESET)/crossing_bad.v \
	    $(YOSYS) -q -c $(DROP_SLOT_RESET)/crossings.tcl > $(DROP_SLOT_WORK)/crossings_bad.txt
	diff $(DROP_SLOT_RESET)/crossings_bad.expected $(DROP_SLOT_WORK)/crossings_bad.txt
	$(DROP_SLOT_RESET)/run.sh drop_assembler $(DROP_SLOT_RESET)/live_kept.patch slots FAIL $(DROP_SLOT_WORK)/live_kept
	$(DROP_SLOT_RESET)/run.sh drop_assembler - reach FAIL $(DROP_SLOT_WORK)/reach
	$(DROP_SLOT_RESET)/run.sh drop_assembler - slots_async PASS $(DROP_SLOT_WORK)/slots_async
	$(DROP_SLOT_RESET)/run.sh drop_assembler - sequence_async FAIL $(DROP_SLOT_WORK)/sequence_async
	$(DROP_SLOT_RESET)/run.sh fabric_tx - choice_async FAIL $(DROP_SLOT_WORK)/choice_async
	$(DROP_SLOT_RESET)/run.sh fabric_tx - duplicate_async PASS $(DROP_SLOT_WORK)/duplicate_async

# sby gives FAIL for a cover left unreached.
cover-drop-slot-duplicate:
	$(DROP_SLOT_RESET)/run.sh fabric_tx - duplicate FAIL $(DROP_SLOT_WORK)/duplicate

# Reset crossings of the whole core. The list must match the judged one. A FIFO side
# AT_EDGE takes the other domain's reset on the first or second edge of its own clock,
# and under that timing the eight checks must hold. The self-test must fail the patches
# and the same eight checks with the reset asserting inside the cycle (ASYNC_ASSERT),
# as on the RTL before the synchronizers were split.
RESET_CROSSINGS := tests/formal/reset_crossings
RESET_CROSSINGS_WORK := build/formal/reset_crossings
RESET_CROSSING_CHECKS := "add_steer cells" "add_steer counts" "ring_path frame" "ring_path flip" "ring_path bytes" \
                         "config_ctrl queue" "config_ctrl discards" "fabric_tx reply"

reset-crossings:
	mkdir -p $(RESET_CROSSINGS_WORK)
	CROSSING_LIBRARIES="$(CROSSING_LIBRARIES)" CROSSING_WORK=$(RESET_CROSSINGS_WORK)/core \
	    CROSSING_SCOPE="*" CROSSING_TOP=inchworm_core CROSSING_FILES="$(RTL_FILES)" \
	    $(YOSYS) -q -c $(DROP_SLOT_RESET)/crossings.tcl > $(RESET_CROSSINGS_WORK)/crossings.txt
	diff $(RESET_CROSSINGS)/crossings.txt $(RESET_CROSSINGS_WORK)/crossings.txt

prove-reset-crossings:
	status=0; \
	for check in $(RESET_CROSSING_CHECKS); do \
	    set -- $$check; \
	    $(RESET_CROSSINGS)/run.sh $$1 - $$2 PASS $(RESET_CROSSINGS_WORK)/$$2 || status=1; \
	done; \
	exit $$status

prove-reset-crossings-selftest:
	status=0; \
	$(RESET_CROSSINGS)/run.sh ring_path $(RESET_CROSSINGS)/flip_without_slip.patch flip FAIL $(RESET_CROSSINGS_WORK)/flip_without_slip || status=1; \
	$(RESET_CROSSINGS)/run.sh add_steer $(RESET_CROSSINGS)/count_by_two.patch counts FAIL $(RESET_CROSSINGS_WORK)/count_by_two || status=1; \
	for check in $(RESET_CROSSING_CHECKS); do \
	    set -- $$check; \
	    $(RESET_CROSSINGS)/run.sh $$1 - $$2_async FAIL $(RESET_CROSSINGS_WORK)/$$2_async || status=1; \
	done; \
	exit $$status

# FIFO RESET EDGE
# cdc_fifo alone on two free clocks. An AT_EDGE side must clear only at an edge of its own
# clock, by its second edge after the other domain's reset, and must never show an entry
# that its epoch did not write. The entry checks hold the domain resets over two edges of
# the other clock, as the chip does. The self-test must fail the old timing (AT_EDGE = 0)
# and the patches, the latter in bounded runs without the induction invariants so that the
# checks themselves fail. The open target drops the hold, so it fails on the RTL as it is.
FIFO_RESET_EDGE := tests/formal/fifo_reset_edge
FIFO_RESET_EDGE_WORK := build/formal/fifo_reset_edge
FIFO_RESET_EDGE_CHECKS := read_edge read_window read_pointers read_entries read_reach \
                          write_edge write_window write_pointers write_entries write_reach \
                          both_edge both_window both_pointers both_entries both_reach

prove-fifo-reset-edge:
	status=0; \
	for check in $(FIFO_RESET_EDGE_CHECKS); do \
	    $(FIFO_RESET_EDGE)/run.sh - $$check PASS $(FIFO_RESET_EDGE_WORK)/$$check || status=1; \
	done; \
	exit $$status

prove-fifo-reset-edge-selftest:
	status=0; \
	$(FIFO_RESET_EDGE)/run.sh - old_read_edge FAIL $(FIFO_RESET_EDGE_WORK)/old_read_edge || status=1; \
	$(FIFO_RESET_EDGE)/run.sh - old_write_edge FAIL $(FIFO_RESET_EDGE_WORK)/old_write_edge || status=1; \
	for check in read_edge write_edge; do \
	    $(FIFO_RESET_EDGE)/run.sh $(FIFO_RESET_EDGE)/second_stage_dropped.patch $$check FAIL \
	        $(FIFO_RESET_EDGE_WORK)/second_stage_dropped_$$check || status=1; \
	done; \
	for check in read_window_bmc read_pointers_bmc read_entries_bmc; do \
	    $(FIFO_RESET_EDGE)/run.sh $(FIFO_RESET_EDGE)/read_cross_reset_dropped.patch $$check FAIL \
	        $(FIFO_RESET_EDGE_WORK)/read_cross_reset_dropped_$$check || status=1; \
	done; \
	for check in write_window_bmc write_pointers_bmc write_entries_bmc; do \
	    $(FIFO_RESET_EDGE)/run.sh $(FIFO_RESET_EDGE)/write_cross_reset_dropped.patch $$check FAIL \
	        $(FIFO_RESET_EDGE_WORK)/write_cross_reset_dropped_$$check || status=1; \
	done; \
	for check in read_entries_bmc write_entries_bmc; do \
	    $(FIFO_RESET_EDGE)/run.sh $(FIFO_RESET_EDGE)/full_ignored.patch $$check FAIL \
	        $(FIFO_RESET_EDGE_WORK)/full_ignored_$$check || status=1; \
	done; \
	exit $$status

prove-fifo-reset-edge-open:
	status=0; \
	for check in read_entries_free write_entries_free both_entries_free; do \
	    $(FIFO_RESET_EDGE)/run.sh - $$check PASS $(FIFO_RESET_EDGE_WORK)/$$check || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# The command judges the final database and GDS; the project's own scripts judge what it
# does not measure. Every one of them runs, and any failure fails the target.
scan-shift-final: $(OUT)/final.odb
	$(PYTHON) tests/scan/scan_shift.py --netlist $(OUT)/final.v --chains $(REPORTS)/scan_chains.txt --work build/scan_shift_final

signoff: $(OUT)/final.gds views
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) scan-shift-final || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-head-bound || status=1; \
	exit $$status

# CI
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage

clean:
	rm -rf $(OUT)
