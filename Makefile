# ============================================================================
# Makefile  Implementation flow and checks of the trk block
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

export TMPDIR := /tmp

.DEFAULT_GOAL := place

THREADS      := 8
FLOW         := build/flow
RESULTS      := $(FLOW)/results
LOGS         := $(FLOW)/logs
STAMPS       := $(FLOW)/stamps
ORFS_WORK    := $(abspath $(FLOW)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/trk/base
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
OPENROAD     := openroad -no_init -exit -threads $(THREADS)

export FLOW_DIR     = $(FLOW)
export FLOW_THREADS = $(THREADS)

RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS  := constraints/trk_flow.sdc constraints/trk_mission.sdc
STAGE_COMMON := flow/settings.tcl flow/stage.tcl flow/layer_rc.tcl flow/report_timing.tcl $(CONSTRAINTS)

.PHONY: FORCE
FORCE:

$(STAMPS) $(LOGS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changed. Its
# stamp holds the hash of those inputs, and the previous stage's stamp is one
# of them, so a change reaches every later stage.
#   $(1) stage   $(2) inputs   $(3) output   $(4) command
define when_changed
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(3) ]; then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running"; start=$$(date +%s); \
	    if ! ( $(4) ) > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; exit 1; fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $@; \
	fi
endef

# An OpenROAD stage of the project's own, reading the previous stage's database
#   $(1) stage   $(2) script   $(3) previous stage
define openroad_stage
$(STAMPS)/$(1).sum: $(STAMPS)/$(3).sum FORCE | $(STAMPS) $(LOGS)
	$$(call when_changed,$(1),$$< flow/$(2).tcl $$(STAGE_COMMON),$(RESULTS)/$(1).odb,$$(OPENROAD) flow/$(2).tcl)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The flow SDC sources its shared part from beside itself, so that part goes
# where the synthesis step copies the SDC.
$(STAMPS)/1_synth.sum: FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,1_synth,design.json $(RTL) flow/config.mk $(CONSTRAINTS),$(RESULTS)/1_synth.odb,\
	    $(ORFS) clean_synth && mkdir -p $(ORFS_RESULTS) $(RESULTS) && \
	    cp constraints/trk_mission.sdc $(ORFS_RESULTS)/ && \
	    $(ORFS) synth && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v && \
	    cp $(ORFS_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(eval $(call openroad_stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call openroad_stage,2_2_scan_replace,scan_replace,2_1_floorplan))
$(eval $(call openroad_stage,2_3_power_grid,power_grid,2_2_scan_replace))
$(eval $(call openroad_stage,3_1_global_place,global_place,2_3_power_grid))
$(eval $(call openroad_stage,3_2_scan_chains,scan_chains,3_1_global_place))
$(eval $(call openroad_stage,3_3_spares,spares,3_2_scan_chains))
$(eval $(call openroad_stage,3_4_place,detail_place,3_3_spares))

.PHONY: synth floorplan scan_replace power_grid global_place scan_chains spares place
synth:        $(STAMPS)/1_synth.sum
floorplan:    $(STAMPS)/2_1_floorplan.sum
scan_replace: $(STAMPS)/2_2_scan_replace.sum
power_grid:   $(STAMPS)/2_3_power_grid.sum
global_place: $(STAMPS)/3_1_global_place.sum
scan_chains:  $(STAMPS)/3_2_scan_chains.sum
spares:       $(STAMPS)/3_3_spares.sum
place:        $(STAMPS)/3_4_place.sum

# ----------------------------------------------------------------------------
# Clock tree and global routing
# ----------------------------------------------------------------------------

$(eval $(call openroad_stage,4_1_cts,clock_tree,3_4_place))
$(STAMPS)/5_1_grt.sum: $(STAMPS)/4_1_cts.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_1_grt,$< flow/global_route.tcl flow/macro_diodes.tcl $(STAGE_COMMON),$(RESULTS)/5_1_grt.odb,\
	    $(OPENROAD) flow/global_route.tcl)

.PHONY: cts global_route
cts:          $(STAMPS)/4_1_cts.sum
global_route: $(STAMPS)/5_1_grt.sum

# ----------------------------------------------------------------------------
# Detailed routing, ECO and final database
# ----------------------------------------------------------------------------

$(STAMPS)/5_2_route.sum: $(STAMPS)/5_1_grt.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_2_route,$< flow/detail_route.tcl flow/macro_blockages.tcl $(STAGE_COMMON),$(RESULTS)/5_2_route.odb,\
	    $(OPENROAD) flow/detail_route.tcl)

