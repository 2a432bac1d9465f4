DESIGN := inchworm

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
ROUTE_THREADS ?= 8
PLACE_TIMING_DRIVEN ?= 1
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

OUT := build/$(DESIGN)
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs

RTL_FILES := $(sort $(wildcard rtl/*.v))
SETTINGS := flow/settings.tcl flow/common.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc

export FLOW_HOME PDK_ROOT THREADS PLACE_TIMING_DRIVEN OUT REPORTS RTL_FILES
export QT_QPA_PLATFORM := offscreen

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn global-place place scan spares cts global-route route \
        final early check-floorplan scan-shift scan-shift-selftest xcheck xcheck-selftest \
        model-test ci clean FORCE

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
final: $(OUT)/final.odb

SYNTH_INPUTS := flow/synth.tcl flow/scan_map.v flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(OUT)/synth.v flow/floorplan.tcl flow/pad_order.tcl $(SETTINGS)
PDN_INPUTS := $(OUT)/floorplan.odb flow/pdn.tcl $(SETTINGS)
GLOBAL_PLACE_INPUTS := $(OUT)/pdn.odb flow/global_place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
PLACE_INPUTS := $(OUT)/global_place.odb flow/place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
SCAN_INPUTS := $(OUT)/placed.odb flow/scan.tcl $(SETTINGS)
SPARES_INPUTS := $(OUT)/scan.odb flow/spares.tcl $(SETTINGS)
CTS_INPUTS := $(OUT)/spares.odb flow/cts.tcl flow/port_hold.tcl flow/repair.tcl flow/ports.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
GLOBAL_ROUTE_INPUTS := $(OUT)/cts.odb flow/global_route.tcl flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
ROUTE_INPUTS := $(OUT)/global_route.odb flow/route.tcl flow/repair.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
FINAL_INPUTS := $(OUT)/route.odb flow/final.tcl flow/ports.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)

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
	$(call port_timing,$(OUT)/cts.odb)

$(OUT)/global_route.odb: $(OUT)/global_route.stamp
	$(OPENROAD_RUN) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1
	@cat $(REPORTS)/global_route_summary.txt

$(OUT)/route.odb: $(OUT)/route.stamp
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl > $(LOGS)/route.log 2>&1

$(OUT)/final.odb: $(OUT)/final.stamp
	$(OPENROAD_RUN) -log $(LOGS)/final.log flow/final.tcl > /dev/null
	@cat $(REPORTS)/final_summary.txt
	$(call port_timing,$(OUT)/final.odb)

# CHECKS
early: $(OUT)/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/placed.odb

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

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

# CI
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage

clean:
	rm -rf $(OUT)
