SIGNOFF_CONFIG := signoff/llucmajor_fec.toml
SIGNOFF_OUT := build/signoff
PLACED_ODB := $(RESULTS)/3_place.odb

.PHONY: model cases bench countstop mutants coverage early fourstate scan-shift routed-check routed-check-eco clock-branches clock-branches-cts density signoff ci views routed-image

model:
	python3 model/selftest.py

# the committed cases must be what the model writes now
cases:
	python3 model/make_cases.py >/dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# The countstop test writes two counters near their end from a bench of its own, which reaches into
# the RTL's hierarchy, so it runs on the RTL alone and apart from the sign-off command's bench.
COUNTSTOP_OUT := build/countstop
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

countstop:
	mkdir -p $(COUNTSTOP_OUT)
	printf 'module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);\n  asap7_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
		> $(COUNTSTOP_OUT)/icg.v
	verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module llucmajor_fec_deposit_tb \
		-Mdir $(COUNTSTOP_OUT)/obj $(DESIGN_FILES) $(wildcard sim/fakeram*.sv) sim/asap7_icg.v $(COUNTSTOP_OUT)/icg.v \
		tb/llucmajor_fec_tb.sv tb/llucmajor_fec_deposit_tb.sv > $(COUNTSTOP_OUT)/build.log 2>&1 \
		|| { tail -20 $(COUNTSTOP_OUT)/build.log; exit 1; }
	$(COUNTSTOP_OUT)/obj/Vllucmajor_fec_deposit_tb +test=countstop > $(COUNTSTOP_OUT)/run.log 2>&1; \
		status=$$?; tail -5 $(COUNTSTOP_OUT)/run.log; \
		test $$status -eq 0 && grep -q "BENCH PASS" $(COUNTSTOP_OUT)/run.log

# A netlist given by FOURSTATE_NETLIST is taken as it is, for example the synthesized one. Otherwise
# the netlist is written from FOURSTATE_ODB, the placed database unless set.
FOURSTATE_OUT := build/fourstate
FOURSTATE_ODB ?= $(PLACED_ODB)
FOURSTATE_NETLIST ?= $(FOURSTATE_OUT)/llucmajor_fec.v
FOURSTATE_ARGS ?=

$(FOURSTATE_OUT)/llucmajor_fec.v: $(FOURSTATE_ODB)
	mkdir -p $(dir $@)
	echo "read_db $<; write_verilog $@" | openroad -no_init -no_splash -threads 2 -exit

fourstate: $(FOURSTATE_NETLIST)
	FLOW_HOME=$(FLOW_HOME) python3 tests/fourstate/fourstate.py $(FOURSTATE_NETLIST) --out $(FOURSTATE_OUT) $(FOURSTATE_ARGS)

# Cell area in every 10 x 10 um window (every 5 um) of a database, the clock tree database unless
# DENSITY_DB is given. The densest windows are listed, and the check fails over 65%.
DENSITY_DB ?= $(RESULTS)/4_cts.odb
DENSITY_LIMIT := 65

DENSITY_REPORTS ?= $(REPORTS)

density:
	mkdir -p $(DENSITY_REPORTS)
	DENSITY_ODB=$(DENSITY_DB) DENSITY_OUT=$(DENSITY_REPORTS)/density_outlines.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/density.tcl
	python3 flow/density.py $(DENSITY_REPORTS)/density_outlines.txt --limit $(DENSITY_LIMIT) > $(DENSITY_REPORTS)/density.txt; \
		status=$$?; cat $(DENSITY_REPORTS)/density.txt; exit $$status

# shift a pattern through every chain of a placed netlist, SCAN_DB=... for another database
SCAN_DB ?= $(PLACED_ODB)

scan-shift:
	python3 flow/scan_shift.py $(SCAN_DB)

