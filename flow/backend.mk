# Back-end stages, from the placed database to the hand-off views

VIEWS_DIR := $(FLOW_DIR)/views
BACKEND_INPUTS := $(SETUP) flow/backend_common.tcl $(SDC_FILES)
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: stitch cts groute route eco2 eco3 clock skew skew2 eco4 eco5 shift final gds views views-readback views-readback-fails path-margins path-margins-fails eco scan-sim scan-sim-fails \
        xprop xprop-fails measure measure-fails layer-rc memories memories-fails

# Scan chains on the legal placement
stitch: place
	$(call stage,stitch,$(STAMPS)/place.sha256 $(BACKEND_INPUTS) flow/scan_stitch.tcl,$(FLOW_DIR)/6_stitch.odb,$(OPENROAD) flow/scan_stitch.tcl)

# Clock tree, SRAM clock taps and timing repair, then hold repair in scan shift
cts: stitch
	$(call stage,cts,$(STAMPS)/stitch.sha256 $(BACKEND_INPUTS) flow/cts.tcl flow/shift_hold.tcl,$(FLOW_DIR)/7_cts.odb,( \
	    $(OPENROAD) flow/cts.tcl && \
	    $(OPENROAD) flow/shift_hold.tcl ))

# Global routing, repair and antenna diodes
groute: cts
	$(call stage,groute,$(STAMPS)/cts.sha256 $(BACKEND_INPUTS) flow/global_route.tcl,$(FLOW_DIR)/8_groute.odb,$(OPENROAD) flow/global_route.tcl)

# Detailed routing and fill
route: groute
	$(call stage,route,$(STAMPS)/groute.sha256 $(BACKEND_INPUTS) flow/route.tcl,$(FLOW_DIR)/9_route.odb,$(OPENROAD) flow/route.tcl)

# Timing ECO on the routed database, on its extraction
eco: route
	$(call stage,eco,$(STAMPS)/route.sha256 $(BACKEND_INPUTS) flow/extract.tcl flow/eco.tcl flow/eco_repairs.tcl,$(FLOW_DIR)/9_eco.odb,( \
	    EXTRACT_ODB=$(FLOW_DIR)/9_route.odb EXTRACT_PREFIX=$(FLOW_DIR)/eco_before $(OPENROAD) flow/extract.tcl && \
	    $(OPENROAD) flow/eco.tcl ))

# Further ECO rounds, each on the extraction of the round before
# Each round's reroute moves the sized cells and diodes, which costs setup and slew again (runs/16).
# A round runs the same script in a folder of its own, where the result of the round before is its input.
# $(1) round, $(2) stage before it, $(3) that stage's database
define eco_round
	$(call stage,eco$(1),$(STAMPS)/$(2).sha256 $(BACKEND_INPUTS) flow/extract.tcl flow/eco.tcl flow/eco_repairs.tcl,$(FLOW_DIR)/9_eco$(1).odb,( \
	    mkdir -p $(FLOW_DIR)/eco$(1) && \
	    cp $(3) $(FLOW_DIR)/eco$(1)/9_route.odb && \
	    EXTRACT_ODB=$(3) EXTRACT_PREFIX=$(FLOW_DIR)/eco$(1)/eco_before $(OPENROAD) flow/extract.tcl && \
	    FLOW_DIR=$(FLOW_DIR)/eco$(1) $(OPENROAD) flow/eco.tcl && \
	    cp $(FLOW_DIR)/eco$(1)/9_eco.odb $(FLOW_DIR)/9_eco$(1).odb ))
endef

eco2: eco
	$(call eco_round,2,eco,$(FLOW_DIR)/9_eco.odb)

eco3: eco2
	$(call eco_round,3,eco2,$(FLOW_DIR)/9_eco2.odb)

# Clock slew at typical on the routed database, then a timing round on what it changed
clock: eco3
	$(call stage,clock,$(STAMPS)/eco3.sha256 $(BACKEND_INPUTS) flow/clock_slew.tcl,$(FLOW_DIR)/9_clock.odb,$(OPENROAD) flow/clock_slew.tcl)