# Each ECO round reads parasitics extracted in a session of their own. The
# second round starts from the wires of the first.
$(STAMPS)/5_3_eco.sum: $(STAMPS)/5_2_route.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_3_eco,$< flow/extract.tcl flow/eco.tcl flow/macro_blockages.tcl flow/macro_diodes.tcl $(STAGE_COMMON),$(RESULTS)/5_3_eco.odb,\
	    EXTRACT_STAGE=5_2_route $(OPENROAD) flow/extract.tcl && \
	    ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(OPENROAD) flow/eco.tcl)

$(STAMPS)/5_4_eco.sum: $(STAMPS)/5_3_eco.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_4_eco,$< flow/extract.tcl flow/eco.tcl flow/macro_blockages.tcl flow/macro_diodes.tcl $(STAGE_COMMON),$(RESULTS)/5_4_eco.odb,\
	    EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl && \
	    ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_REPAIR=margin $(OPENROAD) flow/eco.tcl)

$(STAMPS)/5_5_eco.sum: $(STAMPS)/5_4_eco.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_5_eco,$< flow/extract.tcl flow/eco.tcl flow/macro_blockages.tcl flow/macro_diodes.tcl $(STAGE_COMMON),$(RESULTS)/5_5_eco.odb,\
	    EXTRACT_STAGE=5_4_eco $(OPENROAD) flow/extract.tcl && \
	    ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_REPAIR=drivers $(OPENROAD) flow/eco.tcl)

# Repeaters beside the far loads of nets that the last round left near their
# slew limit, on the parasitics extracted from its database
$(STAMPS)/5_5_rep.sum: $(STAMPS)/5_5_eco.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_5_rep,$< flow/extract.tcl flow/eco_repeaters.tcl flow/macro_blockages.tcl flow/macro_diodes.tcl $(STAGE_COMMON),$(RESULTS)/5_5_rep.odb,\
	    EXTRACT_STAGE=5_5_eco $(OPENROAD) flow/extract.tcl && \
	    $(OPENROAD) flow/eco_repeaters.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_NAMES  := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)

# The layout technology names its LEF files relative to the DEF's folder,
# so both live in the results folder. The memories' GDS holds empty
# placeholder cells of the bit-cell kit.
EMPTY_CELLS  := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The kit's deck checks the routing layers of the last ECO's layout; the nets
# under its markers are patched or routed again, and checked again.
export OPENROAD STREAM_LEFS STREAM_GDS EMPTY_CELLS PLATFORM_DIR
DRC_REPAIR_INPUTS := flow/drc_repair.sh flow/drc_repair.tcl scripts/drc_nets.py flow/macro_blockages.tcl

$(STAMPS)/5_6_drc.sum: $(STAMPS)/5_5_rep.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,5_6_drc,$< $(DRC_REPAIR_INPUTS) $(STAGE_COMMON),$(RESULTS)/5_6_drc.odb,\
	    flow/drc_repair.sh 5_5_rep 5_6_drc)

$(STAMPS)/6_final.sum: $(STAMPS)/5_6_drc.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,6_final,$< flow/final.tcl flow/extract.tcl flow/final_timing.tcl $(STAGE_COMMON),$(RESULTS)/6_final.gds,\
	    $(OPENROAD) flow/final.tcl && \
	    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	        --output $(RESULTS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(RESULTS) \
	        --map-files $(PLATFORM_DIR)/sg13g2.map && \
	    GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=trk \
	        -rd in_def=$$(realpath $(RESULTS))/6_final.def -rd in_files="$(STREAM_GDS)" \
	        -rd seal_file= -rd out_file=$(RESULTS)/6_final.gds -rd tech_file=$(RESULTS)/klayout.lyt \
	        -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	    EXTRACT_STAGE=6_final $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/final_timing.tcl)

