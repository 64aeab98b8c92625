# Zofingen-TXD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
.DEFAULT_GOAL := all

BLOCKS := txd_port zofingen_txd
STAGES := synth floorplan place cts route final views equiv route_drc route_nets slack netlist sdc spef gds picture \
  floorplan_check floorplan_check_case scan_check scan_check_case scan_sim scan_sim_case \
  slvt_share slvt_share_case early signoff_run clean
B ?= txd_port
BUILD ?= build
$(if $(wildcard $(BUILD)/.),,$(shell mkdir -p "$$(readlink -m $(BUILD))"))
DIR := $(BUILD)/$(B)
THREADS ?= 4

# Layout runs repeat exactly only at one thread count, so each level's is
# fixed: the partition's pr9 and the top's tr17 were made with these.
LAYOUT_THREADS_txd_port := 4
LAYOUT_THREADS_zofingen_txd := 10
LAYOUT_THREADS := $(LAYOUT_THREADS_$(B))

# kit, with the slow corner for the flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= L R
lib_set = $(foreach vt,$(VT_FLAVOURS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
upper = $(shell echo $(1) | tr a-z A-Z)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE ?= python3
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)
YOSYS ?= yosys

# macros: the SRAMs have one view, the MAC and the partition one a corner
SRAM_NAMES := fakeregfile_128x64 fakeram_256x64
SRAM_LIBS := $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
CORNERS := ss tt ff
PART_VIEWS := $(BUILD)/txd_port/views
PART_LEF := $(PART_VIEWS)/txd_port.lef
part_lib = $(PART_VIEWS)/txd_port_$(1).lib
PART_VIEW_FILES := $(PART_LEF) $(foreach c,$(CORNERS),$(call part_lib,$(c)))

# the top's views for the chip: abstract, and a timing model for each mode
# and corner
MODES := func shift
TOP_VIEWS := $(BUILD)/zofingen_txd/views
TOP_LEF := $(TOP_VIEWS)/zofingen_txd.lef
TOP_LIBS := $(foreach m,$(MODES),$(foreach c,$(CORNERS),$(TOP_VIEWS)/zofingen_txd_$(m)_$(c).lib))
TOP_VIEW_FILES := $(TOP_LEF) $(TOP_LIBS)

# Flat checks link the partition's netlist under the top, so they read the
# cells, SRAMs and MAC of one corner and never the partition's view.
flat_libs = $(call lib_set,$(call upper,$(1))) $(SRAM_LIBS) views/rx_mac_quad_$(1).lib

# The top synthesizes with the partition as a black box from its header, so
# that it need not wait for the partition's layout; the layout and the
# netlists written from it take the partition's views.
ifeq ($(B),zofingen_txd)
  BOXES := rx_mac_quad txd_port
  CLOCKS := core_clk mgmt_clk
  RESETS := core_rst_n mgmt_rst_n
  SYNTH_LIBS := $(SRAM_LIBS) views/rx_mac_quad_ss.lib
  LAYOUT_LIBS := $(SYNTH_LIBS) $(call part_lib,ss)
  MACRO_LEFS := $(SRAM_LEFS) views/rx_mac_quad.lef $(PART_LEF)
  LAYOUT_INPUTS := views/rx_mac_quad.lef views/rx_mac_quad_ss.lib $(PART_VIEW_FILES)
else
  BOXES := rx_mac_quad
  CLOCKS := core_clk
  RESETS := core_rst_n
  SYNTH_LIBS := $(SRAM_LIBS)
  LAYOUT_LIBS := $(SYNTH_LIBS)
  MACRO_LEFS := $(SRAM_LEFS)
  LAYOUT_INPUTS :=
endif

# design sources
# The partition's list holds its own hierarchy only, so that a change in the
# top's RTL leaves the partition's stages as they are.
PART_RTL := rtl/txd_pkg.sv $(addprefix rtl/,clock_gate.sv credit_ctrl.sv frame_commit.sv \
  port_input.sv req_queue.sv request_lane.sv slot_decode.sv sram_1r1w_128x64.sv start_scan.sv \
  txd_port.sv write_packer.sv)
ifeq ($(B),txd_port)
  RTL ?= $(PART_RTL)
else
  RTL ?= rtl/txd_pkg.sv $(filter-out rtl/txd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
FUNC_SDC ?= constraints/$(B).func.sdc
PARAMETERS ?=

# stage files
SYNTH_V := $(DIR)/1_synth.v
SYNTH_SDC := $(DIR)/1_synth.sdc
FLOORPLAN_DB := $(DIR)/2_floorplan.odb
PLACE_DB := $(DIR)/3_place.odb
PLACE_DEF := $(DIR)/3_place.def
CTS_DB := $(DIR)/4_cts.odb
ROUTE_DB := $(DIR)/5_route.odb
ROUTE_DRC := $(DIR)/5_route_drc.rpt
FINAL_DB := $(DIR)/6_final.odb
FINAL_DEF := $(DIR)/6_final.def
FINAL_SDC := $(DIR)/6_final.sdc
STAMPS := $(DIR)/stamps
LOGS := $(DIR)/logs
CASES := $(DIR)/cases

# sign-off and the checks of both levels together
SIGNOFF := signoff
SIGNOFF_DIR := $(BUILD)/signoff
CHECKS := $(BUILD)/checks

.PHONY: tools_check all synth floorplan place cts route final eco views equiv route_drc route_nets slack \
  netlist sdc spef gds handoff picture model \
  mac_views mac_views_case floorplan_check floorplan_check_case scan_check scan_check_case scan_sim scan_sim_case \
  slvt_share slvt_share_case listed_miss_case xprop xprop_case flat_timing flat_timing_case \
  clock_insertion clock_insertion_case mac_ir mac_ir_case model_check model_check_case \
  early signoff signoff_run bench test ci clean FORCE
all: place

# Hash a stage's input files and settings into its stamp, and rewrite the
# stamp only when the hash differs, so that a stage reruns on a change of
# content and never on a change of date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "[make] $(B) $(notdir $@): inputs changed"; fi
endef

# Run one step with its log under build/B/logs, or in the folder given third
define logged
	@mkdir -p $(or $(3),$(LOGS))
	@echo "[make] $(if $(3),,$(B) )$(1): started $$(date +%T)"
	@$(2) 2>&1 | tee $(or $(3),$(LOGS))/$(1).log
	@echo "[make] $(if $(3),,$(B) )$(1): done $$(date +%T)"
endef

# Run a check on a bad input, with its log and expected verdict given
# second and third. The check must fail there and print that verdict,
# because a check that cannot run fails too.
comma := ,
define expect_failure
	@mkdir -p $(dir $(2))
	@echo "[make] $(1): checking a bad input, which must fail"
	@if $(4) > $(2) 2>&1; then \
	  tail -n 20 $(2); echo "[make] $(1): the check passed a bad input, see $(2)"; exit 1; \
	fi
	@if ! grep -E '$(3)' $(2); then \
	  tail -n 20 $(2); echo "[make] $(1): the check failed without its verdict, see $(2)"; exit 1; \
	fi
	@echo "[make] $(1): the check failed as it should"
endef

# synthesis
synth: $(SYNTH_V)

$(STAMPS)/1_synth: $(RTL) $(FUNC_SDC) tools/synth.tcl $(SYNTH_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(B) $(VT_FLAVOURS) $(BOXES) $(PARAMETERS))

$(SYNTH_V) $(SYNTH_SDC) &: $(STAMPS)/1_synth
	@mkdir -p $(DIR)/synth
	cp $(FUNC_SDC) $(SYNTH_SDC)
	$(call logged,1_synth,TOP=$(B) RTL_FILES="$(RTL)" BOXES="$(BOXES)" PARAMETERS="$(PARAMETERS)" SDC=$(FUNC_SDC) \
	  LIB_FILES="$(call lib_set,SS) $(SYNTH_LIBS)" OUT=$(SYNTH_V).tmp \
	  STAGES_DIR=$(DIR)/synth/stages REPORTS_DIR=$(DIR)/synth THREADS=$(THREADS) $(SYNTH))
	mv -f $(SYNTH_V).tmp $(SYNTH_V)

# Layout stages run the scripts in flow/B with this environment. Stage 2
# runs floorplan.tcl, then pdn.tcl, which saves 2_floorplan.odb; stage 3
# runs place.tcl, which starts from it and saves 3_place.odb and
# 3_place.def; each later stage starts from the one before. Scan flops are
# swapped by flow/common/scan_swap.tcl after the floorplan and stitched by
# flow/common/scan_stitch.tcl after global placement.
FLOW_DIR ?= flow/$(B)
export BLOCK := $(B)
export RESULTS_DIR := $(DIR)
export NETLIST := $(SYNTH_V)
export SDC_FILE := $(SYNTH_SDC)
export FLOW_HOME
export PLATFORM_DIR
export VT_FLAVOURS
export NUM_CORES := $(LAYOUT_THREADS)
export MACRO_LIBS := $(LAYOUT_LIBS)
ifeq ($(B),zofingen_txd)
  export PARTITION_LEF := $(PART_LEF)
endif

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(PLACE_DEF)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB) $(FINAL_DEF) $(DIR)/6_final.gds $(DIR)/6_final.v

# each stage's scripts, which its stamp hashes
stage_scripts = $(FLOW_DIR)/setup.tcl $(addprefix $(FLOW_DIR)/,$(1))

# The top asks the partition's own build for its views, layout and
# netlists, which redoes only what changed there. The partition keeps its
# own ECO setting, since an ECO given for the top would otherwise reach it
# and redo its final stage.
PARTITION_ECO ?= 1
ifeq ($(B),zofingen_txd)
$(PART_VIEW_FILES) &: FORCE
	$(MAKE) --no-print-directory views B=txd_port ECO=$(PARTITION_ECO)

$(BUILD)/txd_port/6_final.gds: FORCE
	$(MAKE) --no-print-directory final B=txd_port ECO=$(PARTITION_ECO)

$(BUILD)/txd_port/%.v: FORCE
	$(MAKE) --no-print-directory $@ B=txd_port ECO=$(PARTITION_ECO)
endif

# floorplan and power grid
$(STAMPS)/2_floorplan: $(SYNTH_V) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,floorplan.tcl pdn.tcl) \
	  flow/common/scan_swap.tcl,)

