# Results repeat only at a fixed thread count. Seven lets two builds run side by side.
NUM_CORES ?= 7
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the flow folder of OpenROAD-flow-scripts)
endif

# Python's string hashing is seeded afresh in each process, so any walk over a set of names
# would change order between builds. A fixed seed keeps the scripts' output the same.
export PYTHONHASHSEED := 0

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

work_home := $(abspath $(FLOW_DIR))
logs := $(FLOW_DIR)/logs/ihp-sg13g2/shandur_vid/base
library := flow/shandur_vid
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(work_home) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE)
rtl := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
constraints := $(wildcard flow/*.sdc)

.PHONY: synth floorplan place cts grt route final ci-flow stamps clean-flow

# STAGES
synth floorplan place cts grt route: stamps
	$(orfs) $@

# ROUTE REPAIR
# Repair runs on the routed database in a variant of its own, which the flow then fills,
# finishes and streams. The base variant keeps the flow's own routing.
base_results := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/base
repaired_results := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/repaired
fix_passes := 1 2

$(repaired_results)/5_2_route_repair.odb: $(base_results)/5_2_route.odb $(FLOW_DIR)/stamps/repair
	rm -rf $(repaired_results) && mkdir -p $(repaired_results)
	cp $(base_results)/5_2_route.odb $(base_results)/5_1_grt.sdc $(repaired_results)/
	$(orfs) FLOW_VARIANT=repaired run RUN_SCRIPT=$(CURDIR)/$(library)/route_repair.tcl \
		RUN_LOG_NAME_STEM=5_2_route_repair

# LAST VIOLATIONS
# The repaired database is fixed once more on its own extracted wires (last_fix.tcl), the nets
# that it changed are routed in a new session (last_fix_route.tcl), and the router's
# violations are routed again in another (last_fix_finish.tcl). Each pass starts from the last.
$(repaired_results)/5_2_route.odb: $(repaired_results)/5_2_route_repair.odb $(FLOW_DIR)/stamps/fix
	rm -f $(repaired_results)/5_2_route_fix* $(repaired_results)/5_3_fillcell.odb
	for pass in $(fix_passes); do \
		for step in last_fix last_fix_route last_fix_finish; do \
			$(orfs) FLOW_VARIANT=repaired VID_FIX_PASS=$$pass run RUN_SCRIPT=$(CURDIR)/$(library)/$$step.tcl \
				RUN_LOG_NAME_STEM=5_2_route_fix$${pass}$${step#last_fix} || exit 1; \
		done; \
	done
	cp $(repaired_results)/5_2_route_fix$(lastword $(fix_passes)).odb $@

final: route
	$(MAKE) --no-print-directory $(repaired_results)/5_2_route.odb
	@# one target a call, so that make -j cannot start one before the last has written its files
	for target in do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds; do \
		$(orfs) FLOW_VARIANT=repaired $$target || exit 1; \
	done

# STAMPS
# build may be a link whose target is gone on a fresh machine, so make its target first.
stamps:
	@[ -d build/ ] || mkdir -p "$$(readlink -m build)"
	@mkdir -p $(FLOW_DIR)
	@$(PYTHON) scripts/flow_stamps.py flow/config.mk $(FLOW_DIR)/stamps \
		synth=DESIGN,MACROS,CORNERS,CELLS,SYNTHESIS,'STAGE STAMPS' $(DESIGN_JSON) $(rtl) $(constraints) \
		floorplan=FLOORPLAN $(addprefix $(library)/,setup.tcl scan.tcl floorplan.tcl pdn.tcl tracks.tcl route.tcl) \
		place=PLACEMENT $(addprefix $(library)/,setup.tcl scan.tcl ports.tcl) \
		cts='CLOCK TREE' $(addprefix $(library)/,macro_clock.tcl clock.tcl repair.tcl) $(constraints) \
		route=ROUTING $(addprefix $(library)/,route.tcl global_route.tcl global_repair.tcl repair.tcl) \
		detail= $(library)/route.tcl \
		repair= $(addprefix $(library)/,route.tcl route_repair.tcl eco_route.tcl repair.tcl) \
		fix= $(addprefix $(library)/,route.tcl last_fix.tcl last_fix_route.tcl last_fix_finish.tcl violations.tcl eco_route.tcl repair.tcl) \
		final=GDS

# CI
# The placed database is held to its constraints in each mode, and a name in them that
# matches nothing only warns in OpenSTA, so the logs are read for that too.
modes := func shift
ci-flow: place
	@for mode in $(modes); do \
		VID_CHECK_MODE=$$mode $(orfs) run RUN_SCRIPT=$(CURDIR)/$(library)/check.tcl RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	@! grep -HE '^\[WARNING STA-[0-9]+\].*(not found|no valid|ignored|unknown)' $(foreach mode,$(modes),$(logs)/3_check_$(mode).log)

clean-flow:
	rm -rf $(FLOW_DIR)

# HAND-OFF
-include flow/handoff.mk
-include flow/eco.mk