.PHONY: route eco drc_repair final
route:        $(STAMPS)/5_2_route.sum
eco:          $(STAMPS)/5_5_rep.sum
drc_repair:   $(STAMPS)/5_6_drc.sum
final:        $(STAMPS)/6_final.sum

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(FLOW)/views
VIEW_INPUTS  := flow/views_layout.tcl flow/views_sdc.tcl flow/views_timing.tcl flow/settings.tcl flow/stage.tcl \
                constraints/trk_func.sdc constraints/trk_shift.sdc constraints/trk_bist.sdc constraints/trk_mission.sdc

# Layout and parasitics are copies of the final stage's files. Each timing
# model is written in a session with only its own corner.
$(STAMPS)/7_views.sum: $(STAMPS)/6_final.sum FORCE | $(STAMPS) $(LOGS)
	$(call when_changed,7_views,$< $(VIEW_INPUTS),$(VIEWS)/trk.lef,\
	    rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
	    cp $(RESULTS)/6_final.gds $(VIEWS)/trk.gds && \
	    for spef in $(RESULTS)/6_final_*.spef; do cp $$spef $(VIEWS)/trk_$${spef##*/6_final_}; done && \
	    $(OPENROAD) flow/views_layout.tcl && \
	    for mode in func shift bist; do VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl; done && \
	    for corner in slow fast; do VIEWS_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl; done)

# The abstract and the timing models are kept in views/ as well. After a
# final database changes, make views_commit and commit what it copied.
.PHONY: views views_commit
views:        $(STAMPS)/7_views.sum

views_commit: rev2_views
	mkdir -p views
	cp $(REV2_VIEWS)/trk.lef $(REV2_VIEWS)/trk_slow.lib $(REV2_VIEWS)/trk_fast.lib views/

# ----------------------------------------------------------------------------
# Revision 2: metal-only ECO on release 1.1
# ----------------------------------------------------------------------------

# Release 1.1's sources stay as they are. Revision 2's RTL, model and bench
# are patches in eco/rev2/, applied to a copy in build/rev2/src. Sign-off
# reads the copy through build/rev2/design.json, whose paths count from the
# project's root.
REV2         := build/rev2
REV2_SRC     := $(REV2)/src
REV2_FLOW    := $(REV2)/flow
REV2_RESULTS := $(REV2_FLOW)/results
REV2_STAMPS  := $(REV2_FLOW)/stamps
REV2_LOGS    := $(REV2_FLOW)/logs
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_SOURCES := design.json $(RTL) model/trk_model.sv tb/trk_tb.sv tb/trk_fault_tb.sv flow/config.mk $(CONSTRAINTS)

$(REV2_STAMPS) $(REV2_LOGS):
	mkdir -p $@

$(REV2_STAMPS)/%.sum: LOGS := $(REV2_LOGS)

define REV2_DESIGN
import json
import sys

source, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
print(json.dumps(design, indent=2))
endef
export REV2_DESIGN

$(REV2_STAMPS)/0_source.sum: FORCE | $(REV2_STAMPS) $(REV2_LOGS)
	$(call when_changed,0_source,$(REV2_SOURCES) $(REV2_PATCHES),$(REV2)/design.json,\
	    rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)/flow && \
	    cp -r design.json rtl model tb constraints $(REV2_SRC)/ && cp flow/config.mk $(REV2_SRC)/flow/ && \
	    for patch in $(REV2_PATCHES); do patch -d $(REV2_SRC) -p1 < $$patch; done && \
	    python3 -c "$$REV2_DESIGN" $(REV2_SRC)/design.json $(REV2_SRC)/ > $(REV2)/design.json)

# Synthesis of the patched RTL, which equivalence compares the ECO netlist with
REV2_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath $(REV2_SRC)/flow/config.mk) WORK_HOME=$(abspath $(REV2)/orfs) NUM_CORES=$(THREADS)
REV2_ORFS_RESULTS := $(abspath $(REV2)/orfs)/results/ihp-sg13g2/trk/base

$(REV2_STAMPS)/1_synth.sum: $(REV2_STAMPS)/0_source.sum FORCE | $(REV2_STAMPS) $(REV2_LOGS)
	$(call when_changed,1_synth,$<,$(REV2_RESULTS)/1_synth.v,\
	    $(REV2_ORFS) clean_synth && mkdir -p $(REV2_ORFS_RESULTS) $(REV2_RESULTS) && \
	    cp $(REV2_SRC)/constraints/trk_mission.sdc $(REV2_ORFS_RESULTS)/ && \
	    $(REV2_ORFS) synth && \
	    cp $(REV2_ORFS_RESULTS)/1_2_yosys.v $(REV2_RESULTS)/1_synth.v)

