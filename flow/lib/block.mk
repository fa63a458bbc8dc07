FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
export NUM_CORES
export BLOCK ?= ttd_part

include flow/lib/platform.mk
include flow/$(BLOCK)/config.mk

export OUT_DIR := build/$(BLOCK)
OUT := $(OUT_DIR)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# Detailed routing and the ECO may take a thread count of their own; a run repeats exactly only at the same counts
ROUTE_CORES ?= $(NUM_CORES)
OPENROAD_ROUTE := env NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)
export LIB_FILES := $(LIBS_SS)
ALL_LIBS := $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)

.PHONY: synth floorplan gpl place cts grt route eco final
.DELETE_ON_ERROR:

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
gpl: $(OUT)/gpl.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
grt: $(OUT)/grt.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb

build/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates, so a fresh checkout
# of the same files leaves a build standing. The databases themselves still go by date.
VIEW_LIBS := $(sort $(MACRO_LIB_FILES_SS) $(MACRO_LIB_FILES_TT) $(MACRO_LIB_FILES_FF))
STAGE_FILES := flow/lib/open.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/func.sdc $(ALL_LIBS) $(VIEW_LIBS)
INPUTS_synth := $(RTL_FILES) $(LIBS_SS) flow/lib/synth.tcl flow/$(BLOCK)/config.mk
INPUTS_floorplan := $(STAGE_FILES) $(MACRO_LEFS) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/checks.tcl \
  flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl
INPUTS_gpl := $(STAGE_FILES) flow/lib/gpl.tcl
INPUTS_place := $(STAGE_FILES) flow/lib/place.tcl flow/lib/report.tcl flow/lib/vt.tcl
INPUTS_cts := $(STAGE_FILES) flow/lib/cts.tcl flow/lib/vt.tcl flow/$(BLOCK)/clock.tcl
# A level whose global route and repairs differ has a script of its own
GRT_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/grt.tcl) flow/lib/grt.tcl)
INPUTS_grt := $(STAGE_FILES) $(GRT_SCRIPT) flow/lib/vt.tcl
INPUTS_route := $(STAGE_FILES) flow/lib/route.tcl
# A level whose last repairs differ has an ECO script of its own, with the files that it sources
ECO_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/eco.tcl) flow/lib/eco.tcl)
ECO_FILES_mesquite_ttd := flow/lib/routed_wire.tcl
INPUTS_eco := $(STAGE_FILES) $(sort $(ECO_SCRIPT) flow/lib/eco.tcl) $(ECO_FILES_$(BLOCK))
INPUTS_final := $(STAGE_FILES) flow/lib/final.tcl flow/lib/report.tcl

$(OUT)/inputs/%.sha: $(ALL_LIBS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE

# STAGES
$(OUT)/synth.v: $(OUT)/inputs/synth.sha
	@mkdir -p $(OUT)/reports $(OUT)/logs
	yosys -q -c flow/lib/synth.tcl -l $(OUT)/logs/synth.log

$(OUT)/floorplan.odb: $(OUT)/synth.v $(OUT)/inputs/floorplan.sha
	$(OPENROAD) -log $(OUT)/logs/floorplan.log flow/lib/floorplan.tcl

$(OUT)/gpl.odb: $(OUT)/floorplan.odb $(OUT)/inputs/gpl.sha
	$(OPENROAD) -log $(OUT)/logs/gpl.log flow/lib/gpl.tcl

$(OUT)/place.odb: $(OUT)/gpl.odb $(OUT)/inputs/place.sha
	$(OPENROAD) -log $(OUT)/logs/place.log flow/lib/place.tcl

$(OUT)/cts.odb: $(OUT)/place.odb $(OUT)/inputs/cts.sha
	$(OPENROAD) -log $(OUT)/logs/cts.log flow/lib/cts.tcl

$(OUT)/grt.odb: $(OUT)/cts.odb $(OUT)/inputs/grt.sha
	$(OPENROAD) -log $(OUT)/logs/grt.log $(GRT_SCRIPT)

$(OUT)/route.odb: $(OUT)/grt.odb $(OUT)/inputs/route.sha
	$(OPENROAD_ROUTE) -log $(OUT)/logs/route.log flow/lib/route.tcl

$(OUT)/eco.odb: $(OUT)/route.odb $(OUT)/inputs/eco.sha
	$(OPENROAD_ROUTE) -log $(OUT)/logs/eco.log $(ECO_SCRIPT)

$(OUT)/final.odb: $(OUT)/eco.odb $(OUT)/inputs/final.sha
	$(OPENROAD) -log $(OUT)/logs/final.log flow/lib/final.tcl

# GDS
$(OUT)/klayout.lyt: $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(OUT)

$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt $(MACRO_GDS)
	GDS_ALLOW_EMPTY='$(MACRO_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(OUT)/final.def -rd in_files="$(SC_GDS) $(MACRO_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || (tail $(OUT)/logs/gds.log; exit 1)

gds: $(OUT)/final.gds
.PHONY: gds

# VIEWS
# Abstract and timing views for the level above, from the final layout unless VIEW_STAGE names another
VIEW_STAGE ?= final
VIEW_DIR := $(OUT)/views
$(VIEW_DIR)/$(DESIGN)_%.lib: $(OUT)/$(VIEW_STAGE).odb flow/lib/views.tcl
	@mkdir -p $(VIEW_DIR)
	TIMING_VIEW=1 VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/logs/views_$*.log flow/lib/views.tcl

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_SS.lib

views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_TT.lib $(VIEW_DIR)/$(DESIGN)_FF.lib
.PHONY: views

# One OpenROAD script of your own on this block's settings, as in: make ttd_part-run SCRIPT=file.tcl
run: $(ALL_LIBS)
	$(OPENROAD) $(SCRIPT)
.PHONY: run

print-libs: $(ALL_LIBS)
	@echo $(LIBS_$(CORNER)) $(MACRO_LIB_FILES)

print-std-libs: $(ALL_LIBS)
	@echo $(LIBS_$(CORNER))
.PHONY: print-libs print-std-libs

# HAND-OFF
# GDS, abstract, timing views, netlist, parasitics and constraints for the level above. ASAP7 has one
# set of extraction rules, so the three corners' SPEF files are the same extraction.
HANDOFF := build/handoff/$(DESIGN)
handoff: $(OUT)/final.gds views
	@mkdir -p $(HANDOFF)
	cp $(OUT)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(OUT)/final.v $(HANDOFF)/$(DESIGN).v
	for corner in SS TT FF; do cp $(OUT)/final.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; done
	cp $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_*.lib $(HANDOFF)/
	cp flow/$(BLOCK)/func.sdc $(HANDOFF)/$(DESIGN)_func.sdc
	cp flow/$(BLOCK)/shift.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
.PHONY: handoff
