yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
set macro_liberty {}
foreach lib $::env(MACRO_LIB_FILES) {
  lappend macro_liberty -liberty $lib
}

# READ
# Macros and hardened blocks stay black boxes even where the RTL carries a model of them
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# COARSE
synth -top $top -run :fine
if {$::env(SYNTH_KEEP_HIERARCHY)} {
  keep_hierarchy
}
synth -top $top -flatten -run coarse:fine -noabc {*}$::env(SYNTH_ARGS)

# FINE
synth -top $top -run fine: -noabc {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# The test pin is tied low here and joined to scan_en when the flops become scan flops
if {$::env(CLOCK_GATE_INFER)} {
  clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TEST_PIN) -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
}

# MAPPING
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# BLACK BOXES
# Hardened blocks are placed as they were built, so their instances keep no parameters
foreach module $::env(BLACKBOXES) {
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$module
    }
  }
}

# REPORTS
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty {*}$macro_liberty
check -assert -mapped

write_verilog -noexpr -nohex -nodec $out/synth.v