# The ECO reads release 1.1's final database and chain listing, takes spare
# cells, routes the nets whose pins changed and writes the revision's final
# database, DEF and netlists.
ECO_REV2_INPUTS := flow/eco_rev2.sh flow/eco_rev2.tcl flow/eco_rev2_def.py flow/eco_rev2_route.tcl \
                   flow/eco_rev2_final.tcl flow/macro_blockages.tcl

$(REV2_STAMPS)/6_final.sum: $(STAMPS)/6_final.sum FORCE | $(REV2_STAMPS) $(REV2_LOGS)
	$(call when_changed,6_final,$< $(ECO_REV2_INPUTS) flow/extract.tcl flow/final_timing.tcl $(STAGE_COMMON),$(REV2_RESULTS)/6_final.gds,\
	    FLOW_DIR=$(REV2_FLOW) ECO_BASE=$(RESULTS)/6_final.odb ECO_BASE_CHAINS=$(RESULTS)/scan_chains.txt \
	        ECO_BASE_DEF=$(RESULTS)/6_final.def OPENROAD="$(OPENROAD)" flow/eco_rev2.sh && \
	    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	        --output $(REV2_RESULTS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(REV2_RESULTS) \
	        --map-files $(PLATFORM_DIR)/sg13g2.map && \
	    GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=trk \
	        -rd in_def=$$(realpath $(REV2_RESULTS))/6_final.def -rd in_files="$(STREAM_GDS)" \
	        -rd seal_file= -rd out_file=$(REV2_RESULTS)/6_final.gds -rd tech_file=$(REV2_RESULTS)/klayout.lyt \
	        -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	    FLOW_DIR=$(REV2_FLOW) EXTRACT_STAGE=6_final $(OPENROAD) flow/extract.tcl && \
	    FLOW_DIR=$(REV2_FLOW) $(OPENROAD) flow/final_timing.tcl)

REV2_VIEWS := $(REV2_FLOW)/views

$(REV2_STAMPS)/7_views.sum: $(REV2_STAMPS)/6_final.sum FORCE | $(REV2_STAMPS) $(REV2_LOGS)
	$(call when_changed,7_views,$< $(VIEW_INPUTS),$(REV2_VIEWS)/trk.lef,\
	    rm -rf $(REV2_VIEWS) && mkdir -p $(REV2_VIEWS) && \
	    cp $(REV2_RESULTS)/6_final.gds $(REV2_VIEWS)/trk.gds && \
	    for spef in $(REV2_RESULTS)/6_final_*.spef; do cp $$spef $(REV2_VIEWS)/trk_$${spef##*/6_final_}; done && \
	    export FLOW_DIR=$(REV2_FLOW) && \
	    $(OPENROAD) flow/views_layout.tcl && \
	    for mode in func shift bist; do VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl; done && \
	    for corner in slow fast; do VIEWS_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl; done)

# Slack of the paths that revision 2 added or rewired, on both final
# databases (build/flow/reports/eco_paths.txt, build/rev2/flow/reports/)
.PHONY: eco_paths
eco_paths: final rev2_final
	ECO_PATHS_REGISTERS=7 FLOW_DIR=$(FLOW) $(OPENROAD) scripts/eco_paths.tcl
	FLOW_DIR=$(REV2_FLOW) $(OPENROAD) scripts/eco_paths.tcl

# Instance names, masters, places and orientations of release 1.1's and
# revision 2's final databases as odb returns them, byte for byte: only the
# taken spares may be renamed. eco_names_fault runs it on a copy of revision
# 2's database with one name changed, and passes only if the check fails.
.PHONY: eco_names eco_names_fault
eco_names: final rev2_final
	python3 scripts/eco_names.py $(RESULTS)/6_final.odb $(REV2_RESULTS)/6_final.odb \
	    --report $(REV2_FLOW)/reports/eco_names.txt
eco_names_fault: rev2_final
	ECO_NAMES_DB=$(REV2_RESULTS)/6_final.odb ECO_NAMES_FAULT=$(REV2_FLOW)/eco_names_fault.odb \
	    $(OPENROAD) scripts/eco_names_fault.tcl
	if python3 scripts/eco_names.py $(RESULTS)/6_final.odb $(REV2_FLOW)/eco_names_fault.odb \
	        --report $(REV2_FLOW)/reports/eco_names_fault.txt; then \
	    echo "eco_names passed a database with a changed name"; exit 1; fi
	grep -q "^DIFFERS" $(REV2_FLOW)/reports/eco_names_fault.txt
	rm -f $(REV2_FLOW)/eco_names_fault.odb
	@echo "eco_names_fault: the check failed on the changed name, as it must"

# Before-and-after table of release 1.1's and revision 2's sign-off runs
# (worst slack by mode and corner, layout, power and frozen figures), from
# the report.json files of the last `make signoff`; ECO_COMPARE_PREVIOUS=REPORT adds an earlier
# run's column where its figures differ
.PHONY: eco_compare
eco_compare:
	python3 scripts/eco_compare.py build/signoff/trk/report.json build/signoff/trk_rev2/report.json \
	    $(if $(ECO_COMPARE_PREVIOUS),--previous $(ECO_COMPARE_PREVIOUS)) -o $(REV2_FLOW)/reports/eco_compare.rst

.PHONY: rev2_source rev2_synth rev2_final rev2_views
rev2_source: $(REV2_STAMPS)/0_source.sum
rev2_synth:  $(REV2_STAMPS)/1_synth.sum
rev2_final:  $(REV2_STAMPS)/6_final.sum
rev2_views:  $(REV2_STAMPS)/7_views.sum

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_case early ci
check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose port sits on the wrong edge, and
# on one whose spare cells break the plan.
check_floorplan_case: place
	mkdir -p $(FLOW)/cases
	$(OPENROAD) tests/cases/pin_wrong_edge.tcl > $(FLOW)/cases/pin_wrong_edge.log 2>&1
	if CHECK_DATABASE=$(FLOW)/cases/pin_wrong_edge.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW)/cases/check_pin_wrong_edge.log 2>&1; then \
	    echo "check_floorplan passed a port on the wrong edge"; exit 1; \
	fi
	grep "^FAIL  pin_edges" $(FLOW)/cases/check_pin_wrong_edge.log
	$(OPENROAD) tests/cases/spare_faults.tcl > $(FLOW)/cases/spare_faults.log 2>&1
	if CHECK_DATABASE=$(FLOW)/cases/spare_faults.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW)/cases/check_spare_faults.log 2>&1; then \
	    echo "check_floorplan passed spare cells against the plan"; exit 1; \
	fi
	grep "^FAIL  spare_kinds" $(FLOW)/cases/check_spare_faults.log
	grep "^FAIL  spare_fixed" $(FLOW)/cases/check_spare_faults.log
	grep "^FAIL  spare_connections" $(FLOW)/cases/check_spare_faults.log