$(FLOORPLAN_DB): $(STAMPS)/2_floorplan
	$(call logged,2_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)
	$(call logged,2_pdn,$(PNR) $(FLOW_DIR)/pdn.tcl)
	@test -s $@

# placement
$(STAMPS)/3_place: $(FLOORPLAN_DB) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,place.tcl $(if $(filter zofingen_txd,$(B)),stations.tcl scan_enable.tcl)) \
	  flow/common/scan_stitch.tcl flow/common/scan_domains.tcl,)

$(PLACE_DB) $(PLACE_DEF) &: $(STAMPS)/3_place
	$(call logged,3_place,$(PNR) $(FLOW_DIR)/place.tcl)
	@test -s $(PLACE_DB) -a -s $(PLACE_DEF)

# clock tree
$(STAMPS)/4_cts: $(PLACE_DB) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,cts.tcl),)

$(CTS_DB): $(STAMPS)/4_cts
	$(call logged,4_cts,$(PNR) $(FLOW_DIR)/cts.tcl)
	@test -s $@

# routing
$(STAMPS)/5_route: $(CTS_DB) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,route.tcl),)

$(ROUTE_DB) $(ROUTE_DRC) &: $(STAMPS)/5_route
	$(call logged,5_route,$(PNR) $(FLOW_DIR)/route.tcl)
	@test -s $(ROUTE_DB) -a -f $(ROUTE_DRC)

