export DESIGN := mesquite_ttd
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# PARTITIONS
# ttd_part is hardened: synthesis keeps it a black box, and the layout places its abstract and timing views
PART_VIEWS := build/ttd_part/views
# The memories inside it are read only so that its RTL elaborates
export BLACKBOXES := ttd_part fakeregfile_64x64 fakeram_256x64
export MACRO_LEFS := $(PART_VIEWS)/ttd_part.lef
export MACRO_LIB_FILES := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The memories' own views stay loaded, so that flat timing reads the same constraints
export MACRO_LIB_FILES_SS := $(PART_VIEWS)/ttd_part_SS.lib $(MACRO_LIB_FILES)
export MACRO_LIB_FILES_TT := $(PART_VIEWS)/ttd_part_TT.lib $(MACRO_LIB_FILES)
export MACRO_LIB_FILES_FF := $(PART_VIEWS)/ttd_part_FF.lib $(MACRO_LIB_FILES)
export MACRO_GDS := build/ttd_part/final.gds
export MACRO_GDS_ALLOW_EMPTY := fake.*

# SYNTHESIS
export CLOCK_PERIOD_PS := 888.889
export SYNTH_KEEP_HIERARCHY ?= 1
# Parallel-prefix carry chains, as the stock flow maps them
export SYNTH_ARGS ?= -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export CLOCK_GATE_INFER := 1
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN := SE
export CLOCK_GATE_MIN_FLOPS := 4