early: place
	signoff run signoff/trk.toml --early $(RESULTS)/3_4_place.odb

# Four-state reset check, and the same check on a copy whose interrupt
# registers lost their reset, which it must fail.
.PHONY: xcheck xcheck_case
xcheck:
	scripts/xcheck.sh . build/xcheck

xcheck_case:
	rm -rf build/xcheck_case
	mkdir -p build/xcheck_case/src
	cp -r design.json rtl tb scripts build/xcheck_case/src/
	patch -s -d build/xcheck_case/src -p1 < tests/cases/xcheck_unreset_irq.patch
	if scripts/xcheck.sh build/xcheck_case/src build/xcheck_case > build/xcheck_case/check.log 2>&1; then \
	    echo "xcheck passed a design whose irq is unknown after reset"; exit 1; \
	fi
	grep "^XCHECK FAIL" build/xcheck_case/check.log

# BIST checks of the fault bench on the design, which they must pass, and on
# each bad input of tests/cases/trk_bist_cases_tb.sv, which they must fail
SRAM_MODELS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BIST_CASES       := select read_enable guard access before after no_failure tap_macro second_run
BIST_CASES_BUILD ?= build/bist_cases

.PHONY: bist_cases
bist_cases:
	mkdir -p $(BIST_CASES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -j $(THREADS) --top-module trk_bist_cases_tb \
	    --output-groups $(THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(BIST_CASES_BUILD)/obj -o bench \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    $(RTL) model/trk_model.sv tb/trk_tb.sv tb/trk_fault_tb.sv tests/cases/trk_bist_cases_tb.sv \
	    > $(BIST_CASES_BUILD)/build.log 2>&1
	$(BIST_CASES_BUILD)/obj/bench +test=bist > $(BIST_CASES_BUILD)/none.log 2>&1
	grep -q "^BENCH PASS" $(BIST_CASES_BUILD)/none.log
	for bad in $(BIST_CASES); do \
	    $(BIST_CASES_BUILD)/obj/bench +test=bist +bad=$$bad > $(BIST_CASES_BUILD)/$$bad.log 2>&1 || true; \
	    grep -m 1 "^BENCH FAIL: bist:" $(BIST_CASES_BUILD)/$$bad.log || { echo "the BIST checks passed case $$bad"; exit 1; }; \
	done

# Shift through every chain of the placed netlist, and through a copy with
# chain 3 cut at its first flop, which must fail.
.PHONY: scan_shift scan_shift_case
scan_shift: place
	scripts/scan_shift.sh $(RESULTS)/3_4_place.odb $(FLOW)/reports/scan_chains.txt build/scan

scan_shift_case: place
	mkdir -p build/scan_case
	CASE_DATABASE=$(RESULTS)/3_4_place.odb CASE_CHAINS=$(FLOW)/reports/scan_chains.txt \
	    CASE_OUTPUT=build/scan_case/cut.odb $(OPENROAD) tests/cases/scan_cut_chain.tcl > build/scan_case/cut.log 2>&1
	if scripts/scan_shift.sh build/scan_case/cut.odb $(FLOW)/reports/scan_chains.txt build/scan_case \
	        > build/scan_case/check.log 2>&1; then \
	    echo "scan_shift passed a cut chain"; exit 1; \
	fi
	grep "^SCAN FAIL chain 3" build/scan_case/check.log

# BIST run of the fault bench on the final netlist with the kit's cell and
# macro models, and on a bench that drops its first fault, which must fail.
# The hand-off's final netlist is revision 2's, run with revision 2's bench;
# release 1.1's takes BIST_NETLIST=build/flow/results/6_final.v
# BENCH_SOURCE=. The netlist is read as it stands, so make rev2_final first:
# neither target may start a flow stage.
BIST_NETLIST ?= $(REV2_RESULTS)/6_final.v
BENCH_SOURCE ?= $(REV2_SRC)
BIST_BUILD   ?= build/bist_final
export BENCH_SOURCE

.PHONY: bist_final bist_final_case
bist_final:
	scripts/bist_final.sh $(BIST_NETLIST) $(BIST_BUILD)/design

bist_final_case:
	mkdir -p $(BIST_BUILD)/no_failure
	if scripts/bist_final.sh $(BIST_NETLIST) $(BIST_BUILD)/no_failure trk_bist_final_case_tb \
	        tests/cases/trk_bist_final_case_tb.sv > $(BIST_BUILD)/no_failure/check.log 2>&1; then \
	    echo "bist_final passed a bench that ignores a fault"; exit 1; \
	fi
	grep "^BENCH FAIL: bist: STATUS" $(BIST_BUILD)/no_failure/check.log

# BIST power and static drop beside the workload's, which come from the last
# full sign-off run of signoff/trk.toml. Without that run there is nothing to
# compare, so the target stops before the simulation. The BIST run keeps the
# pass-through traffic running and draws nearly as much as the workload, so
# the grid is judged at its power too.
POWER_STAGE ?= 6_final
FULL_REPORT := build/signoff/trk/report.json
BIST_REPORT := build/signoff/bist_power/report.json

define POWER_TABLE
import json
import sys

names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
         "combinational_power_mw", "leakage_power_mw"]
columns = []
for path in sys.argv[1:]:
    report = json.load(open(path))
    figures = report["checks"].get("power", {}).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"{path} holds no power figure")
    database = next((name for name in report["inputs"] if name.endswith(".odb")), "unknown")
    columns.append((database.split("/")[-1], figures))