# The routed database's own figures: the floorplan check again, skew and insertion delay at the
# port registers, the threshold voltage mix, the buffers at SRAM inputs and a clock arrival at
# every register in the shift mode.
ROUTED_REPORTS := $(REPORTS)/routed
ECO_ROUTED_REPORTS := $(WORK_HOME)/reports/asap7/llucmajor_fec/eco/routed

# (1: flow variant, 2: its functional SDC, 3: its reports folder)
define routed_check
mkdir -p $(3)
$(ORFS) FLOW_VARIANT=$(1) FUNC_SDC=$(2) run RUN_SCRIPT=flow/report_routed.tcl RUN_LOG_NAME_STEM=6_routed_report \
	REPORTS_DIR=$(abspath $(3))
python3 flow/check_floorplan.py --facts $(3)/3_place_facts.json --cells $(3)/3_place_cells.txt \
	--settings flow/config.mk --settings flow/backend.mk --routed $(3)/6_routed_figures.txt
$(ORFS) FLOW_VARIANT=$(1) SHIFT_SDC=constraints/llucmajor_fec_shift.sdc CORNERS=slow run \
	RUN_SCRIPT=flow/report_shift_arrival.tcl RUN_LOG_NAME_STEM=6_shift_arrival REPORTS_DIR=$(abspath $(3))
endef

routed-check:
	$(call routed_check,base,constraints/llucmajor_fec_func.sdc,$(ROUTED_REPORTS))

routed-check-eco:
	$(call routed_check,eco,constraints/llucmajor_fec_eco_func.sdc,$(ECO_ROUTED_REPORTS))

# where the core clock's insertion goes on the base's final database, at the slow corner alone
# (a report for the clock tree's design, not a check; make finish first)
clock-branches:
	mkdir -p $(ROUTED_REPORTS)
	$(ORFS) FLOW_VARIANT=base FUNC_SDC=constraints/llucmajor_fec_func.sdc CORNERS=slow run \
		RUN_SCRIPT=flow/report_clock_branches.tcl RUN_LOG_NAME_STEM=6_clock_branches REPORTS_DIR=$(abspath $(ROUTED_REPORTS))

# the same on the clock tree database, at SS for the arrivals and at TT for the clock slew
# (make density first, which reads the clock tree database by default); BRANCH_STAGE=5_1_grt for
# the global route's database
CTS_BRANCH_REPORTS := $(REPORTS)/cts_branches
BRANCH_STAGE ?= 4_cts

clock-branches-cts:
	mkdir -p $(CTS_BRANCH_REPORTS)
	$(ORFS) FUNC_SDC=constraints/llucmajor_fec_func.sdc CLOCK_BRANCHES_STAGE=$(BRANCH_STAGE) CORNERS=slow run \
		RUN_SCRIPT=flow/report_clock_branches.tcl RUN_LOG_NAME_STEM=4_clock_branches_slow \
		REPORTS_DIR=$(abspath $(CTS_BRANCH_REPORTS))
	$(ORFS) FUNC_SDC=constraints/llucmajor_fec_func.sdc CLOCK_BRANCHES_STAGE=$(BRANCH_STAGE) CORNERS=typical \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run \
		RUN_SCRIPT=flow/report_clock_branches.tcl RUN_LOG_NAME_STEM=4_clock_branches_typical \
		REPORTS_DIR=$(abspath $(CTS_BRANCH_REPORTS))

# Sign-off of both revisions. The command's run on the base goes alongside the base's own checks
# and the ECO rounds, which read its final database only, and its run on the ECO database goes
# alongside the ECO's own checks, once the base's report has given the ECO's change bound, which
# make eco-limit writes into the ECO's configuration (a changed bound leaves that file to commit). Each
# command run's output is printed when it ends. Every step runs, and the summary counts the
# failures. The command's figures go to runs/signoff.csv (--record), which is committed after a
# deciding run.
SIGNOFF_STEPS := 12

