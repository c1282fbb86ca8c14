FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := build/flow
STAMPS := $(WORK_HOME)/stamps
RESULTS := $(WORK_HOME)/results/asap7/llucmajor_fec/base
REPORTS := $(WORK_HOME)/reports/asap7/llucmajor_fec/base
NUM_CORES ?= 8
# detailed routing is most of the run and runs alone, so it gets more threads than the other stages
ROUTE_CORES ?= 14

# The platform sets its own DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and without it synthesis maps to DFFHQN, which the scan script swaps for SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

SRAM_MASTERS := fakeram7_128x64 fakeram_256x64 fakeram7_2048x39
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(WORK_HOME)/lef/$(master).lef)

RTL := rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl flow/sram_lef.py
FLOORPLAN_INPUTS := constraints/llucmajor_fec_func.sdc flow/floorplan.tcl flow/strip.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
	flow/scan_replace.tcl flow/scan.tcl
PLACE_INPUTS := flow/place_pre.tcl flow/place_post.tcl flow/pins.tcl flow/scan_stitch.tcl flow/scan.tcl flow/report_place.tcl flow/strip.tcl
CTS_INPUTS := flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/strip.tcl flow/cts_fold.tcl flow/cts_spine.tcl \
	flow/cts_leaves.tcl flow/cts_balance.tcl flow/cts_sram.tcl flow/cts_gates.tcl
GRT_INPUTS := flow/route_pre.tcl flow/grt_post.tcl flow/grt.mk
ROUTE_INPUTS := flow/route.mk
ECO_INPUTS := flow/eco_common.tcl flow/eco_timing.tcl flow/eco_repair.tcl flow/eco_layout_fixes.tcl flow/eco.mk constraints/llucmajor_fec_eco_func.sdc
FINISH_INPUTS := flow/final_pre.tcl

# settings of the routing stages, of the repair after routing and of the timing ECO rounds
include flow/grt.mk
include flow/route.mk
include flow/eco.mk

# Synthesis reads no SDC (ABC has its own clock period in flow/config.mk), so the SDC is
# copied in at the floorplan and an edit of it does not synthesize again.

# A stage reruns when the content of its inputs or of an earlier stage's inputs changes. The
# hash is kept in a stamp and the stages run by ORFS's do- targets, which ignore dates, so a
# fresh checkout or a touched file does not rebuild.
hash = $$(cat $(1) | sha256sum | cut -c1-16)

.PHONY: all synth size floorplan place cts grt route eco eco-sessions finish gds check clean

all: place

$(SRAM_LEFS): $(WORK_HOME)/lef/%.lef: flow/sram_lef.py
	mkdir -p $(dir $@)
	python3 flow/sram_lef.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@

