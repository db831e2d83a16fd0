source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# FRONT END
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)
opt_clean -purge

# COARSE AND FINE
# The flow's steps and options, but without flattening, so that the cells can
# be counted per unit. Logic is not optimised across a unit boundary, so the
# sum runs above the flat count.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CELL MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped

# COUNTS
tee -q -o $::env(REPORTS_DIR)/unit_size_stat.json stat -json {*}$lib_args
tee -o $::env(REPORTS_DIR)/unit_size_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
