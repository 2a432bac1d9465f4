DESIGN := inchworm

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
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

.PHONY: all synth floorplan pdn global-place place early check-floorplan model-test \
        ci clean FORCE

all: place

# FLOW
# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a stamp holding the checksums of its inputs, and the stamp is rewritten
# only when one of them differs.
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
global-place: $(OUT)/global_place.odb
place: $(OUT)/placed.odb

SYNTH_INPUTS := flow/synth.tcl flow/scan_map.v flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(OUT)/synth.v flow/floorplan.tcl flow/pad_order.tcl $(SETTINGS)
PDN_INPUTS := $(OUT)/floorplan.odb flow/pdn.tcl $(SETTINGS)
GLOBAL_PLACE_INPUTS := $(OUT)/pdn.odb flow/global_place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
PLACE_INPUTS := $(OUT)/global_place.odb flow/place.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)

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

FORCE:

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

# CHECKS
early: $(OUT)/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/placed.odb

check-floorplan: $(OUT)/placed.odb
	CHECK_DB=$(OUT)/placed.odb $(OPENROAD_RUN) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

# CI
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants

clean:
	rm -rf $(OUT)