# Clock skew at slow on the routed database: taps of late gated trees move up their delay chains and
# early leaves get a buffer, then the timing rounds below mend what the new arrivals move
skew: clock
	$(call stage,skew,$(STAMPS)/clock.sha256 $(BACKEND_INPUTS) flow/extract.tcl flow/clock_skew.tcl,$(FLOW_DIR)/9_skew.odb,( \
	    mkdir -p $(FLOW_DIR)/skew && \
	    EXTRACT_ODB=$(FLOW_DIR)/9_clock.odb EXTRACT_PREFIX=$(FLOW_DIR)/skew/skew_before $(OPENROAD) flow/extract.tcl && \
	    $(OPENROAD) flow/clock_skew.tcl ))

# A second round on the first one's extraction: in runs/26 the first left 0.616 ns, since the tap
# moves took some registers earlier than planned
skew2: skew
	$(call stage,skew2,$(STAMPS)/skew.sha256 $(BACKEND_INPUTS) flow/extract.tcl flow/clock_skew.tcl,$(FLOW_DIR)/9_skew2.odb,( \
	    mkdir -p $(FLOW_DIR)/skew2/skew && \
	    cp $(FLOW_DIR)/9_skew.odb $(FLOW_DIR)/skew2/9_clock.odb && \
	    EXTRACT_ODB=$(FLOW_DIR)/9_skew.odb EXTRACT_PREFIX=$(FLOW_DIR)/skew2/skew/skew_before $(OPENROAD) flow/extract.tcl && \
	    FLOW_DIR=$(FLOW_DIR)/skew2 $(OPENROAD) flow/clock_skew.tcl && \
	    cp $(FLOW_DIR)/skew2/9_skew.odb $(FLOW_DIR)/9_skew2.odb ))

eco4: skew2
	$(call eco_round,4,skew2,$(FLOW_DIR)/9_skew2.odb)

# A fifth round mends what the hold buffers of the fourth cost in slew: in runs/24 one of them, on the
# long net of u_router.at_result[56], took five pins to 0.805 ns at slow (0.75 allowed), which the
# fourth round, checking slew before its hold repair, did not see.
eco5: eco4
	$(call eco_round,5,eco4,$(FLOW_DIR)/9_eco4.odb)

# Hold and removal in scan shift on the routed database
shift: eco5
	$(call stage,shift,$(STAMPS)/eco5.sha256 $(BACKEND_INPUTS) flow/extract.tcl flow/shift_eco.tcl,$(FLOW_DIR)/9_shift.odb,( \
	    mkdir -p $(FLOW_DIR)/shift && \
	    EXTRACT_ODB=$(FLOW_DIR)/9_eco5.odb EXTRACT_PREFIX=$(FLOW_DIR)/shift/shift_before $(OPENROAD) flow/extract.tcl && \
	    $(OPENROAD) flow/shift_eco.tcl ))

# Final database, netlist and parasitics for each corner
final: shift
	$(call stage,final,$(STAMPS)/shift.sha256 $(BACKEND_INPUTS) flow/final.tcl,$(FLOW_DIR)/final.odb,$(OPENROAD) flow/final.tcl)

# Layout with the kit's cell and SRAM layouts merged
gds: final
	$(call stage,gds,$(STAMPS)/final.sha256 flow/gds.py $(GDS_CELLS),$(FLOW_DIR)/final.gds,klayout -b -r flow/gds.py \
	    -rd def_file=$(FLOW_DIR)/final.def \
	    -rd lefs="$$(cat $(FLOW_DIR)/final_lefs.txt)" \
	    -rd cells="$(GDS_CELLS)" \
	    -rd out=$(FLOW_DIR)/final.gds \
	    -rd top=cec_engine)