print(f"{'':<24}{'workload':>16}{'BIST':>16}")
print(f"{'database':<24}" + "".join(f"{database:>16}" for database, _ in columns))
for name in names:
    print(f"{name:<24}" + "".join(f"{figures[name]['value']:>16.3f}" for _, figures in columns))
endef
export POWER_TABLE

.PHONY: bist_power
bist_power:
	test -f $(FULL_REPORT) || { echo "$(FULL_REPORT) is missing: run signoff on signoff/trk.toml first"; exit 1; }
	signoff run signoff/trk_bist_power.toml --only power,ir -D stage=$(POWER_STAGE) -j $(THREADS) --out build/signoff/bist_power
	python3 -c "$$POWER_TABLE" $(FULL_REPORT) $(BIST_REPORT)

# Current density of every grid segment and via, from the currents that the
# ir checks of the workload's and the BIST run's sign-off wrote, and the
# inputs that the check must fail on
.PHONY: current_density current_density_case
SIGNOFF_OUT  ?= build/signoff/trk
DENSITY_RUNS ?= build/signoff/trk build/signoff/bist_power
SRAM_LEFS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
GRID_LEFS   := --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               --lef $(SRAM_LEFS)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
               --lef $(SRAM_LEFS)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

current_density:
	status=0; \
	for folder in $(DENSITY_RUNS); do \
	    python3 scripts/current_density.py $$folder $(GRID_LEFS) --report $$folder/current_density.txt || status=1; \
	done; \
	exit $$status