synth: $(SRAM_LEFS)
	@mkdir -p $(STAMPS)
	@hash=$(call hash,$(SYNTH_INPUTS)); \
	if [ "$$(cat $(STAMPS)/synth 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/1_synth.odb ]; then \
		rm -f $(STAMPS)/synth $(STAMPS)/floorplan $(STAMPS)/place; \
		$(ORFS) clean_synth clean_floorplan clean_place >/dev/null; \
		$(ORFS) synth && echo $$hash > $(STAMPS)/synth; \
	else \
		echo "synth: up to date"; \
	fi

floorplan: synth
	@hash=$$(cat $(STAMPS)/synth)$(call hash,$(FLOORPLAN_INPUTS)); \
	if [ "$$(cat $(STAMPS)/floorplan 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/2_floorplan.odb ]; then \
		rm -f $(STAMPS)/floorplan $(STAMPS)/place; \
		$(ORFS) clean_floorplan clean_place >/dev/null; \
		cp constraints/llucmajor_fec_func.sdc $(RESULTS)/1_synth.sdc; \
		$(ORFS) do-floorplan && echo $$hash > $(STAMPS)/floorplan; \
	else \
		echo "floorplan: up to date"; \
	fi

place: floorplan
	@hash=$$(cat $(STAMPS)/floorplan)$(call hash,$(PLACE_INPUTS)); \
	if [ "$$(cat $(STAMPS)/place 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/3_place.odb ]; then \
		rm -f $(STAMPS)/place; \
		$(ORFS) clean_place >/dev/null; \
		$(ORFS) do-place && $(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report \
			&& echo $$hash > $(STAMPS)/place; \
	else \
		echo "place: up to date"; \
	fi
	python3 flow/place_image.py $(REPORTS)/3_place_facts.json $(REPORTS)/3_place_cells.txt $(REPORTS)/3_place.png
	$(MAKE) --no-print-directory check

# A second synthesis that keeps the top-level instances whole, for the size of each unit. It has
# a work folder of its own, so it never touches the flow's results.
SIZE_HOME := build/size
SIZE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(SIZE_HOME) DONT_USE_CELLS='$(DONT_USE_CELLS)'

size: synth
	mkdir -p $(SIZE_HOME)/objects/asap7/llucmajor_fec/base $(SIZE_HOME)/reports/asap7/llucmajor_fec/base
	$(SIZE_ORFS) yosys-dependencies
	SIZE_FLAT_NETLIST=$(RESULTS)/1_2_yosys.v $(SIZE_ORFS) run-yosys \
		RUN_YOSYS_ARGS='-q -l $(SIZE_HOME)/size_by_unit.log -c flow/size_by_unit.tcl'

check:
	python3 flow/check_floorplan.py --facts $(REPORTS)/3_place_facts.json --cells $(REPORTS)/3_place_cells.txt \
		--settings flow/config.mk --settings flow/backend.mk

cts: place
	@hash=$$(cat $(STAMPS)/place)$(call hash,$(CTS_INPUTS)); \
	if [ "$$(cat $(STAMPS)/cts 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/4_cts.odb ]; then \
		rm -f $(STAMPS)/cts $(STAMPS)/grt $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/finish; \
		$(ORFS) clean_cts clean_route clean_finish >/dev/null; \
		$(ORFS) do-cts && echo $$hash > $(STAMPS)/cts; \
	else \
		echo "cts: up to date"; \
	fi

# Global and detailed routing are stages of their own, so that a stopped detailed route starts
# again from the saved 5_1_grt.odb.
grt: cts
	@hash=$$(cat $(STAMPS)/cts)$(call hash,$(GRT_INPUTS)); \
	if [ "$$(cat $(STAMPS)/grt 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/5_1_grt.odb ]; then \
		rm -f $(STAMPS)/grt $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/finish; \
		$(ORFS) clean_route clean_finish >/dev/null; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) SKIP_INCREMENTAL_REPAIR=$(ROUTE_SKIP_INCREMENTAL_REPAIR) \
			ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
			POST_GLOBAL_ROUTE_TCL=flow/grt_post.tcl ROUTE_GRT_SETUP_MARGIN=$(ROUTE_GRT_SETUP_MARGIN) \
			ROUTE_GRT_HOLD_MARGIN=$(ROUTE_GRT_HOLD_MARGIN) \
			do-5_1_grt && echo $$hash > $(STAMPS)/grt; \
	else \
		echo "grt: up to date"; \
	fi

route: grt
	@hash=$$(cat $(STAMPS)/grt)$(call hash,$(ROUTE_INPUTS)); \
	if [ "$$(cat $(STAMPS)/route 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/5_route.odb ]; then \
		rm -f $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/finish; \
		$(ORFS) clean_finish >/dev/null; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
			do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && echo $$hash > $(STAMPS)/route; \
	else \
		echo "route: up to date"; \
	fi

# The repair after routing starts from the detailed-routed database before fill (5_2_route.odb)
# and writes the 5_route.odb that the finish stage reads, so it can run again without routing
# again. Extraction drops the router's patches from the database that it reads, so it runs in
# sessions of its own that write no database: one before the repair, whose parasitics the repair
# reads, and two after it, at the base clock and at the ECO's clock. The repair session ends in a
# detailed route over the whole die, so it gets the routing stage's threads.
eco: route
	@hash=$$(cat $(STAMPS)/route)$(call hash,$(ECO_INPUTS)); \
	if [ "$$(cat $(STAMPS)/eco 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/5_route.odb ]; then \
		rm -f $(STAMPS)/eco $(STAMPS)/finish; \
		$(ORFS) clean_finish >/dev/null; \
		$(MAKE) --no-print-directory eco-sessions && echo $$hash > $(STAMPS)/eco; \
	else \
		echo "eco: up to date"; \
	fi

ECO_TIMING := $(ORFS) run RUN_SCRIPT=flow/eco_timing.tcl ECO_FREE_PORTS='$(ECO_FREE_PORTS)'

eco-sessions:
	$(ECO_TIMING) RUN_LOG_NAME_STEM=5_4_eco_before $(ECO_CORNERS) ECO_TIMING_DB=$(RESULTS)/5_2_route.odb \
		ECO_TIMING_SDC=$(ECO_BASE_SDC) ECO_TIMING_EXTRACT=1 ECO_TIMING_SPEF=$(RESULTS)/5_4_eco_before.spef \
		ECO_TIMING_REPORT=$(REPORTS)/5_4_eco_before.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair $(ECO_CORNERS) \
		ECO_SDC=$(ECO_BASE_SDC) ECO_FREE_PORTS='$(ECO_FREE_PORTS)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
		ECO_SLVT_LIMIT_PCT=$(ECO_SLVT_LIMIT_PCT) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
		ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_MODE=$(ECO_ROUTE_MODE) \
		ECO_BUFFER_PORTS='$(ECO_BUFFER_PORTS)' ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_CLOCK_LEAF_SLEW=$(ECO_CLOCK_LEAF_SLEW) \
		ECO_CLOCK_FAR_SINK=$(ECO_CLOCK_FAR_SINK)
	$(ECO_TIMING) RUN_LOG_NAME_STEM=5_6_eco_after $(ECO_CORNERS) ECO_TIMING_DB=$(RESULTS)/5_route.odb \
		ECO_TIMING_SDC=$(ECO_BASE_SDC) ECO_TIMING_EXTRACT=1 ECO_TIMING_SPEF=$(RESULTS)/5_6_eco_after.spef \
		ECO_TIMING_REPORT=$(REPORTS)/5_6_eco_after.txt
	$(ECO_TIMING) RUN_LOG_NAME_STEM=5_7_eco_slack_909 CORNERS=slow ECO_TIMING_DB=$(RESULTS)/5_route.odb \
		ECO_TIMING_SDC=$(ECO_CLOCK_SDC) ECO_TIMING_EXTRACT=0 ECO_TIMING_SPEF=$(RESULTS)/5_6_eco_after.spef \
		ECO_TIMING_REPORT=$(REPORTS)/5_7_eco_slack_909.txt ECO_TIMING_DISTRIBUTION=1

finish: eco
	@hash=$$(cat $(STAMPS)/eco)$(call hash,$(FINISH_INPUTS)); \
	if [ "$$(cat $(STAMPS)/finish 2>/dev/null)" != "$$hash" ] || [ ! -f $(RESULTS)/6_final.gds ]; then \
		rm -f $(STAMPS)/finish; \
		$(ORFS) clean_finish >/dev/null; \
		$(ORFS) do-finish && $(ORFS) do-gds && echo $$hash > $(STAMPS)/finish; \
	else \
		echo "finish: up to date"; \
	fi

gds: finish

clean:
	rm -rf $(WORK_HOME)

# timing ECO rounds to 1.10 GHz on the signed-off base
include flow/eco_rounds.mk

# model, bench and sign-off steps, and the CI sequence
-include verify.mk
