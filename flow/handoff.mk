# VIEWS
# VIEW_STAGE may name an earlier stage's database for a trial. Such a database has no GDS, and
# its SPEF views hold the placement estimate.
HANDOFF_DIR ?= build/handoff
VIEW_STAGE ?= 6_final
VIEW_VARIANT ?= repaired

view_results := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/$(VIEW_VARIANT)
view_database := $(view_results)/$(VIEW_STAGE).odb
view_corners := slow typ fast
view_modes := func shift
view_files := $(addprefix $(HANDOFF_DIR)/shandur_vid,.gds .lef .v \
	$(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(view_modes),.$(mode).sdc))

# Each session runs in the flow's environment, with its own work folder beside the views.
view_session = VIEW_ODB=$(abspath $(view_database)) VIEW_OUT=$(abspath $(HANDOFF_DIR)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(abspath $(HANDOFF_DIR))_work NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) run RUN_SCRIPT=$(CURDIR)/$(library)/views.tcl

# The sign-off times the slow and fast corners on the flow's RC rules with capacitance 12% above
# and below nominal. The SPEF views follow it, so that the models agree with the sign-off's timing.
rc_scale_slow := 1.12
rc_scale_typ := 1.0
rc_scale_fast := 0.88

.PHONY: views view-check view-inputs
views: view-check $(HANDOFF_DIR)/shandur_vid.gds

view-check: $(filter-out %.gds,$(view_files))
	VIEW_KIND=check VIEW_CORNERS="$(view_corners)" $(view_session) RUN_LOG_NAME_STEM=check

# Every view is written afresh on each run.
view-inputs: $(view_database)
	@mkdir -p $(HANDOFF_DIR)

$(HANDOFF_DIR)/shandur_vid.gds: $(view_results)/$(VIEW_STAGE).gds view-inputs
	cp $< $@

$(HANDOFF_DIR)/shandur_vid.lef $(HANDOFF_DIR)/shandur_vid.v &: view-inputs
	VIEW_KIND=abstract $(view_session) RUN_LOG_NAME_STEM=abstract

# The models are written from the flow's constraints, which leave scan_en and test_mode free,
# so that they hold the functional and the shift arcs.
$(HANDOFF_DIR)/shandur_vid_%.lib $(HANDOFF_DIR)/shandur_vid_%.spef: view-inputs
	VIEW_KIND=model VIEW_CORNER=$* VIEW_RC_SCALE=$(rc_scale_$*) VIEW_SDC=$(CURDIR)/flow/shandur_vid.sdc \
		$(view_session) RUN_LOG_NAME_STEM=model_$*

$(HANDOFF_DIR)/shandur_vid.%.sdc: flow/shandur_vid.%.sdc $(HANDOFF_DIR)/shandur_vid_slow.spef $(HANDOFF_DIR)/shandur_vid_fast.spef
	VIEW_KIND=constraints VIEW_MODE=$* VIEW_SDC=$(CURDIR)/$< $(view_session) RUN_LOG_NAME_STEM=constraints_$*

# SIGN-OFF
# Every step runs whatever the ones before it gave, and the target fails after the summary if
# any of them failed. The views come before the project's scripts because clock_report.py
# takes their parasitics.
SIGNOFF_LOGS ?= build/signoff_steps
final_database := $(view_results)/6_final.odb
placed_database := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/base/3_place.odb

# Both sign-off runs take SIGNOFF_CORES, and the ECO's flow NUM_CORES: while the base is signed
# off, the ECO revision is built beside it. SIGNOFF_ARGS = --record writes their figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS ?=

run_flow := $(MAKE) final
run_signoff := signoff run signoff/shandur_vid.toml -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_ARGS)
run_views := $(MAKE) -k views
run_eco := $(MAKE) eco
run_signoff_eco := signoff run signoff/shandur_vid-eco.toml -j $(SIGNOFF_CORES) --out build/signoff-eco $(SIGNOFF_ARGS)
run_views_eco := $(MAKE) -k views VIEW_VARIANT=eco HANDOFF_DIR=build/handoff-eco
run_eco_freeze := $(MAKE) eco-freeze
run_scan_shift := $(PYTHON) scripts/scan_shift.py $(final_database) build/scan
run_reset_x := bash scripts/reset_x.sh
run_clock_report := openroad -python -no_splash -exit scripts/clock_report.py $(final_database) \
	--spef $(HANDOFF_DIR)/shandur_vid_{corner}.spef --start $(placed_database)
run_check_floorplan := openroad -python -no_splash -exit scripts/check_floorplan.py $(placed_database)
# The ECO revision's chains, with its new registers cut in by the ECO, are shifted and held to
# the scan rules on its own final database.
eco_final_database := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/eco/6_final.odb
run_eco_scan_shift := $(PYTHON) scripts/scan_shift.py $(eco_final_database) build/scan-eco
run_eco_scan_rules := openroad -python -no_splash -exit scripts/check_floorplan.py $(eco_final_database) --only scan

# $(call signoff_step,NAME,SCRIPT) runs $(run_NAME), once SCRIPT is found
signoff_step = start=$$SECONDS; \
	if [ -n "$(2)" ] && [ ! -f "$(2)" ]; then verdict="FAILED, $(2) is missing"; \
	elif $(run_$(1)) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=passed; \
	else verdict="FAILED with exit status $$?"; fi; \
	printf '%-16s %s after %d s\n' $(1) "$$verdict" $$((SECONDS - start)) >> $(SIGNOFF_LOGS)/summary; \
	printf '%-16s %s after %d s\n' $(1) "$$verdict" $$((SECONDS - start))

# After the flow, the base lane (sign-off, views, the project's own scripts) and the ECO lane
# (revision, its sign-off and views, freeze check, scan shift and scan rules) run side by side.
.PHONY: signoff signoff-lanes signoff-base-lane signoff-eco-lane
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,flow)
	@# without a finished flow the lanes would judge an older database
	@if grep -q '^flow .*FAILED' $(SIGNOFF_LOGS)/summary; then cat $(SIGNOFF_LOGS)/summary; exit 1; fi
	@$(MAKE) --no-print-directory -j2 signoff-lanes
	@echo "=== sign-off steps, logs in $(SIGNOFF_LOGS)"
	@cat $(SIGNOFF_LOGS)/summary
	@! grep -q FAILED $(SIGNOFF_LOGS)/summary

signoff-lanes: signoff-base-lane signoff-eco-lane

signoff-base-lane:
	@$(call signoff_step,signoff)
	@$(call signoff_step,views)
	@$(call signoff_step,scan_shift,scripts/scan_shift.py)
	@$(call signoff_step,reset_x,scripts/reset_x.sh)
	@$(call signoff_step,clock_report,scripts/clock_report.py)
	@$(call signoff_step,check_floorplan,scripts/check_floorplan.py)

signoff-eco-lane:
	@$(call signoff_step,eco)
	@$(call signoff_step,signoff_eco)
	@$(call signoff_step,views_eco)
	@$(call signoff_step,eco_freeze,scripts/eco_freeze.py)
	@$(call signoff_step,eco_scan_shift,scripts/scan_shift.py)
	@$(call signoff_step,eco_scan_rules,scripts/check_floorplan.py)