# Read the router's violations from its report and from the route log
route_drc: $(ROUTE_DB)
	$(call logged,route_drc,REPORT=$(ROUTE_DRC) LOG=$(LOGS)/5_route.log tclsh scripts/route_drc.tcl)

# unrouted nets and unconnected supplies
route_nets: $(ROUTE_DB)
	$(call logged,route_nets,IN=$(ROUTE_DB) $(PNR) scripts/route_nets.tcl)

# ECO on the routed database: repair of the last misses on extracted
# parasitics, with only the touched nets routed again. ECO=0 finishes the
# route as it is.
ECO ?= 1
ECO_DB := $(DIR)/5_eco.odb
$(STAMPS)/5_eco: $(ROUTE_DB) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,eco.tcl) $(if $(filter zofingen_txd,$(B)),$(ECO_REPAIR_HOOK)),)

$(ECO_DB): $(STAMPS)/5_eco
	$(call logged,5_eco,ECO_FROM=5_route $(PNR) $(FLOW_DIR)/eco.tcl)
	@test -s $@

eco: $(ECO_DB)
FINAL_INPUT := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB))

# finishing
$(STAMPS)/6_final: $(FINAL_INPUT) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_scripts,final.tcl),$(ECO))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_SDC) &: $(STAMPS)/6_final
	$(call logged,6_final,FINAL_FROM=$(basename $(notdir $(FINAL_INPUT))) $(PNR) $(FLOW_DIR)/final.tcl)
	@test -s $(FINAL_DB) -a -s $(FINAL_DEF) -a -s $(FINAL_SDC)

# Read the worst setup and hold slack at both corners from the final log
slack: $(FINAL_DB)
	$(call logged,slack,LOG=$(LOGS)/6_final.log tclsh scripts/final_slack.tcl)

# GDS of a DEF, with the cells' and the partition's layouts merged in. The
# SRAMs and the MAC have no layout of their own.
# The flow's stream script reads a block's GDS into the cells already read,
# so the kit's cells that the partition's GDS carries too were drawn twice,
# and the top's txd_port no longer matched the partition's own GDS (sign-off
# of runs tr12 and tr13, lvs and drc). The top is therefore merged by
# scripts/gds_merge.py, which takes the kit's cells once and the partition's
# layout whole; the partition keeps the flow's stream script.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS :=
ifeq ($(B),zofingen_txd)
  BLOCK_GDS := $(BUILD)/txd_port/6_final.gds
endif
export GDS_ALLOW_EMPTY := (fake|rx_mac_quad).*

$(DIR)/%.gds: $(DIR)/%.def $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DIR)/klayout.lyt --reference-dir $(DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
ifeq ($(B),zofingen_txd)
	$(call logged,$*_gds,klayout -zz -rd design_name=$(B) -rd in_def=$< -rd cell_files="$(CELL_GDS)" \
	  -rd block_files="$(BLOCK_GDS)" -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(DIR)/klayout.lyt \
	  -r scripts/gds_merge.py)
else
	$(call logged,$*_gds,klayout -zz -rd design_name=$(B) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
endif
	mv -f $(@:.gds=.tmp.gds) $@

# netlist of a saved stage
$(DIR)/%.v: $(DIR)/%.odb
	$(call logged,$*_netlist,IN=$< OUT=$@.tmp LIB_FILES="$(call lib_set,SS) $(LAYOUT_LIBS)" \
	  $(PNR) flow/common/write_netlist.tcl)
	mv -f $@.tmp $@

# Partition views for the top, written by flow/txd_port/views.tcl from the
# stage VIEW_STAGE: the abstract, then each corner's Liberty in a session of
# its own.
VIEW_STAGE ?= 6_final

ifeq ($(B),txd_port)
views: $(PART_VIEW_FILES)

$(STAMPS)/views: $(DIR)/$(VIEW_STAGE).odb $(SYNTH_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/setup.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_STAGE))

$(PART_LEF): $(STAMPS)/views
	@mkdir -p $(@D)
	$(call logged,views_lef,VIEW=lef VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(@D) OUT=$@.tmp $(PNR) $(FLOW_DIR)/views.tcl)
	mv -f $@.tmp $@

$(PART_VIEWS)/txd_port_%.lib: $(STAMPS)/views
	@mkdir -p $(@D)
	$(call logged,views_$*,VIEW=$* VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(@D) OUT=$@.tmp $(PNR) $(FLOW_DIR)/views.tcl)
	mv -f $@.tmp $@
endif

# Top views for the chip, written by flow/zofingen_txd/views.tcl from the
# final layout and its parasitics: the abstract with supply pins on the M9
# straps, then each mode and corner's model in a session of its own.
ifeq ($(B),zofingen_txd)
views: $(TOP_VIEW_FILES)

$(STAMPS)/views: $(FINAL_DB) $(foreach m,$(MODES),constraints/$(B).$(m).sdc) $(LAYOUT_INPUTS) \
    $(foreach c,tt ff,views/rx_mac_quad_$(c).lib) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/setup.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),6_final)