current_density_case:
	tests/cases/current_density_overload.sh $(SIGNOFF_OUT) build/current_density_case $(GRID_LEFS)

# What CI runs on every landing: release 1.1's design to placement, and
# revision 2's RTL and bench
ci:
	signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci
	$(MAKE) --no-print-directory rev2_source
	signoff run signoff/trk_rev2.toml --only lock,design,bench -j 12 --out build/signoff/ci-rev2
	$(MAKE) --no-print-directory xcheck xcheck_case bist_cases
	$(MAKE) --no-print-directory check_floorplan check_floorplan_case early
	signoff run signoff/trk.toml --only crossings,structure -D stage=3_4_place -j 12 --out build/signoff/ci-placed
	$(MAKE) --no-print-directory scan_shift scan_shift_case antenna_gds_case

# ----------------------------------------------------------------------------
# Sign-off of the final layout
# ----------------------------------------------------------------------------

SIGNOFF_JOBS := 12

.PHONY: check_final scan_shift_final signoff
check_final: final
	CHECK_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

scan_shift_final: final
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(FLOW)/reports/scan_chains.txt build/scan_final

# Hand-off views against the final layout: pins, taps and port timing at
# both corners
.PHONY: check_views check_views_case
check_views: views
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(OPENROAD) scripts/check_views_timing.tcl > $(LOGS)/check_views_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/check_views_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --views $(VIEWS) --reports $(FLOW)/reports

# The check must fail on an abstract with an output moved to the west edge
# and on a slow model with one setup figure raised.
check_views_case: check_views
	python3 tests/cases/views_altered.py $(VIEWS) $(FLOW)/cases/views
	if python3 scripts/check_views.py --views $(FLOW)/cases/views --reports $(FLOW)/reports \
	        > $(FLOW)/cases/check_views_altered.log 2>&1; then \
	    echo "check_views passed altered views"; exit 1; \
	fi
	grep "^FAIL  pin_edges" $(FLOW)/cases/check_views_altered.log
	grep "^FAIL  timing_slow" $(FLOW)/cases/check_views_altered.log

