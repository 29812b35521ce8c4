# cec_engine build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
export FLOW_DIR DESIGN_JSON

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c
STAMPS := $(FLOW_DIR)/stamps
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/boundary.sdc
SETUP := flow/setup.tcl flow/layer_rc.tcl

# Run a stage when the content of its inputs changes
# $(1) stage, $(2) input files, $(3) output, $(4) command. The stamp holds a
# SHA-256 of every input's content (not its name, so that a build folder may
# move) and of the tool versions, and each stage takes the stamp of the stage
# before it as an input.
define stage
	@mkdir -p $(STAMPS) $(FLOW_DIR)/reports
	@for input in $(2); do \
	    [[ -f $$input ]] || { echo "$(1): input $$input is missing" >&2; exit 1; }; \
	done
	@hash=$$( { for input in $(2); do sha256sum < $$input; done; yosys -V; openroad -version; } | sha256sum | cut -c1-64 ); \
	if [[ -f $(3) && -f $(STAMPS)/$(1).sha256 && "$$(cat $(STAMPS)/$(1).sha256)" == "$$hash" ]]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(STAMPS)/$(1).sha256; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    $(4) 2>&1 | tee $(FLOW_DIR)/$(1).log; \
	    echo "$$hash" > $(STAMPS)/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan scan pdn place report ci-flow \
        check-constraints check-constraints-fails check-floorplan check-floorplan-fails \
        signoff sim bench

all: report

# Flow stages

# Synthesis reads only the source list of the design description, so its stamp takes that list
# alone: a change to the testbench runs there leaves the layout's stages kept.
SYNTH_FILES := $(FLOW_DIR)/stamps/design_files.json

.PHONY: $(SYNTH_FILES)
$(SYNTH_FILES):
	@mkdir -p $(STAMPS)
	@jq '.files' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(SYNTH_FILES)
	$(call stage,synth,$(SETUP) flow/synth.tcl flow/abc_delay.script $(SYNTH_FILES) $(RTL_FILES),$(FLOW_DIR)/1_synth.v,$(YOSYS) flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth.sha256 $(SETUP) flow/floorplan.tcl flow/pins.tcl,$(FLOW_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(STAMPS)/floorplan.sha256 $(SETUP) flow/scan.tcl $(SDC_FILES),$(FLOW_DIR)/3_scan.odb,$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(STAMPS)/scan.sha256 $(SETUP) flow/pdn.tcl $(SDC_FILES),$(FLOW_DIR)/4_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(STAMPS)/pdn.sha256 $(SETUP) flow/place.tcl flow/pins.tcl $(SDC_FILES),$(FLOW_DIR)/5_place.odb,$(OPENROAD) flow/place.tcl)

report: place
	$(call stage,report,$(STAMPS)/place.sha256 $(SETUP) flow/report_place.tcl $(SDC_FILES),$(FLOW_DIR)/place.png,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl)

# Checks on the placed design

# Read each mode's constraints on the placed design, and fail on setup findings or on any name that matches nothing
check-constraints: place
	@for mode in func shift; do \
	    echo "check-constraints: $$mode"; \
	    MODE=$$mode $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(FLOW_DIR)/check_constraints_$$mode.log; \
	    if grep -E "STA-[0-9]+.*(not found|matches nothing)" $(FLOW_DIR)/check_constraints_$$mode.log; then \
	        echo "check-constraints: $$mode constraints name objects that do not exist" >&2; \
	        exit 1; \
	    fi; \
	done

# Show the constraint check failing on a copy of the func constraints without the shot output delays
check-constraints-fails: place
	grep -v 'shot_out_valid shot_out_data' constraints/func.sdc > $(FLOW_DIR)/func_without_outputs.sdc
	if MODE=func SDC_OVERRIDE=$(FLOW_DIR)/func_without_outputs.sdc $(OPENROAD) flow/check_constraints.tcl \
	        > $(FLOW_DIR)/check_constraints_fails.log 2>&1; then \
	    echo "check-constraints-fails: the check passed constraints without output delays" >&2; \
	    exit 1; \
	fi
	grep "check_constraints: func mode has" $(FLOW_DIR)/check_constraints_fails.log
	@echo "check-constraints-fails: the check failed on the damaged constraints, as it should"

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# Show the floorplan check failing on a copy with one SRAM turned and one pin moved north
check-floorplan-fails: place
	rm -rf /tmp/cec_engine_bad_floorplan
	mkdir -p /tmp/cec_engine_bad_floorplan
	cp $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_scan.odb /tmp/cec_engine_bad_floorplan/
	BAD_DIR=/tmp/cec_engine_bad_floorplan $(OPENROAD) scripts/make_bad_floorplan.tcl
	if FLOW_DIR=/tmp/cec_engine_bad_floorplan $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-fails: the check passed a wrong floorplan" >&2; \
	    exit 1; \
	fi
	@echo "check-floorplan-fails: the check failed on the wrong floorplan, as it should"

ci-flow: place check-constraints

# Back-end stages and hand-off views
include flow/backend.mk

# Whole sign-off from a clean checkout: every stage to the views, the sign-off command, then the
# project's own checks of the RTL, final layout, netlist and views. The own checks run after the
# command so that one of them missing its bound still leaves a whole sign-off verdict.
OWN_CHECKS := contacts scan-sim scan-sim-fails xprop xprop-fails memories memories-fails measure measure-fails \
    path-margins path-margins-fails views-readback views-readback-fails

signoff: views
	signoff run signoff/cec_engine.toml -j 8 --record
	$(MAKE) -k own-checks

.PHONY: own-checks contacts
own-checks: $(OWN_CHECKS)

# The testbench run contacts on the RTL: a contact array at a pitch of three cells, held to the offered
# shot interval and to the 14-cycle latency bound
contacts:
	BENCH_OUT=build/contacts tests/run_bench.sh "+test=contacts"

# Simulation

sim bench:
	tests/run_bench.sh