$(TOP_LEF): $(STAMPS)/views
	@mkdir -p $(@D)
	$(call logged,views_lef,VIEW=lef VIEWS_DIR=$(@D) OUT=$@.tmp $(PNR) $(FLOW_DIR)/views.tcl)
	mv -f $@.tmp $@

$(TOP_VIEWS)/zofingen_txd_%.lib: $(STAMPS)/views
	@mkdir -p $(@D)
	$(call logged,views_$*,MODE=$(word 1,$(subst _, ,$*)) VIEW=$(word 2,$(subst _, ,$*)) VIEWS_DIR=$(@D) OUT=$@.tmp \
	  $(PNR) $(FLOW_DIR)/views.tcl)
	mv -f $@.tmp $@
endif

# Hand-off views of a level: netlist, SDC of each mode, SPEF at SS and FF
# and GDS of the final layout, with the level's views (abstract and timing)
SPEF_CORNERS := ss ff
SPEF_FILES := $(foreach c,$(SPEF_CORNERS),$(DIR)/6_final_$(c).spef)
MODE_SDCS := $(foreach m,$(MODES),$(DIR)/$(B).$(m).sdc)

netlist: $(DIR)/6_final.v
sdc: $(MODE_SDCS)
spef: $(SPEF_FILES)
gds: $(DIR)/6_final.gds

$(DIR)/$(B).%.sdc: constraints/$(B).%.sdc
	cp $< $@

# The hand-off SPEF is the final stage's extraction, from which the views
# and models are written. OpenROAD's own extraction of the same partition
# gave 6.5% less capacitance in all (pr8), so a flat analysis of the chip
# with it would not match the models. The kit has one set of rules, so both
# corners get the same file.
$(SPEF_FILES): $(FINAL_DB)
	@test -s $(DIR)/6_final.spef
	cp $(DIR)/6_final.spef $@

HANDOFF_FILES := $(foreach b,$(BLOCKS),$(addprefix $(BUILD)/$(b)/,6_final.v 6_final.gds $(b).func.sdc $(b).shift.sdc \
  $(foreach c,$(SPEF_CORNERS),6_final_$(c).spef))) $(PART_VIEW_FILES) $(TOP_VIEW_FILES)

handoff:
	$(MAKE) --no-print-directory netlist sdc spef gds views B=txd_port
	$(MAKE) --no-print-directory netlist sdc spef gds views B=zofingen_txd
	@echo "[make] hand-off views:"
	@ls -l $(HANDOFF_FILES)
	@sha256sum $(HANDOFF_FILES) > $(BUILD)/handoff.sha256
	@echo "[make] checksums in $(BUILD)/handoff.sha256"

# layout picture of a stage, drawn by OpenROAD from the DEF, with its
# longer side in pixels
PICTURE_STAGE ?= 6_final
PICTURE_SIZE ?= 2400

picture: $(DIR)/$(PICTURE_STAGE).def
	@mkdir -p runs/pictures
	$(call logged,picture_$(PICTURE_STAGE),QT_QPA_PLATFORM=offscreen DEF=$< IMAGE_SIZE=$(PICTURE_SIZE) \
	  IMAGE=runs/pictures/$(B)_$(PICTURE_STAGE).png $(OPENROAD) scripts/picture.tcl)

# equivalence of a stage's netlist with the RTL; after the scan swap the
# check holds scan_en at 0
EQ_STAGE ?= 1_synth
RESET_CYCLES ?= 4
EQ_SCAN := $(if $(filter 1_synth,$(EQ_STAGE)),0,1)

equiv: $(DIR)/$(EQ_STAGE).v
	$(call logged,equiv_$(EQ_STAGE),TOP=$(B) RTL_FILES="$(RTL)" BOXES="$(BOXES)" CLOCKS="$(CLOCKS)" RESETS="$(RESETS)" \
	  RESET_CYCLES=$(RESET_CYCLES) LIB_FILES="$(call lib_set,SS) $(SYNTH_LIBS)" NETLIST=$< HINTS=$(DIR)/synth/stages \
	  SCAN=$(EQ_SCAN) WORK_DIR=$(DIR)/equiv/$(EQ_STAGE) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV))

# floorplan and scan targets of the placed design
floorplan_check: $(PLACE_DEF)
	$(call logged,floorplan_check,DEF=$(PLACE_DEF) $(PNR) scripts/floorplan_check.tcl)

floorplan_check_case: $(PLACE_DEF)
	@mkdir -p $(CASES)
	$(call logged,floorplan_case,IN=$(PLACE_DEF) OUT=$(CASES)/floorplan_faults.def $(PNR) tests/cases/floorplan_faults.tcl)
	$(call expect_failure,floorplan_check,$(LOGS)/floorplan_case_check.log,^floorplan check $(B): .* [1-9][0-9]* failed,\
	  DEF=$(CASES)/floorplan_faults.def $(PNR) scripts/floorplan_check.tcl)
	@for name in macro_orientation keepouts pin_sides; do \
	  grep -q "^FAIL $$name:" $(LOGS)/floorplan_case_check.log || { echo "[make] floorplan_check missed the fault in $$name"; exit 1; }; \
	done

# scan chains of the placed design
scan_check: $(PLACE_DB)
	$(call logged,scan_check,IN=$(PLACE_DB) $(PNR) scripts/scan_check.tcl)

