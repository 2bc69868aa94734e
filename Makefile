FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/ridgway_mag
export FLOW_HOME BUILD_DIR

OPENROAD := openroad -no_init -exit
YOSYS := yosys
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ridgway_mag.toml

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# STAGE INPUTS
# Each stage is redone when the content of its inputs changes, whatever the
# files' dates. The stamp holds their hash and is rewritten only on a change.
COMMON := flow/config.tcl flow/scripts/tech.tcl design.json
INPUTS_synth := $(COMMON) flow/scripts/synth.tcl $(RTL)
INPUTS_floorplan := $(COMMON) flow/scripts/floorplan.tcl flow/constraints/func.sdc
INPUTS_macros := $(COMMON) flow/scripts/macros.tcl
INPUTS_pins := $(COMMON) flow/scripts/pins.tcl
INPUTS_pdn := $(COMMON) flow/scripts/pdn.tcl
INPUTS_taps := $(COMMON) flow/scripts/taps.tcl
INPUTS_scan := $(COMMON) flow/scripts/scan.tcl
INPUTS_place_global := $(COMMON) flow/scripts/place_global.tcl flow/constraints/func.sdc
INPUTS_place_detail := $(COMMON) flow/scripts/place_detail.tcl flow/scripts/spares.tcl flow/constraints/func.sdc
INPUTS_report := $(COMMON) flow/scripts/report_timing.tcl flow/constraints/func.sdc

$(BUILD_DIR)/%.hash: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define run_openroad
	@echo "$(1)"
	@STAGE=$(2) $(OPENROAD) flow/scripts/$(1).tcl > $(BUILD_DIR)/logs/$(1)$(if $(2),_$(2)).log 2>&1 || \
	    (tail -30 $(BUILD_DIR)/logs/$(1)$(if $(2),_$(2)).log; exit 1)
endef

# STAGES
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.hash
	@echo synth
	@$(YOSYS) -c flow/scripts/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -30 $(BUILD_DIR)/logs/synth.log; exit 1)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.hash $(BUILD_DIR)/1_synth.v
	$(call run_openroad,floorplan)

$(BUILD_DIR)/3_macros.odb: $(BUILD_DIR)/macros.hash $(BUILD_DIR)/2_floorplan.odb
	$(call run_openroad,macros)

$(BUILD_DIR)/4_pins.odb: $(BUILD_DIR)/pins.hash $(BUILD_DIR)/3_macros.odb
	$(call run_openroad,pins)

$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/pdn.hash $(BUILD_DIR)/4_pins.odb
	$(call run_openroad,pdn)

$(BUILD_DIR)/6_taps.odb: $(BUILD_DIR)/taps.hash $(BUILD_DIR)/5_pdn.odb
	$(call run_openroad,taps)

$(BUILD_DIR)/7_scan.odb: $(BUILD_DIR)/scan.hash $(BUILD_DIR)/6_taps.odb
	$(call run_openroad,scan)

$(BUILD_DIR)/8_place_global.odb: $(BUILD_DIR)/place_global.hash $(BUILD_DIR)/7_scan.odb
	$(call run_openroad,place_global)

$(BUILD_DIR)/9_place_detail.odb: $(BUILD_DIR)/place_detail.hash $(BUILD_DIR)/8_place_global.odb
	$(call run_openroad,place_detail)

$(BUILD_DIR)/reports/timing_%.txt: $(BUILD_DIR)/report.hash $(BUILD_DIR)/%.odb
	$(call run_openroad,report_timing,$*)
	@head -12 $@

.PHONY: synth floorplan macros pins pdn taps scan place_global place report report-global
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
macros: $(BUILD_DIR)/3_macros.odb
pins: $(BUILD_DIR)/4_pins.odb
pdn: $(BUILD_DIR)/5_pdn.odb
taps: $(BUILD_DIR)/6_taps.odb
scan: $(BUILD_DIR)/7_scan.odb
place_global: $(BUILD_DIR)/8_place_global.odb
place: $(BUILD_DIR)/9_place_detail.odb
report-global: $(BUILD_DIR)/reports/timing_8_place_global.txt
report: $(BUILD_DIR)/reports/timing_9_place_detail.txt

# PLACED CHECKS
.PHONY: check-floorplan check-floorplan-placed check-floorplan-bad early
define check_floorplan
	@PLACED_ODB=$(1) PLACEMENT=$(2) FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan_$(2).log 2>&1; status=$$?; \
	    grep -E '^(FAIL|PASSED|FAILED|note)' $(BUILD_DIR)/logs/check_floorplan_$(2).log; exit $$status
endef

check-floorplan: $(BUILD_DIR)/8_place_global.odb $(BUILD_DIR)/2_floorplan.odb
	$(call check_floorplan,$<,global)

check-floorplan-placed: $(BUILD_DIR)/9_place_detail.odb $(BUILD_DIR)/2_floorplan.odb
	$(call check_floorplan,$<,detail)

# The check must reject a placed design with a rotated macro, a port on the
# wrong edge, a macro off the site grid and an unconnected supply pin.
check-floorplan-bad: $(BUILD_DIR)/8_place_global.odb $(BUILD_DIR)/2_floorplan.odb
	@PLACED_ODB=$< BAD_ODB=$(BUILD_DIR)/check_floorplan_bad.odb $(OPENROAD) tests/cases/check_floorplan_bad.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan_bad_make.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/check_floorplan_bad_make.log; exit 1)
	@PLACED_ODB=$(BUILD_DIR)/check_floorplan_bad.odb PLACEMENT=global FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "check_floorplan passed a bad layout"; exit 1; fi
	@for expected in 'orientation R180' 'expected the west edge' 'x on the site grid' 'supply pin'; do \
	    grep -q "^FAIL.*$$expected" $(BUILD_DIR)/logs/check_floorplan_bad.log || \
	        { echo "check_floorplan missed: $$expected"; exit 1; }; done
	@echo "check_floorplan rejects the bad layout"

early: $(BUILD_DIR)/8_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# PICTURE
.PHONY: picture
picture: runs/placed.png
runs/placed.png: $(BUILD_DIR)/9_place_detail.odb flow/scripts/picture.tcl flow/scripts/picture.py
	$(call run_openroad,picture,9_place_detail)
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD_DIR)/9_place_detail.def $(BUILD_DIR)/9_place_detail.lefs $@

# CI
.PHONY: ci-flow test
ci-flow: report-global check-floorplan check-floorplan-bad early

# The README's test command, run by CI on every landing.
test: test-bench ci-flow check-withdrawn check-withdrawn-bad

.PHONY: test-bench check-withdrawn check-withdrawn-final check-withdrawn-bad
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# WITHDRAWN SHAPE
check-withdrawn: $(BUILD_DIR)/1_synth.v
	tclsh flow/scripts/lef_list.tcl > $(BUILD_DIR)/flow.lefs
	tclsh scripts/check_withdrawn.tcl $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/flow.lefs

# The routed views must exist here, so a missing GDS fails instead of being skipped.
check-withdrawn-final: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.gds
	tclsh flow/scripts/lef_list.tcl > $(BUILD_DIR)/flow.lefs
	tclsh scripts/check_withdrawn.tcl $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/flow.lefs \
	    $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds

check-withdrawn-bad:
	@if tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_netlist.v > /dev/null; then \
	    echo "check_withdrawn passed a netlist that names the withdrawn macro"; exit 1; fi
	@echo "check_withdrawn rejects a netlist that names the withdrawn macro"

.PHONY: FORCE
FORCE:

include flow/backend.mk
include scripts/checks.mk
include formal/formal.mk
