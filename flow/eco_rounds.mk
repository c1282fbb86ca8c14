# Timing ECO rounds to 1.10 GHz. Each round is a script on the previous round's routed database
# (round 1 on the signed-off base, 6_final.odb), times its own result at 0.909 ns and writes a
# record line, which eco-record collects into runs/eco_rounds.rst. Round 0 is the base timed at
# that clock, the reference that every count is made against.

ECO_RESULTS := $(WORK_HOME)/results/asap7/llucmajor_fec/eco
ECO_REPORTS := $(WORK_HOME)/reports/asap7/llucmajor_fec/eco
ECO_ROUND_ORFS = $(ORFS) FLOW_VARIANT=eco $(ECO_CORNERS) ECO_FREE_PORTS='$(ECO_FREE_PORTS)'

# the specification's limit on added or moved instances, over all rounds together
ECO_CHANGE_LIMIT_PCT = 5

# round 1: threshold voltage passes on the worst paths
ECO_ROUND1_PASSES = 4

# Round 2 takes a net as long from 40 um of pins' half perimeter, about 10 ps of M4 wire at SS.
ECO_LONG_NET_UM = 40
ECO_BUFFER_CELL = BUFx4f_ASAP7_75t_L

ECO_ROUND_SETTINGS = ECO_SDC=$(ECO_CLOCK_SDC) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLVT_LIMIT_PCT=$(ECO_SLVT_LIMIT_PCT) ECO_CHANGE_LIMIT_PCT=$(ECO_CHANGE_LIMIT_PCT) \
	ECO_BASE_CELLS=$(ECO_RESULTS)/eco_round0_cells.txt ECO_ROUND1_PASSES=$(ECO_ROUND1_PASSES) \
	ECO_LONG_NET_UM=$(ECO_LONG_NET_UM) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) \
	ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_MODE=$(ECO_ROUTE_MODE)

ECO_ROUND_INPUTS := flow/eco_common.tcl flow/eco_timing.tcl flow/eco_record.py flow/eco_rounds.mk \
	constraints/llucmajor_fec_eco_func.sdc