scan_check_case: $(PLACE_DB)
	@mkdir -p $(CASES)
	$(call logged,scan_case,IN=$(PLACE_DB) OUT=$(CASES)/scan_broken.odb $(PNR) tests/cases/scan_broken_chain.tcl)
	$(call expect_failure,scan_check,$(LOGS)/scan_case_check.log,^scan_check: FAIL chain,\
	  IN=$(CASES)/scan_broken.odb $(PNR) scripts/scan_check.tcl)

# Checks of a saved stage, the final one unless CHECK_STAGE names another
CHECK_STAGE ?= 6_final
CHECK_DB := $(DIR)/$(CHECK_STAGE).odb
CHECK_V := $(DIR)/$(CHECK_STAGE).v

# SLVT share of the cells
slvt_share: $(CHECK_DB)
	$(call logged,slvt_share,IN=$< $(PNR) scripts/slvt_share.tcl)

slvt_share_case: $(CHECK_DB)
	@mkdir -p $(CASES)
	$(call logged,slvt_case,IN=$< OUT=$(CASES)/slvt_swapped.odb $(PNR) tests/cases/slvt_swapped.tcl)
	$(call expect_failure,slvt_share,$(LOGS)/slvt_case_check.log,^slvt_share: FAIL .* SLVT cells of,\
	  IN=$(CASES)/slvt_swapped.odb $(PNR) scripts/slvt_share.tcl)

# Scan shift through every chain of a stage's netlist, with cell models
# from the slow Liberty. The top's chains run through the partition's
# netlist of the same stage, and the MAC is its empty stub.
CELL_MODELS := $(BUILD)/cell_models.v
SCAN_FILES := $(CELL_MODELS) views/fakeregfile_128x64.v tests/scan/scan_tb.sv +chains=$(DIR)/scan_chains.txt
ifeq ($(B),zofingen_txd)
  SCAN_FILES += +define+TOP_LEVEL views/fakeram_256x64.v rtl/rx_mac_quad.sv $(BUILD)/txd_port/$(CHECK_STAGE).v \
    +partition_chains=$(BUILD)/txd_port/scan_chains.txt
scan_sim scan_sim_case: $(BUILD)/txd_port/$(CHECK_STAGE).v
endif

$(CELL_MODELS): tests/scan/cell_models.tcl
	LIB_FILES="$(call lib_set,SS)" OUT=$@.tmp $(YOSYS) -q -c tests/scan/cell_models.tcl
	mv -f $@.tmp $@

scan_sim: $(CHECK_V) $(CELL_MODELS)
	$(call logged,scan_sim,$(call SIM_NETLIST,scan_tb,$(SCAN_FILES) $(CHECK_V)))
	@grep -q "^scan: PASS" $(LOGS)/scan_sim.log || { echo "[make] $(B) scan_sim: no PASS line"; exit 1; }

scan_sim_case: $(CHECK_V) $(CELL_MODELS)
	@mkdir -p $(CASES)
	$(call logged,scan_cut,IN=$(CHECK_V) OUT=$(CASES)/scan_cut.v tclsh tests/cases/scan_cut_link.tcl)
	$(call expect_failure,scan_sim,$(LOGS)/scan_cut_sim.log,scan: FAIL,\
	  $(call SIM_NETLIST,scan_tb,$(SCAN_FILES) $(CASES)/scan_cut.v))

# The MAC's views against requirement 1's figures: the abstract, the ports
# of the views and the model, the supply current, and each corner's timing
# in a session of its own
mac_views:
	$(call logged,mac_views,MAC_CHECK_DIR=$(CHECKS)/mac_views sta -no_init -exit views/check_mac_views.tcl,$(CHECKS)/logs)
	@grep -q "^rx_mac_quad views: all checks passed" $(CHECKS)/logs/mac_views.log || { echo "[make] mac_views: no pass line"; exit 1; }

# Copies of the views with one figure changed each, which must fail
MAC_CASES := $(CHECKS)/mac_views_case
mac_case_check = MAC_VIEWS=$(MAC_CASES)/$(1) MAC_CHECK_DIR=$(MAC_CASES)/$(1)/scratch sta -no_init -exit views/check_mac_views.tcl

mac_views_case:
	$(call logged,mac_views_case_m7,OUT=$(MAC_CASES)/m7_obstruction FIGURE=m7_obstruction tclsh tests/cases/mac_views_changed.tcl,$(CHECKS)/logs)
	$(call expect_failure,mac_views,$(CHECKS)/logs/mac_views_case_m7_check.log,^FAIL abstract: M7 is not blocked,\
	  $(call mac_case_check,m7_obstruction))
	$(call logged,mac_views_case_hold,OUT=$(MAC_CASES)/ff_hold FIGURE=ff_hold tclsh tests/cases/mac_views_changed.tcl,$(CHECKS)/logs)
	$(call expect_failure,mac_views,$(CHECKS)/logs/mac_views_case_hold_check.log,^FAIL ff input hold,\
	  $(call mac_case_check,ff_hold))

# A failed CI step against its row in signoff/pending, on constructed router
# reports, unrouted nets and final logs. Within its bound the step is a
# listed miss; beyond it, and on a row without a readable bound, it fails.
LISTED_CASES := $(CHECKS)/listed_miss_case
listed_miss_check = NAME=$(1) LOG=$(LISTED_CASES)/$(2).log PENDING=$(LISTED_CASES)/pending tclsh scripts/listed_miss.tcl