signoff: finish
	@failed=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory routed-check || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory fourstate FOURSTATE_ODB=$(RESULTS)/6_final.odb FOURSTATE_OUT=build/fourstate_final || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory density DENSITY_DB=$(RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco-finish || failed=$$((failed + 1)); \
	wait $$base || failed=$$((failed + 1)); \
	cat $(SIGNOFF_OUT)/full.log; \
	$(MAKE) --no-print-directory eco-limit || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-eco > $(SIGNOFF_OUT)/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory routed-check-eco || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory fourstate FOURSTATE_ODB=$(ECO_RESULTS)/6_final.odb FOURSTATE_OUT=build/fourstate_eco || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory density DENSITY_DB=$(ECO_RESULTS)/6_final.odb DENSITY_REPORTS=$(ECO_REPORTS) || failed=$$((failed + 1)); \
	wait $$eco || failed=$$((failed + 1)); \
	cat $(SIGNOFF_OUT)/eco.log; \
	echo "signoff: $$failed of $(SIGNOFF_STEPS) steps failed"; \
	test $$failed -eq 0

# each step runs even after a failure, and the summary line counts them
CI_STEPS := model cases bench countstop coverage mutants place early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of each revision from its final database, in build/views/base and build/views/eco.
# The last ECO round is finished in the flow's eco variant under the flow's usual names.
VIEWS := build/views
ECO_RESULTS ?= $(WORK_HOME)/results/asap7/llucmajor_fec/eco

# (1: revision, 2: its results folder, 3: its functional SDC)
define revision_views
mkdir -p $(VIEWS)/$(1)
$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_slow CORNERS=slow \
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(3) VIEW_DIR=$(abspath $(VIEWS)/$(1))
$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_fast CORNERS=fast \
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(3) VIEW_DIR=$(abspath $(VIEWS)/$(1))
$(ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$(1)_func CORNERS=slow \
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(3) VIEW_MODE=func VIEW_DIR=$(abspath $(VIEWS)/$(1))
$(ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$(1)_shift CORNERS=slow \
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=constraints/llucmajor_fec_shift.sdc VIEW_MODE=shift VIEW_DIR=$(abspath $(VIEWS)/$(1))
cp $(2)/6_final.gds $(VIEWS)/$(1)/llucmajor_fec.gds
endef

.PHONY: views-base views-eco eco-limit signoff-eco early-eco pin-table

# the pin table of the integration notes, from the base's LEF abstract (make views-base first)
pin-table:
	python3 flow/pin_table.py $(VIEWS)/base/llucmajor_fec.lef --out doc/pins.rst \
		--source "base, final database of the ninth pass, make signoff at 02ab749"

views: views-base views-eco

views-base: finish
	$(call revision_views,base,$(RESULTS),constraints/llucmajor_fec_func.sdc)

views-eco: eco-finish
	$(call revision_views,eco,$(ECO_RESULTS),constraints/llucmajor_fec_eco_func.sdc)

# Sign-off of the 1.10 GHz revision. Its bound on added and moved cells comes from the base's
# sign-off report (flow/eco_limit.py), so the base is signed off first.
ECO_SIGNOFF_CONFIG := signoff/llucmajor_fec_eco.toml

eco-limit:
	python3 flow/eco_limit.py --report $(SIGNOFF_OUT)/full/report.json

signoff-eco: eco-finish
	python3 flow/eco_limit.py --report $(SIGNOFF_OUT)/full/report.json --check
	signoff run $(ECO_SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/eco

# the ECO's constraints on the placed base, as the early run holds the base's
early-eco: place
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early_eco

# picture of the routed block for the README: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 black
ROUTED_IMAGE_LAYERS := 20/0,30/0,40/0,50/0,60/0,70/0

routed-image: finish
	$${PYTHON_EXE:-python3} flow/layout_image.py $(RESULTS)/6_final.gds doc/images/routed.png \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(ROUTED_IMAGE_LAYERS)