# Revision 2's own checks: the same scripts on the ECO's database, views,
# chain listing and sign-off runs
.PHONY: check_final_rev2 check_views_rev2 scan_shift_final_rev2 bist_power_rev2 current_density_rev2
check_final_rev2: rev2_final
	CHECK_DATABASE=$(REV2_RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

scan_shift_final_rev2: rev2_final
	scripts/scan_shift.sh $(REV2_RESULTS)/6_final.odb $(REV2_FLOW)/reports/scan_chains.txt build/scan_final_rev2

check_views_rev2: rev2_views
	for corner in slow fast; do \
	    FLOW_DIR=$(REV2_FLOW) CHECK_CORNER=$$corner $(OPENROAD) scripts/check_views_timing.tcl \
	        > $(REV2_LOGS)/check_views_$$corner.log 2>&1 || { tail -20 $(REV2_LOGS)/check_views_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --views $(REV2_VIEWS) --reports $(REV2_FLOW)/reports

REV2_REPORT       := build/signoff/trk_rev2/report.json
REV2_BIST_REPORT  := build/signoff/bist_power_rev2/report.json

bist_power_rev2:
	test -f $(REV2_REPORT) || { echo "$(REV2_REPORT) is missing: run signoff on signoff/trk_rev2.toml first"; exit 1; }
	signoff run signoff/trk_bist_power.toml --only power,ir -D stage=6_final -D results=$(REV2_RESULTS) \
	    -D design=$(REV2)/design.json -j $(THREADS) --out build/signoff/bist_power_rev2
	python3 -c "$$POWER_TABLE" $(REV2_REPORT) $(REV2_BIST_REPORT)

current_density_rev2:
	$(MAKE) --no-print-directory current_density DENSITY_RUNS="build/signoff/trk_rev2 build/signoff/bist_power_rev2"

# The whole sign-off of release 1.1 and of revision 2, then the project's own
# checks of both final layouts. Every step runs, and the target fails if any
# of them failed.
signoff: views rev2_views rev2_synth
	status=0; \
	signoff run signoff/trk.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in check_final check_views scan_shift_final bist_power current_density antenna_gds; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	signoff run signoff/trk_rev2.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in check_final_rev2 check_views_rev2 scan_shift_final_rev2 bist_power_rev2 current_density_rev2 eco_paths eco_names eco_names_fault antenna_gds_rev2; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Antenna ratios of each final GDS with the macros' metal and gates
# (scripts/antenna_gds.py; over half an hour each). antenna_gds_case runs it
# on tests/cases/antenna_plates.py's layout and passes only if the check
# fails on the two gates that it must flag and on no other.
.PHONY: antenna_gds antenna_gds_rev2 antenna_gds_case
antenna_gds: final
	python3 scripts/antenna_gds.py $(RESULTS)/6_final.gds --out $(FLOW)/reports/antenna_gds --threads $(THREADS)
antenna_gds_rev2: rev2_final
	python3 scripts/antenna_gds.py $(REV2_RESULTS)/6_final.gds --out $(REV2_FLOW)/reports/antenna_gds --threads $(THREADS)
antenna_gds_case:
	rm -rf build/antenna_gds_case && mkdir -p build/antenna_gds_case
	$(PYTHON_EXE) tests/cases/antenna_plates.py build/antenna_gds_case/plates.gds
	if python3 scripts/antenna_gds.py build/antenna_gds_case/plates.gds --out build/antenna_gds_case --threads 2; then \
	    echo "antenna_gds passed a layout with two gates over the limit"; exit 1; fi
	grep -qx "gates over the limit: 2" build/antenna_gds_case/antenna_gds.txt
	grep -q "gate polygon: (0.8,0;0.8,1;1.2,1;1.2,0): Metal1 500," build/antenna_gds_case/antenna_gds.txt
	grep -q "gate polygon: (40.8,0;40.8,1;41.2,1;41.2,0): Metal1 500," build/antenna_gds_case/antenna_gds.txt
	@echo "antenna_gds_case: the check failed on gates A and B and passed gate C, as it must"

# Layout picture of revision 2's final database for the README
.PHONY: picture
picture: rev2_final
	openroad -python scripts/layout_picture.py $(REV2_RESULTS)/6_final.odb doc/layout_final.png 800

# Per-layer RC of the flow's estimates, fitted to the final layout's slow
# extraction. Run it after a final layout whose wiring changed much, review
# the figures and commit flow/layer_rc.tcl: every stage from the floorplan on
# then runs again.
.PHONY: layer_rc
layer_rc:
	$(if $(LAYER_RC_SOURCE),,$(error give LAYER_RC_SOURCE, the run that made the final layout))
	$(PYTHON_EXE) scripts/fit_layer_rc.py $(RESULTS)/6_final.def $(RESULTS)/6_final_slow.spef \
	    --spef-factor 1.12 --slow 1.12 --fast 0.88 --source "$(LAYER_RC_SOURCE)" -o flow/layer_rc.tcl

.PHONY: clean_flow
clean_flow:
	rm -rf $(FLOW)
