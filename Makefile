# MIMO decoder build

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mimo_decoder/base

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and repair adds SLVT where needed.
# The stages after synthesis run through the flow's do- targets, which check no
# dependencies, because a later stage that found the RTL newer would synthesize again with
# SLVT allowed.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final ci-flow check-floorplan

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) do-floorplan

place: floorplan
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	    PLACED_ODB=3_place.odb

cts route final:
	@echo "$@: not in the flow yet" >&2
	@exit 1

# Synthesis through global placement, the flow's own checks in both modes, the early
# sign-off and the floorplan check, all on the globally placed database. The stage reports
# are left out to save time.
ci-flow: floorplan
	$(ORFS) SKIP_REPORT_METRICS=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func \
	    CHECK_SDC=$(CURDIR)/constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift \
	    CHECK_SDC=$(CURDIR)/constraints/shift.sdc
	signoff run signoff/mimo_decoder.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb \
	    --out build/signoff_early
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    ODB=$(CHECK_ODB)

# Continuous integration: the function checks in signoff, the project's own RTL checks and
# the flow through global placement with its early sign-off and floorplan check
.PHONY: ci
ci:
	signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	scripts/check_reset.sh
	scripts/check_latency.sh
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: 4 passed, 0 failed"