listed_miss_case:
	$(call logged,listed_miss_inputs,OUT=$(LISTED_CASES) tclsh tests/cases/listed_miss_inputs.tcl,$(CHECKS)/logs)
	@for name in drc_within drc_over drc_outside; do \
	  echo "[make] listed_miss_case: route_drc on $$name"; \
	  REPORT=$(LISTED_CASES)/$$name.rpt LOG=$(LISTED_CASES)/$$name.route.log tclsh scripts/route_drc.tcl \
	    > $(LISTED_CASES)/$$name.log || true; \
	done
	@for name in nets_within nets_extra; do \
	  echo "[make] listed_miss_case: route_nets on $$name"; \
	  TECH_LEF=$(TECH_LEF) IN=$(LISTED_CASES)/$$name.def OUT=$(LISTED_CASES)/$$name.odb $(PNR) tests/cases/def_to_odb.tcl \
	    > $(LISTED_CASES)/$$name.odb.log; \
	  IN=$(LISTED_CASES)/$$name.odb $(PNR) scripts/route_nets.tcl > $(LISTED_CASES)/$$name.log || true; \
	done
	@for name in slack_within slack_worse slack_unread; do \
	  echo "[make] listed_miss_case: final_slack on $$name"; \
	  LOG=$(LISTED_CASES)/$$name.final.log tclsh scripts/final_slack.tcl > $(LISTED_CASES)/$$name.log || true; \
	done
	$(call logged,listed_miss_case_drc_within,$(call listed_miss_check,case-route-drc,drc_within),$(CHECKS)/logs)
	$(call logged,listed_miss_case_nets_within,$(call listed_miss_check,case-route-nets,nets_within),$(CHECKS)/logs)
	$(call logged,listed_miss_case_slack_within,$(call listed_miss_check,case-slack,slack_within),$(CHECKS)/logs)
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_drc_over.log,^listed_miss: FAIL 5 router violations$(comma) bound 4$$,\
	  $(call listed_miss_check,case-route-drc,drc_over))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_drc_outside.log,^listed_miss: FAIL .* at .250\.100.* lies outside every box,\
	  $(call listed_miss_check,case-route-drc,drc_outside))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_nets_extra.log,^listed_miss: FAIL unrouted net _012345_ matches none,\
	  $(call listed_miss_check,case-route-nets,nets_extra))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_slack_worse.log,^listed_miss: FAIL setup at SS is -300.0 ps,\
	  $(call listed_miss_check,case-slack,slack_worse))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_slack_unread.log,^listed_miss: final_slack could not run,\
	  $(call listed_miss_check,case-slack,slack_unread))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_malformed.log,^listed_miss: the bound of malformed-route-drc has a term that cannot be read,\
	  $(call listed_miss_check,malformed-route-drc,drc_within))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_unbounded.log,^listed_miss: the row of unbounded-slack does not begin with a bound,\
	  $(call listed_miss_check,unbounded-slack,slack_within))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_stage.log,^listed_miss: case-route has no figure,\
	  $(call listed_miss_check,case-route,drc_within))
	$(call expect_failure,listed_miss,$(CHECKS)/logs/listed_miss_case_unlisted.log,^listed_miss: .* has 0 rows for zofingen_txd-slack,\
	  $(call listed_miss_check,zofingen_txd-slack,slack_within))

# Control outputs after reset in four states, on the RTL
xprop:
	$(call logged,xprop,$(call SIM_RUN,xprop_tb,-f tb/bench.f tests/xprop/xprop_tb.sv),$(CHECKS)/logs)
	@grep -q "^xprop: PASS" $(CHECKS)/logs/xprop.log || { echo "[make] xprop: no PASS line"; exit 1; }

xprop_case:
	$(call logged,xprop_case,OUT=$(CHECKS)/xprop_unreset_valid tclsh tests/cases/xprop_unreset_valid.tcl,$(CHECKS)/logs)
	$(call expect_failure,xprop,$(CHECKS)/logs/xprop_case_sim.log,xprop: FAIL$(comma) control outputs unknown,\
	  $(call SIM_RUN,xprop_tb,-f $(CHECKS)/xprop_unreset_valid/bench.f tests/xprop/xprop_tb.sv))

# Flat timing, clock insertion and the MAC's IR drop read what sign-off
# leaves for both levels in build/signoff: final netlists, SPEF and drops.
# Each session names its corner's role as sign-off does, so that the
# constraints time the fabric ports with that corner's measured lead.
CORNER ?= ss
MODE ?= func
ROLE_ss := slow
ROLE_tt := typical
ROLE_ff := fast
FLAT_ENV = SIGNOFF_DIR=$(SIGNOFF_DIR) CORNER=$(call upper,$(CORNER)) SIGNOFF_ROLE=$(ROLE_$(CORNER)) \
  LIB_FILES="$(call flat_libs,$(CORNER))"
TOP_SPEF := $(SIGNOFF_DIR)/zofingen_txd/parasitics/$(call upper,$(CORNER)).spef

flat_timing:
	$(call logged,flat_timing_$(CORNER),$(FLAT_ENV) $(PNR) scripts/flat_timing.tcl,$(CHECKS)/logs)

# The case slows the nets into the MAC's credit inputs a thousandfold.
flat_timing_case:
	$(call logged,flat_timing_case_$(CORNER),IN=$(TOP_SPEF) OUT=$(CHECKS)/slow_mac_nets.spef PIN='credit[0-3]' FACTOR=1000 \
	  tclsh tests/cases/spef_slow_mac_nets.tcl,$(CHECKS)/logs)
	$(call expect_failure,flat_timing,$(CHECKS)/logs/flat_timing_case_check.log,^flat_timing: FAIL at .*MAC inputs,\
	  $(FLAT_ENV) TOP_SPEF=$(CHECKS)/slow_mac_nets.spef $(PNR) scripts/flat_timing.tcl)

