# ==========================================================================
# synth.tcl -- Yosys synthesis with inferred clock gates
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# --------------------------------------------------------------------------
# Coarse synthesis, hierarchy above the keep size
# --------------------------------------------------------------------------
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# --------------------------------------------------------------------------
# Adders and latches
# --------------------------------------------------------------------------
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
# Registers that share an enable get one ICG. Its test enable SE is tied low
# here and moved to scan_en when the scan flops go in. Groups of fewer than
# four registers keep their enable mux, because an ICG costs more.
#
# Registers named in RRU_LATE_ENABLE keep their enable mux and are timed at
# their own clock pins, because a gate's enable must settle about 80 ps
# before its registers' clock. They are found by cell name, which renames
# has taken from the register, since some of their output wires carry
# another name after opt.
if {[env_var_exists_and_non_empty RRU_LATE_ENABLE]} {
    set late_cells {}
    foreach register $::env(RRU_LATE_ENABLE) {
        lappend late_cells */c:$register*
        if {[llength $late_cells] > 1} {
            lappend late_cells %u
        }
    }
    select -set late_enable {*}$late_cells {t:$_*DFFE*} %i
    select -assert-min 8 @late_enable
    dffunmap -ce-only @late_enable
    select -assert-none {*}$late_cells {t:$_*DFFE*} %i
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# --------------------------------------------------------------------------
# Flip-flops and logic
# --------------------------------------------------------------------------
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Blackboxed blocks keep the parameters that the front end passed, which the
# netlist reader of the later steps does not take
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
    foreach parameter [env_var_or_empty SYNTH_BLACKBOX_PARAMETERS] {
        setparam -unset $parameter t:$module
    }
}

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
