export DESIGN := ttd_part
# Only the partition's own modules, so that a change to the spine leaves the partition's build standing
export RTL_FILES ?= $(addprefix rtl/,cal_ram.sv chan.sv farrow.sv geom.sv psum.sv rotator.sv sample_buffer.sv \
  switch_ctrl.sv tap_window.sv ttd_part.sv)

# MACROS
export BLACKBOXES := fakeregfile_64x64 fakeram_256x64
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# Both have a typical view only, used at every corner with a 10% derate
export MACRO_LIB_FILES := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_LIB_FILES_SS := $(MACRO_LIB_FILES)
export MACRO_LIB_FILES_TT := $(MACRO_LIB_FILES)
export MACRO_LIB_FILES_FF := $(MACRO_LIB_FILES)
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