clock_insertion:
	$(call logged,clock_insertion_$(MODE)_$(CORNER),$(FLAT_ENV) MODE=$(MODE) $(PNR) scripts/clock_insertion.tcl,$(CHECKS)/logs)

clock_insertion_case:
	$(call expect_failure,clock_insertion,$(CHECKS)/logs/clock_insertion_case.log,^clock_insertion: FAIL in func .*insertion,\
	  $(FLAT_ENV) MODE=func SDC=tests/cases/clock_late_source.sdc $(PNR) scripts/clock_insertion.tcl)

mac_ir:
	$(call logged,mac_ir,IR_DIR=$(SIGNOFF_DIR)/zofingen_txd/ir tclsh scripts/mac_ir.tcl,$(CHECKS)/logs)

mac_ir_case:
	$(call expect_failure,mac_ir,$(CHECKS)/logs/mac_ir_case.log,^mac_ir: FAIL at the MAC supply pins,\
	  IR_DIR=tests/cases/mac_ir_drop tclsh scripts/mac_ir.tcl)

# Timing model of a level against flat timing of its routed layout, and at
# the top of both levels, port group by port group. The case makes one
# late arc of the model 20 ps slower.
MODEL_TOLERANCE ?= 5
ifeq ($(B),zofingen_txd)
  CHECKED_MODEL = $(TOP_VIEWS)/zofingen_txd_$(MODE)_$(CORNER).lib
  MODEL_NETLISTS = $(BUILD)/zofingen_txd/6_final.v $(BUILD)/txd_port/6_final.v
  MODEL_SPEFS = SPEF=$(BUILD)/zofingen_txd/6_final.spef PARTITION_SPEF=$(BUILD)/txd_port/6_final.spef
  MODEL_CASE_PIN ?= reg_ack
else
  CHECKED_MODEL = $(call part_lib,$(CORNER))
  MODEL_NETLISTS = $(BUILD)/txd_port/6_final.v
  MODEL_SPEFS = SPEF=$(BUILD)/txd_port/6_final.spef
  MODEL_CASE_PIN ?= credit
endif
MODEL_RUN = $(B).$(MODE).$(CORNER)
MODEL_ENV = DESIGN=$(B) MODE=$(MODE) CORNER=$(CORNER) LIB_FILES="$(call flat_libs,$(CORNER))" \
  NETLISTS="$(MODEL_NETLISTS)" $(MODEL_SPEFS) TOLERANCE_PS=$(MODEL_TOLERANCE) THREADS=$(THREADS)

model_check:
	$(call logged,model_check_$(MODEL_RUN),$(MODEL_ENV) MODEL_LIB=$(CHECKED_MODEL) WORK_DIR=$(CHECKS)/model_check/$(MODEL_RUN) \
	  $(PNR) scripts/model_check.tcl,$(CHECKS)/logs)

model_check_case:
	$(call logged,model_case_$(MODEL_RUN),IN=$(CHECKED_MODEL) OUT=$(CHECKS)/model_case/$(MODEL_RUN).lib PIN=$(MODEL_CASE_PIN) DELTA=20 \
	  tclsh tests/cases/model_arc_changed.tcl,$(CHECKS)/logs)
	$(call expect_failure,model_check,$(CHECKS)/logs/model_case_$(MODEL_RUN)_check.log,^model_check: .* setup differs by -?2[0-9.]* ps at $(MODEL_CASE_PIN)$$,\
	  $(MODEL_ENV) MODEL_LIB=$(CHECKS)/model_case/$(MODEL_RUN).lib WORK_DIR=$(CHECKS)/model_case/$(MODEL_RUN) $(PNR) scripts/model_check.tcl)

# constraints and taps on the placed design
early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(B).toml -j $(THREADS) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/$(B).early

# one level's sign-off, from its final layout
signoff_run:
	$(SIGNOFF) run signoff/$(B).toml -j $(THREADS) --out $(SIGNOFF_DIR)/$(B)

# Sign-off of both levels: layouts to GDS, partition first, then the
# command on each level in turn, then the project's own checks. Every step
# runs, and the run fails at the end if any step failed. A step that needs
# another to have passed is not run without it, and counts as failed.
RUN_LOGS := $(BUILD)/signoff_steps

define signoff_step
	@if [ -n "$(3)" ] && ! grep -qx "$(3) passed" $(RUN_LOGS)/summary; then \
	  echo "$(1) not run, behind $(3)" | tee -a $(RUN_LOGS)/summary; \
	elif echo "[make] signoff: $(1) started $$(date +%T)" && \
	    $(MAKE) --no-print-directory $(2) > $(RUN_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) passed" | tee -a $(RUN_LOGS)/summary; \
	else \
	  tail -n 10 $(RUN_LOGS)/$(1).log | sed 's/^/    /'; \
	  echo "$(1) FAILED, see $(RUN_LOGS)/$(1).log" | tee -a $(RUN_LOGS)/summary; \
	fi
endef

signoff:
	@rm -rf $(RUN_LOGS) $(foreach b,$(BLOCKS),$(SIGNOFF_DIR)/$(b))
	@mkdir -p $(RUN_LOGS)
	@touch $(RUN_LOGS)/summary
# layouts
	$(call signoff_step,txd_port-gds,final B=txd_port)
	$(call signoff_step,txd_port-views,views B=txd_port,txd_port-gds)
	$(call signoff_step,zofingen_txd-gds,final B=zofingen_txd,txd_port-views)
	$(call signoff_step,zofingen_txd-views,views B=zofingen_txd,zofingen_txd-gds)