# timing of one round's database at the ECO's clock, with its cell list and worst paths
# (1: round number, 2: database)
eco_round_timing = $(ECO_ROUND_ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_round$(1)_timing \
	ECO_TIMING_DB=$(2) ECO_TIMING_SDC=$(ECO_CLOCK_SDC) ECO_TIMING_EXTRACT=1 \
	ECO_TIMING_SPEF=$(ECO_RESULTS)/eco_round$(1).spef ECO_TIMING_REPORT=$(ECO_REPORTS)/eco_round$(1)_timing.txt \
	ECO_TIMING_CELLS=$(ECO_RESULTS)/eco_round$(1)_cells.txt ECO_TIMING_PATHS=$(ECO_REPORTS)/eco_round$(1)_paths.txt \
	ECO_TIMING_DISTRIBUTION=1

# record line of one round (1: round number, 2: its routing report, 3: the previous round's line)
eco_round_record = python3 flow/eco_record.py line --round $(1) --base-cells $(ECO_RESULTS)/eco_round0_cells.txt \
	--cells $(ECO_RESULTS)/eco_round$(1)_cells.txt --timing $(ECO_REPORTS)/eco_round$(1)_timing.txt \
	--drc $(2) $(if $(3),--previous $(3)) --change-limit $(ECO_CHANGE_LIMIT_PCT) \
	--slvt-limit $(ECO_SLVT_LIMIT_PCT) --out $(ECO_REPORTS)/eco_round$(1)_record.txt

# A round reruns when its own script, the shared inputs or an earlier round changes.
# (1: round number, 2: the previous stamp, 3: the input database, 4: the input's parasitics)
define eco_round
@mkdir -p $(STAMPS) $(ECO_RESULTS) $(ECO_REPORTS)
@hash=$$(cat $(STAMPS)/$(2))$(call hash,flow/eco_round$(1).tcl flow/eco_wires.tcl $(ECO_ROUND_INPUTS)); \
if [ "$$(cat $(STAMPS)/eco_round$(1) 2>/dev/null)" != "$$hash" ] || [ ! -f $(ECO_RESULTS)/eco_round$(1).odb ]; then \
	rm -f $(STAMPS)/eco_round$(1) $(ECO_REPORTS)/eco_round$(1)_drc.rpt; \
	$(ECO_ROUND_ORFS) run RUN_SCRIPT=flow/eco_round$(1).tcl RUN_LOG_NAME_STEM=eco_round$(1) $(ECO_ROUND_SETTINGS) \
		ECO_ROUND_INPUT=$(3) ECO_ROUND_INPUT_SPEF=$(4) && \
	$(call eco_round_timing,$(1),$(ECO_RESULTS)/eco_round$(1).odb) && \
	$(call eco_round_record,$(1),$(ECO_REPORTS)/eco_round$(1)_drc.rpt,$(ECO_REPORTS)/eco_round$(shell expr $(1) - 1)_record.txt) && \
	echo $$hash > $(STAMPS)/eco_round$(1); \
else \
	echo "eco round $(1): up to date"; \
fi
@$(MAKE) --no-print-directory eco-record
endef

.PHONY: eco-base eco-round1 eco-round2 eco-round3 eco-record eco-finish

eco-base: finish
	@mkdir -p $(STAMPS) $(ECO_RESULTS) $(ECO_REPORTS)
	@hash=$$(cat $(STAMPS)/finish)$(call hash,$(ECO_ROUND_INPUTS)); \
	if [ "$$(cat $(STAMPS)/eco_round0 2>/dev/null)" != "$$hash" ] || [ ! -f $(ECO_RESULTS)/eco_round0.spef ]; then \
		rm -f $(STAMPS)/eco_round0; \
		$(call eco_round_timing,0,$(RESULTS)/6_final.odb) && \
		$(call eco_round_record,0,$(REPORTS)/5_route_drc.rpt) && \
		echo $$hash > $(STAMPS)/eco_round0; \
	else \
		echo "eco base: up to date"; \
	fi

eco-round1: eco-base
	$(call eco_round,1,eco_round0,$(RESULTS)/6_final.odb,$(ECO_RESULTS)/eco_round0.spef)

eco-round2: eco-round1
	$(call eco_round,2,eco_round1,$(ECO_RESULTS)/eco_round1.odb,$(ECO_RESULTS)/eco_round1.spef)

eco-round3: eco-round2
	$(call eco_round,3,eco_round2,$(ECO_RESULTS)/eco_round2.odb,$(ECO_RESULTS)/eco_round2.spef)

# The last round's database is taken to GDS in the flow's eco variant, under the flow's usual names
# (6_final.odb, 6_final.gds), which the ECO's sign-off configuration and views read. Its SDC is the
# ECO's own, at 0.909 ns. It reruns when the last round reran.
ECO_LAST_ROUND = 3

eco-finish: eco-round$(ECO_LAST_ROUND)
	@hash=$$(cat $(STAMPS)/eco_round$(ECO_LAST_ROUND)); \
	if [ "$$(cat $(STAMPS)/eco_finish 2>/dev/null)" != "$$hash" ] || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
		rm -f $(STAMPS)/eco_finish $(ECO_RESULTS)/6_*; \
		cp $(ECO_RESULTS)/eco_round$(ECO_LAST_ROUND).odb $(ECO_RESULTS)/5_route.odb && \
		cp $(ECO_CLOCK_SDC) $(ECO_RESULTS)/5_route.sdc && \
		$(ORFS) FLOW_VARIANT=eco do-finish && $(ORFS) FLOW_VARIANT=eco do-gds && echo $$hash > $(STAMPS)/eco_finish; \
	else \
		echo "eco finish: up to date"; \
	fi

ECO_TABLE = runs/eco_rounds.rst

eco-record:
	python3 flow/eco_record.py table $(sort $(wildcard $(ECO_REPORTS)/eco_round*_record.txt)) --out $(ECO_TABLE)