# Hand-off views: layout, abstract, Liberty for each corner, netlist, parasitics and constraints
# Each mode's constraints and each corner's Liberty pair are written in a session of their own with
# only that corner loaded, the constraints first, because the models are written from them.
views: gds
	$(call stage,views,$(STAMPS)/gds.sha256 $(BACKEND_INPUTS) flow/views.tcl flow/abstract.tcl flow/view_sdc.tcl,$(VIEWS_DIR)/cec_engine.lef,( \
	    rm -rf $(VIEWS_DIR) && \
	    for run in func:slow func:typical func:fast shift:slow shift:typical shift:fast; do \
	        VIEW_MODE=$${run%:*} VIEW_CORNER=$${run#*:} $(OPENROAD) flow/view_sdc.tcl || exit 1; \
	    done && \
	    for corner in slow typical fast; do \
	        VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	    done && \
	    $(OPENROAD) flow/abstract.tcl && \
	    cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/cec_engine.gds && \
	    cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/cec_engine.v && \
	    for corner in slow typical fast; do cp $(FLOW_DIR)/final_$$corner.spef $(VIEWS_DIR)/cec_engine_$$corner.spef; done && \
	    ls -l $(VIEWS_DIR) ))

# Time every port group on the block and through the abstract and each corner's Liberty pair under a
# top-level wrapper, one corner and side a session, and fail where the two disagree
views-readback: views
	@for corner in slow typical fast; do \
	    for side in block model; do \
	        echo "views-readback: $$corner, $$side"; \
	        VIEW_CORNER=$$corner VIEW_SIDE=$$side $(OPENROAD) scripts/read_views.tcl 2>&1 | \
	            tee $(FLOW_DIR)/views_readback_$${side}_$$corner.log; \
	    done; \
	done

# Show the read-back failing on a copy of the slow views whose shot_in_* setup arcs read 0.2 ns better
views-readback-fails: views-readback
	rm -rf $(FLOW_DIR)/bad_views
	mkdir -p $(FLOW_DIR)/bad_views/views $(FLOW_DIR)/bad_views/reports
	cp $(VIEWS_DIR)/cec_engine.lef $(VIEWS_DIR)/cec_engine_func_slow.sdc $(VIEWS_DIR)/cec_engine_slow_1p08V_125C_early.lib \
	    $(FLOW_DIR)/bad_views/views/
	cp $(FLOW_DIR)/reports/views_block_slow.csv $(FLOW_DIR)/bad_views/reports/
	awk '/^ *pin\("/ { pin = $$0 } /timing\(\)/ { type = "" } /timing_type/ { type = $$0 } \
	    pin ~ /"shot_in_/ && type ~ /setup_rising/ && /values\("/ { \
	        split($$0, part, "\""); sub(/"[^"]*"/, "\"" sprintf("%.5f", part[2] - 0.2) "\"") } \
	    { print }' $(VIEWS_DIR)/cec_engine_slow_1p08V_125C.lib > $(FLOW_DIR)/bad_views/views/cec_engine_slow_1p08V_125C.lib
	if FLOW_DIR=$(FLOW_DIR)/bad_views VIEW_CORNER=slow VIEW_SIDE=model $(OPENROAD) scripts/read_views.tcl \
	        > $(FLOW_DIR)/views_readback_fails.log 2>&1; then \
	    echo "views-readback-fails: the read-back passed a model 0.2 ns optimistic on shot_in_* setup" >&2; \
	    exit 1; \
	fi
	grep "read_views: shot_in_\* setup: the model reads 0.2.. ns better than the block" $(FLOW_DIR)/views_readback_fails.log
	@echo "views-readback-fails: the read-back failed on the model 0.2 ns optimistic on shot_in_* setup, as it should"

# Worst slack of each path class of the rebank note, one mode and corner a session
path-margins: final
	@for run in func:slow func:typical func:fast shift:slow shift:typical shift:fast; do \
	    MODE=$${run%:*} CORNER=$${run#*:} $(OPENROAD) scripts/path_margins.tcl 2>&1 | \
	        tee $(FLOW_DIR)/path_margins_$${run%:*}_$${run#*:}.log; \
	done

# Show the report failing on a folder that holds the final database without its parasitics
path-margins-fails: path-margins
	rm -rf $(FLOW_DIR)/no_parasitics
	mkdir -p $(FLOW_DIR)/no_parasitics
	ln -s $(abspath $(FLOW_DIR))/final.odb $(FLOW_DIR)/no_parasitics/final.odb
	if FLOW_DIR=$(FLOW_DIR)/no_parasitics MODE=func CORNER=slow $(OPENROAD) scripts/path_margins.tcl \
	        > $(FLOW_DIR)/path_margins_fails.log 2>&1; then \
	    echo "path-margins-fails: the report ran without parasitics" >&2; \
	    exit 1; \
	fi
	grep "path_margins: missing" $(FLOW_DIR)/path_margins_fails.log
	@echo "path-margins-fails: the report failed without parasitics, as it should"

# Checks of the final netlist and layout
scan-sim: final
	scripts/scan_shift_sim.sh --netlist $(FLOW_DIR)/final.v

# The failing cases run after the passing ones: each pair shares a work folder, and under make -j the
# two builds raced in it (the clean-checkout run of runs/13 stopped on a broken precompiled header).
scan-sim-fails: scan-sim
	if scripts/scan_shift_sim.sh --netlist $(FLOW_DIR)/final.v --swap; then \
	    echo "scan-sim-fails: the simulation passed a netlist with two chain links swapped" >&2; \
	    exit 1; \
	fi
	@echo "scan-sim-fails: the simulation failed on the swapped netlist, as it should"

xprop: final
	scripts/xprop_check.sh --netlist $(FLOW_DIR)/final.v

xprop-fails: xprop
	if scripts/xprop_check.sh --netlist $(FLOW_DIR)/final.v --no-reset; then \
	    echo "xprop-fails: the check passed a netlist without resets" >&2; \
	    exit 1; \
	fi
	@echo "xprop-fails: the check failed on the netlist without resets, as it should"

# The withdrawn 1024x32 SRAM is nowhere in the netlist, the LEF list or the GDS
MEMORY_CHECK = klayout -b -r scripts/check_memories.py -rd lefs=$(FLOW_DIR)/final_lefs.txt -rd gds=$(FLOW_DIR)/final.gds -rd top=cec_engine

memories: gds
	$(MEMORY_CHECK) -rd netlist=$(FLOW_DIR)/final.v

# Show the memory check failing on a copy of the netlist with one SRAM swapped for the 1024x32
memories-fails: memories
	sed '0,/^ *RM_IHPSG13_1P_512x64_c2_bm_bist /s//RM_IHPSG13_1P_1024x32_c2_bm_bist /' $(FLOW_DIR)/final.v > $(FLOW_DIR)/final_1024x32.v
	if $(MEMORY_CHECK) -rd netlist=$(FLOW_DIR)/final_1024x32.v; then \
	    echo "memories-fails: the check passed a netlist with a 1024x32 SRAM" >&2; \
	    exit 1; \
	fi
	@echo "memories-fails: the check failed on the netlist with a 1024x32 SRAM, as it should"

# Refit the flow's layer RC to the extraction of the routed layout; this rewrites flow/layer_rc.tcl,
# which every stage from placement reads, so it is run by hand and its result committed
layer-rc: final
	mkdir -p $(FLOW_DIR)/reports
	RC_ODB=$(FLOW_DIR)/final.odb RC_SPEF=$(FLOW_DIR)/final_typical.spef RC_CSV=$(FLOW_DIR)/reports/net_rc.csv \
	    $(OPENROAD) scripts/rc_correlation.tcl
	python3 scripts/fit_layer_rc.py $(FLOW_DIR)/reports/net_rc.csv \
	    --platform $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --tcl flow/layer_rc.tcl \
	    --source "the routed layout of commit $$(git rev-parse --short HEAD)"

measure: final
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/measure_layout.tcl 2>&1 | tee $(FLOW_DIR)/reports/measure.txt

# Show the skew bound failing on a copy of the final database with twelve buffers ahead of one leaf
measure-fails: measure
	rm -rf $(FLOW_DIR)/bad_clock
	mkdir -p $(FLOW_DIR)/bad_clock
	BAD_SOURCE=$(FLOW_DIR)/final.odb BAD_TARGET=$(FLOW_DIR)/bad_clock/final.odb $(OPENROAD) scripts/make_bad_clock.tcl
	if MEASURE_ODB=$(FLOW_DIR)/bad_clock/final.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/measure_layout.tcl \
	        > $(FLOW_DIR)/measure_fails.log 2>&1; then \
	    echo "measure-fails: the skew bound passed a tree with a slow branch" >&2; \
	    exit 1; \
	fi
	grep "measure: FAIL core_clk skew" $(FLOW_DIR)/measure_fails.log
	@echo "measure-fails: the skew bound failed on the tree with a slow branch, as it should"

# Take apart the setup slack lost from the global-route estimate to the extraction, by path class
# Global route is timed twice, so that it also times the pairs that only the extraction puts among the worst.
.PHONY: route-gap
route-gap: eco
	@rm -f $(FLOW_DIR)/route_gap.log $(FLOW_DIR)/reports/route_gap_*.csv
	@for pass in groute route groute compare; do \
	    ROUTE_GAP_PASS=$$pass $(OPENROAD) scripts/route_gap.tcl 2>&1 | tee -a $(FLOW_DIR)/route_gap.log; \
	done
