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

.PHONY: synth floorplan place cts route final eco views signoff signoff-checks ci-flow check-floorplan

# Stage stamps. Each stage leaves a stamp named by a hash of its own inputs and of the stage
# before it, so a stage runs again when an input's content changes, whatever the dates. A
# stage that runs removes the stamps of every stage from its own on.
STAMPS = $(FLOW_WORK)/stamps
STAGES = synth floorplan place cts route final eco views
inputs_hash = $(shell (echo '$(1)'; cat $(2) /dev/null) | sha1sum | cut -c1-12)
clear_stamps = rm -f $(foreach stage,$(wordlist $(1),8,$(STAGES)),$(STAMPS)/$(stage)-*)

SYNTH_KEY := $(call inputs_hash,$(SYNTH_DONT_USE),flow/config.mk $(sort $(wildcard rtl/*.sv)) \
    $(wildcard constraints/*.sdc))
FLOORPLAN_KEY := $(call inputs_hash,$(SYNTH_KEY) $(DONT_USE),flow/floorplan.tcl flow/pdn.tcl \
    flow/post_pdn.tcl flow/grid_ends.tcl flow/reserve_m7.tcl flow/scan_swap.tcl)
PLACE_KEY := $(call inputs_hash,$(FLOORPLAN_KEY),$(wildcard flow/bit_slices.tcl) \
    flow/scan_stitch.tcl flow/spares.tcl flow/report_place.tcl)
CTS_KEY := $(call inputs_hash,$(PLACE_KEY),flow/cts_prepare.tcl flow/cts_finish.tcl \
    flow/scan_reorder.tcl)
ROUTE_KEY := $(call inputs_hash,$(CTS_KEY),flow/grt_prepare.tcl flow/fill.tcl)
FINAL_KEY := $(call inputs_hash,$(ROUTE_KEY),flow/layer_rc.tcl)
ECO_KEY := $(call inputs_hash,$(FINAL_KEY),flow/eco.tcl flow/clock_network.tcl flow/wires.tcl)
VIEWS_KEY := $(call inputs_hash,$(ECO_KEY),flow/views.tcl scripts/check_views.tcl)

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
views: $(STAMPS)/views-$(VIEWS_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	$(call clear_stamps,1)
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	$(call clear_stamps,2)
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(call clear_stamps,3)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	    PLACED_ODB=3_place.odb
	touch $@

# The tree step's own report would show the timing from before the closing hook, so it is
# left out.
$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	$(call clear_stamps,4)
	$(ORFS) SKIP_REPORT_METRICS=1 do-cts
	touch $@

# Global routing stops on overflow, ahead of detailed routing.
$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	$(call clear_stamps,5)
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	$(call clear_stamps,6)
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Post-route ECO on the final database, written as 6_eco.odb and 6_eco.gds
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/final-$(FINAL_KEY)
	$(call clear_stamps,7)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	touch $@

# Hand-off views, one mode and corner a session, then read back. The functional slow
# session writes the LEF.
VIEWS = $(CURDIR)/build/views
$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/eco-$(ECO_KEY)
	$(call clear_stamps,8)
	rm -rf $(VIEWS)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	            VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) || exit 1; \
	    done; \
	done
	cp $(FLOW_RESULTS)/6_eco.gds $(VIEWS)/mimo_decoder.gds
	cp $(FLOW_RESULTS)/6_eco.v $(VIEWS)/mimo_decoder.v
	cp constraints/func.sdc constraints/shift.sdc flow/bit_slices.tcl $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views \
	    VIEWS_DIR=$(VIEWS)
	ls -l $(VIEWS)
	touch $@

# Copy the views that the repository keeps from build/views into views/. The sign-off
# compares the two.
COMMITTED_VIEWS = mimo_decoder.lef mimo_decoder_func_slow.lib mimo_decoder_func_fast.lib \
    mimo_decoder_shift_slow.lib mimo_decoder_shift_fast.lib
.PHONY: views-update
views-update:
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	ls -l views

# KLayout's Python module reads the GDS
PYTHON ?= $(or $(PYTHON_EXE),python3)

# Full sign-off from a clean build: every stage to GDS, the ECO and the views, then the
# sign-off steps. The target fails if any step failed.
FINAL_ODB = $(FLOW_RESULTS)/6_eco.odb
SIGNOFF_LOGS = $(CURDIR)/build/signoff/logs
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS) $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory final views
	$(MAKE) --no-print-directory signoff-checks

# The reference model and the testbench are locked, so their changes since the lock are the
# patches in patches/, which this target applies to copies in build/src. design.json lists
# the copies.
SOURCES = $(CURDIR)/build/src
.PHONY: sources
sources:
	rm -rf $(SOURCES)
	mkdir -p $(SOURCES)
	cp -r model tb $(SOURCES)
	for part in model tb; do \
	    patch -p1 -d $(SOURCES) < patches/$$part.patch || exit 1; \
	done

# The sign-off steps alone, on the database that the stages left
SIGNOFF_CONFIG = signoff/mimo_decoder.toml
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ODB = $(FINAL_ODB)
SIGNOFF_VIEWS = $(VIEWS)
SIGNOFF_DESIGN = design.json
SIGNOFF_RTL = rtl
SIGNOFF_BUILD = build
SIGNOFF_ORFS = $(ORFS)
USED_SPARES =
signoff-checks: sources
	@mkdir -p $(SIGNOFF_LOGS); failed=0; passed=0; \
	check() { \
	    name=$$1; shift; echo "signoff: running $$name"; \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	        passed=$$((passed + 1)); echo "signoff: $$name passed"; \
	    else \
	        failed=$$((failed + 1)); echo "signoff: $$name FAILED, see $(SIGNOFF_LOGS)/$$name.log"; \
	    fi; \
	    tail -n 3 $(SIGNOFF_LOGS)/$$name.log; \
	}; \
	export DESIGN_JSON=$(SIGNOFF_DESIGN) CHECK_BUILD=$(SIGNOFF_BUILD) USED_SPARES=$(USED_SPARES); \
	check signoff signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT); \
	check reset scripts/check_reset.sh; \
	check latency scripts/check_latency.sh; \
	check survivors env FLOW_HOME=$(FLOW_HOME) scripts/check_survivors.sh \
	    $(SIGNOFF_BUILD)/check_survivors $(SIGNOFF_RTL); \
	check scan env FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $(SIGNOFF_ODB); \
	for corner in slow typical fast; do \
	    check clock_slew_$$corner $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl \
	        RUN_LOG_NAME_STEM=clock_slew_$$corner CLOCK_CORNER=$$corner ODB=$(SIGNOFF_ODB); \
	done; \
	for corner in slow fast; do \
	    check clock_tree_$$corner $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl \
	        RUN_LOG_NAME_STEM=clock_tree_$$corner CLOCK_CORNER=$$corner ODB=$(SIGNOFF_ODB); \
	done; \
	for script in bit_slices m7 codebook_transfer cells spares; do \
	    check $$script $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_$$script.tcl \
	        RUN_LOG_NAME_STEM=check_$$script ODB=$(SIGNOFF_ODB); \
	done; \
	check view_timing $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_view_timing.tcl \
	    RUN_LOG_NAME_STEM=check_view_timing VIEWS_DIR=$(SIGNOFF_VIEWS); \
	check abstract env FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_abstract.py \
	    $(SIGNOFF_VIEWS)/mimo_decoder.lef $(SIGNOFF_VIEWS)/mimo_decoder.gds; \
	check chip_trial $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/chip_trial.tcl \
	    RUN_LOG_NAME_STEM=chip_trial BLOCK_LEF=$(SIGNOFF_VIEWS)/mimo_decoder.lef; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

# Layout picture of the final database for the README
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(FINAL_ODB) IMAGE=$(CURDIR)/doc/images/routed.png \
	    openroad -exit -no_splash scripts/layout_picture.tcl

# Continuous integration: the function checks in signoff, the project's own RTL checks and
# the flow through global placement with its early sign-off and floorplan check
.PHONY: ci
ci: sources
	@passed=0; failed=0; \
	step() { \
	    name=$$1; shift; echo "ci: running $$name"; \
	    if "$$@"; then \
	        passed=$$((passed + 1)); echo "ci: $$name passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$name FAILED"; \
	    fi; \
	}; \
	step signoff signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci; \
	step reset scripts/check_reset.sh; \
	step latency scripts/check_latency.sh; \
	step survivors env FLOW_HOME=$(FLOW_HOME) scripts/check_survivors.sh; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 5
