NUM_CORES := 8
export NUM_CORES
# The top's detailed route and ECO, which run alone after the partition's, take 14 threads
TOP_ROUTE_CORES := 14
FLOW_HOME ?= /opt/orfs/flow
BLOCK_MAKE := $(MAKE) -f flow/lib/block.mk
CHECK := openroad -python -no_splash -exit scripts/check_floorplan.py

.PHONY: all handoff views picture bumps own-checks own-checks-fault test ci bench ci-place early check-floorplan check-floorplan-fault signoff flat-timing scan-shift scan-shift-fault flow-gate-fault

all: handoff

handoff: ttd_part-handoff mesquite_ttd-handoff

# BLOCKS
# make BLOCK-STAGE runs one stage from the saved database of the stage before it
ttd_part-%:
	$(BLOCK_MAKE) BLOCK=ttd_part $*

# The top places the partition's abstract and times it by its views; its GDS takes the partition's
mesquite_ttd-synth:
	$(BLOCK_MAKE) BLOCK=mesquite_ttd synth

mesquite_ttd-gds mesquite_ttd-handoff: ttd_part-views ttd_part-gds
	$(BLOCK_MAKE) BLOCK=mesquite_ttd ROUTE_CORES=$(TOP_ROUTE_CORES) $(subst mesquite_ttd-,,$@)

mesquite_ttd-%: ttd_part-views
	$(BLOCK_MAKE) BLOCK=mesquite_ttd ROUTE_CORES=$(TOP_ROUTE_CORES) $*

# HAND-OFF VIEWS
# The committed copies that sign-off's rebuilt check compares with each build
views: ttd_part-views mesquite_ttd-views
	for block in ttd_part mesquite_ttd; do \
	  mkdir -p views/$$block; \
	  cp build/$$block/views/$$block.lef build/$$block/views/$${block}_*.lib views/$$block/; \
	done

# LAYOUT PICTURE
# The README's picture, drawn from the routed DEFs of both levels, and the routed partition's
picture: mesquite_ttd-final ttd_part-gds
	klayout -zz -rd top_def=build/mesquite_ttd/final.def -rd part_def=build/ttd_part/final.def \
	  -rd part_lef=build/ttd_part/views/ttd_part.lef -rd png=runs/layout_top.png -r scripts/placement_picture.py
	klayout -zz -rd gds=build/ttd_part/final.gds -rd png=runs/layout_part.png -r scripts/partition_picture.py

# BUMPS
# The top's supply sources for sign-off's IR drop, on its M9 straps
bumps: mesquite_ttd-final
	openroad -python -no_splash -exit scripts/bump_sources.py build/mesquite_ttd/final.odb signoff/mesquite_ttd.bumps.toml

# CONTINUOUS INTEGRATION
test: ci

ci: bench ci-place early

bench:
	signoff run signoff/ttd_part.toml --only lock,design,bench
	signoff run signoff/mesquite_ttd.toml --only lock,design,bench

ci-place: ttd_part-place
	$(CHECK) ttd_part build/ttd_part/place.odb

early: ttd_part-place mesquite_ttd-synth
	signoff run signoff/ttd_part.toml --early build/ttd_part/place.odb
	signoff run signoff/mesquite_ttd.toml --early build/mesquite_ttd/synth.v

check-floorplan: ttd_part-place
	$(CHECK) ttd_part build/ttd_part/place.odb

# The check must reject a partition with a port moved off the spine edge and one with a macro turned away
check-floorplan-fault: ttd_part-place
	! $(CHECK) ttd_part build/ttd_part/place.odb --fault pin
	! $(CHECK) ttd_part build/ttd_part/place.odb --fault macro

# The flow must stop on a constraint that matches nothing
flow-gate-fault: ttd_part-floorplan
	! FLOW_SDC=tests/cases/flow_unmatched.sdc $(BLOCK_MAKE) BLOCK=ttd_part run SCRIPT=tests/cases/flow_open.tcl

# SCAN SHIFT
# Every chain of the final netlists shifts a random pattern from scan_in to scan_out
SCAN_LIBS = LIBS="$$($(MAKE) -s -f flow/lib/block.mk BLOCK=ttd_part print-std-libs CORNER=SS)"

scan-shift: ttd_part-final mesquite_ttd-final
	$(SCAN_LIBS) python3 scripts/scan_shift.py ttd_part build/ttd_part/final.v
	$(SCAN_LIBS) python3 scripts/scan_shift.py mesquite_ttd build/mesquite_ttd/final.v build/ttd_part/final.v

# The simulation must reject a netlist with one scan input tied low
scan-shift-fault: ttd_part-final
	! $(SCAN_LIBS) python3 scripts/scan_shift.py ttd_part build/ttd_part/final.v --fault

# SIGN-OFF
# Every level to GDS, sign-off at both levels, then the project's own checks, which read its reports.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: ttd_part-gds ttd_part-views mesquite_ttd-gds mesquite_ttd-views
	status=0; \
	signoff run signoff/ttd_part.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mesquite_ttd.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
# Targets that sign-off does not measure: floorplan, scan, SLVT share, IR split, latency per lane,
# scan shift through every chain, and flat timing with each partition copy's port budgets; and the
# partition's vias onto the SRAMs' pins, which the top's DRC sees without the pins, with every M4.W.3
# marker of the top's sign-off run on such a pin
SRAM_MARKERS := openroad -python -no_splash -exit scripts/check_sram_markers.py build/mesquite_ttd/final.odb \
  build/ttd_part/final.odb

own-checks: ttd_part-final mesquite_ttd-final
	status=0; \
	$(CHECK) ttd_part build/ttd_part/final.odb || status=1; \
	$(CHECK) mesquite_ttd build/mesquite_ttd/final.odb || status=1; \
	openroad -python -no_splash -exit scripts/check_macro_vias.py build/ttd_part/final.odb || status=1; \
	$(SRAM_MARKERS) build/signoff/mesquite_ttd/drc/violations.txt || status=1; \
	python3 scripts/ir_split.py || status=1; \
	python3 scripts/lane_latency.py || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# Each own check must reject a bad input
own-checks-fault: ttd_part-final mesquite_ttd-final
	! $(CHECK) ttd_part build/ttd_part/final.odb --fault utilization
	! $(CHECK) ttd_part build/ttd_part/final.odb --fault slvt
	! $(CHECK) mesquite_ttd build/mesquite_ttd/final.odb --fault channel
	! $(CHECK) mesquite_ttd build/mesquite_ttd/final.odb --fault order
	! openroad -python -no_splash -exit scripts/check_macro_vias.py build/ttd_part/final.odb --fault
	! $(SRAM_MARKERS) tests/cases/checks/m4_marker_spine.txt
	! python3 scripts/ir_split.py tests/cases/checks/ir_over
	! python3 scripts/lane_latency.py tests/cases/checks/lane_spread.log
	! MODE=func CORNER=SS FAULT=1 LIBS="$$($(MAKE) -s -f flow/lib/block.mk BLOCK=mesquite_ttd print-libs CORNER=SS)" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl
	! $(SCAN_LIBS) python3 scripts/scan_shift.py mesquite_ttd build/mesquite_ttd/final.v build/ttd_part/final.v --fault

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session a mode and corner; every run reports
flat-timing: mesquite_ttd-final ttd_part-final
	status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner LIBS="$$($(MAKE) -s -f flow/lib/block.mk BLOCK=mesquite_ttd print-libs CORNER=$$corner)" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; done; done; exit $$status
