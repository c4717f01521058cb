# ECO REVISION
# The revision is synthesized from a patched copy of the sources and patched into a copy of
# the base's routed database. ECO_FROM names the tree whose sources and eco/ patches are
# taken, and ECO_BASE the results of the routed base.
ECO_FROM ?= .
ECO_SOURCE ?= $(FLOW_DIR)/eco_src
ECO_BASE ?= $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid/repaired
ECO_NUM_CORES ?= $(NUM_CORES)

eco_variants := $(FLOW_DIR)/results/ihp-sg13g2/shandur_vid
eco_results := $(eco_variants)/eco
eco_logs := $(FLOW_DIR)/logs/ihp-sg13g2/shandur_vid/eco
eco_patches = $(wildcard $(ECO_FROM)/eco/*.patch)
eco_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call eco_orfs,VARIANT,DESIGN_FILE) runs the flow on a variant of its own
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(2)) WORK_HOME=$(work_home) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE)

.PHONY: eco eco-source eco-synth

# PATCHED SOURCES
# eco/apply.sh makes the copy where it exists. The design files name the sources from the
# project's root, for the flow and for sign-off.
eco-source:
	rm -rf $(ECO_SOURCE)
	if [ -x $(ECO_FROM)/eco/apply.sh ]; then \
		$(ECO_FROM)/eco/apply.sh $(ECO_SOURCE); \
	else \
		mkdir -p $(ECO_SOURCE) && cp -r $(addprefix $(ECO_FROM)/,rtl tb model tests design.json) $(ECO_SOURCE)/ && \
		for patch in $(eco_patches); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done; \
	fi
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_SOURCE)/signoff_design.json
	$(PYTHON) scripts/eco_design.py $(ECO_FROM)/design.json $(ECO_FROM) $(ECO_SOURCE)/base_design.json
	$(PYTHON) scripts/eco_keep.py $(eco_patches) --source $(ECO_SOURCE) --out $(ECO_SOURCE)/keep.tcl

# SYNTHESIS
# The revision is synthesized with the base's script and settings. Two more runs keep the
# signals that the patches change, in the revision and in the base, so that the patch can be
# cut where the base computes them. Only the first is the revision's netlist.
eco-synth: eco-source
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) synth
	$(call eco_orfs,eco_keep,$(ECO_SOURCE)/signoff_design.json) SYNTH_CANONICALIZE_TCL=$(abspath $(ECO_SOURCE))/keep.tcl synth
	$(call eco_orfs,base_keep,$(ECO_SOURCE)/base_design.json) SYNTH_CANONICALIZE_TCL=$(abspath $(ECO_SOURCE))/keep.tcl synth

# PATCHED DATABASE
# eco.tcl patches, repairs and routes; eco_finish.tcl, in a session of its own, routes the
# nets of the router's last violations again and checks the result. The base's last-violation
# stage then runs on it in passes (below), with the ECO's names and without clock leaf moves
# (the tree is frozen), with buffers, not larger sizes, for registers over their
# capacitance limit, and with a capacitance margin; eco_fill.tcl writes the freeze list,
# fills and writes 6_1_fill.odb.
eco_fix_passes := 1 2 3 4 5
# Pass 4 puts back in zone order the registers that the legaliser moved across a stack top
# (eco_chains.tcl in place of last_fix.tcl), and pass 5 repairs its new scan links.
eco_chain_pass := 4
# A pin within 1% of its capacitance limit counts as a miss in the ECO's passes: release 1.3's
# ECO left one at 300.03 fF for 300, which the resizer's violator list omits (last_fix.tcl).
eco_cap_margin := 0.01
eco: eco-synth
	@mkdir -p $(eco_results) $(eco_logs)
	cp $(ECO_BASE)/6_final.odb $(eco_results)/6_0_base.odb
	cp $(ECO_BASE)/6_final.sdc $(eco_results)/6_0_base.sdc
	$(PYTHON) scripts/eco_diff.py --base $(ECO_BASE) --revised $(eco_results)/1_2_yosys.v \
		--donor $(eco_variants)/eco_keep/1_2_yosys.v --base-donor $(eco_variants)/base_keep/1_2_yosys.v \
		--keep $(ECO_SOURCE)/keep.tcl --liberty $(eco_liberty) --out $(eco_results)/eco_patch.tcl \
		2>&1 | tee $(eco_logs)/6_0_eco_diff.log
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) run RUN_SCRIPT=$(CURDIR)/$(library)/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_PATCH=$(abspath $(eco_results))/eco_patch.tcl
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) run RUN_SCRIPT=$(CURDIR)/$(library)/eco_finish.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_finish
	$(MAKE) --no-print-directory eco-passes ECO_FIRST_PASS=1

# ECO_FIRST_PASS restarts the last-violation stage at that pass, from the database that the
# pass before it wrote, and runs the passes after it, the freeze list, fill and GDS.
ECO_FIRST_PASS ?= 1
.PHONY: eco-passes
eco-passes:
	for pass in $(eco_fix_passes); do \
		[ $$pass -lt $(ECO_FIRST_PASS) ] && continue; \
		edit=last_fix; [ $$pass -eq $(eco_chain_pass) ] && edit=eco_chains; \
		for step in last_fix last_fix_route last_fix_finish; do \
			script=$$step; [ $$step = last_fix ] && script=$$edit; \
			$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) VID_FIX_PASS=$$pass VID_FIX_STEM=6_0_eco_last \
				VID_FIX_INPUT=6_0_eco_done VID_FIX_CLOCK_LEAVES=0 VID_FIX_REGISTER_BUFFER=1 \
				VID_FIX_CAP_MARGIN=$(eco_cap_margin) run RUN_SCRIPT=$(CURDIR)/$(library)/$$script.tcl \
				RUN_LOG_NAME_STEM=6_0_eco_last$${pass}$${step#last_fix} || exit 1; \
		done; \
	done
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) VID_FILL_INPUT=6_0_eco_last$(lastword $(eco_fix_passes)) \
		run RUN_SCRIPT=$(CURDIR)/$(library)/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill
	@# one after the other: under make -j (the lanes of make signoff) the GDS merge started
	@# before the report had written 6_final.def
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) do-6_report
	$(call eco_orfs,eco,$(ECO_SOURCE)/signoff_design.json) do-gds

# FREEZE
# New registers must hang on clock leaves of the base, with no clock cell added or moved.
.PHONY: eco-freeze
eco-freeze:
	$(OPENROAD_EXE) -python -no_splash -exit scripts/eco_freeze.py $(ECO_BASE)/6_final.odb $(eco_results)/6_final.odb