# sign-off command, one level at a time
	$(call signoff_step,txd_port-signoff,signoff_run B=txd_port,txd_port-gds)
	$(call signoff_step,zofingen_txd-signoff,signoff_run B=zofingen_txd,zofingen_txd-gds)
# flat checks of both levels
	$(call signoff_step,flat-timing-ss,flat_timing CORNER=ss)
	$(call signoff_step,flat-timing-ff,flat_timing CORNER=ff)
	$(call signoff_step,flat-timing-case,flat_timing_case CORNER=ss)
	$(call signoff_step,clock-insertion-func-ss,clock_insertion MODE=func CORNER=ss)
	$(call signoff_step,clock-insertion-func-ff,clock_insertion MODE=func CORNER=ff)
	$(call signoff_step,clock-insertion-shift-ss,clock_insertion MODE=shift CORNER=ss)
	$(call signoff_step,clock-insertion-shift-ff,clock_insertion MODE=shift CORNER=ff)
	$(call signoff_step,clock-insertion-case,clock_insertion_case CORNER=ss)
	$(call signoff_step,mac-ir,mac_ir)
	$(call signoff_step,mac-ir-case,mac_ir_case)
	$(call signoff_step,txd_port-model-check-ss,model_check B=txd_port MODE=func CORNER=ss,txd_port-views)
	$(call signoff_step,txd_port-model-check-ff,model_check B=txd_port MODE=func CORNER=ff,txd_port-views)
	$(call signoff_step,txd_port-model-check-case,model_check_case B=txd_port MODE=func CORNER=ss,txd_port-views)
	$(call signoff_step,zofingen_txd-model-check-func-ss,model_check B=zofingen_txd MODE=func CORNER=ss,zofingen_txd-views)
	$(call signoff_step,zofingen_txd-model-check-func-ff,model_check B=zofingen_txd MODE=func CORNER=ff,zofingen_txd-views)
	$(call signoff_step,zofingen_txd-model-check-shift-ss,model_check B=zofingen_txd MODE=shift CORNER=ss,zofingen_txd-views)
	$(call signoff_step,zofingen_txd-model-check-shift-ff,model_check B=zofingen_txd MODE=shift CORNER=ff,zofingen_txd-views)
	$(call signoff_step,zofingen_txd-model-check-case,model_check_case B=zofingen_txd MODE=func CORNER=ss,zofingen_txd-views)
	$(call signoff_step,mac-views,mac_views)
	$(call signoff_step,mac-views-case,mac_views_case)
	$(call signoff_step,xprop,xprop)
	$(call signoff_step,xprop-case,xprop_case)
# checks of each level
	$(call signoff_step,txd_port-floorplan-check,floorplan_check B=txd_port)
	$(call signoff_step,zofingen_txd-floorplan-check,floorplan_check B=zofingen_txd)
	$(call signoff_step,txd_port-floorplan-check-case,floorplan_check_case B=txd_port)
	$(call signoff_step,txd_port-scan-check,scan_check B=txd_port)
	$(call signoff_step,zofingen_txd-scan-check,scan_check B=zofingen_txd)
	$(call signoff_step,txd_port-scan-check-case,scan_check_case B=txd_port)
	$(call signoff_step,txd_port-scan-sim,scan_sim B=txd_port)
	$(call signoff_step,zofingen_txd-scan-sim,scan_sim B=zofingen_txd)
	$(call signoff_step,txd_port-scan-sim-case,scan_sim_case B=txd_port)
	$(call signoff_step,txd_port-slvt-share,slvt_share B=txd_port)
	$(call signoff_step,zofingen_txd-slvt-share,slvt_share B=zofingen_txd)
	$(call signoff_step,txd_port-slvt-share-case,slvt_share_case B=txd_port)
# verdict
	@echo "[make] signoff steps:"
	@sed 's/^/    /' $(RUN_LOGS)/summary
	@grep -v ' passed$$' $(RUN_LOGS)/summary | cut -d' ' -f1 | while read -r name; do \
	  grep -E "^$$name[[:space:]]" signoff/pending 2>/dev/null | sed 's/^/    listed in signoff\/pending: /' || true; \
	done
	@echo "[make] signoff: $$(grep -c ' passed$$' $(RUN_LOGS)/summary) passed, $$(grep -vc ' passed$$' $(RUN_LOGS)/summary) failed or not run"
	@! grep -qv ' passed$$' $(RUN_LOGS)/summary

# the README's test command, for both levels, with the mutants since the
# testbench passes
TEST_CHECKS ?= lock,design,bench,mutants,coverage

test: $(addprefix test_,$(BLOCKS))

test_%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(TEST_CHECKS) --out $(SIGNOFF_DIR)/ci-$*

bench:
	THREADS=$(THREADS) bash tb/run.sh

# Murphi models of the source window, outside CI
model:
	@command -v rumur > /dev/null || { echo "[make] the model checker rumur is not installed (Debian package rumur)"; exit 1; }
	bash model/run.sh --out $(BUILD)/model --threads $(THREADS)

ci:
	bash scripts/ci.sh

# Tools come with the machine, so a missing one stops the build here.
tools_check:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) verilator klayout openroad tclsh python3; do \
	  command -v $$command > /dev/null || { echo "[make] $$command is not installed"; exit 1; }; \
	  echo "[make] $$command: $$(command -v $$command)"; \
	done

clean:
	rm -rf $(DIR)

# per-block aliases such as txd_port-place
$(foreach b,$(BLOCKS),$(addprefix $(b)-,$(STAGES))):
	$(MAKE) --no-print-directory $(lastword $(subst -, ,$@)) B=$(firstword $(subst -, ,$@))

FORCE:
