# ==========================================================================
# synth.tcl : flat synthesis of sru to ASAP7 cells
# ==========================================================================

yosys -import

set build    $::env(FLOW_BUILD)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period   $::env(CLOCK_PERIOD_PS)
set reports  $build/reports
file mkdir $reports

# ==========================================================================
# Libraries
# ==========================================================================

# The first threshold voltage gives the flops. Synthesis maps at the slow
# corner, because setup at SS sets the clock.
set vt_order {L R SL}
set logic_libs {}
foreach vt $vt_order {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib \
                     $lib_dir/fakeram7_256x32.lib]

foreach lib [concat $logic_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come out as
# DFFHQN or DFFLQN for the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ==========================================================================
# Read
# ==========================================================================

set design_json $::env(DESIGN_JSON)
set files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]

read_slang --top sru --keep-hierarchy --ignore-assertions {*}$files
hierarchy -check -top sru

# Synchronizer instances
# slang names each instance's module after its path, which gives the scan
# script the flops that must never end a chain or be swapped.
set sync_list [open $build/1_synth_sync.txt w]
foreach module [split [tee -q -s result.string ls] "\n"] {
    set module [string trim $module]
    if {[regexp {^(sru_sync|sru_rst_sync)\$sru\.(\S+)$} $module -> kind path]} {
        puts $sync_list "$kind $path"
    }
}
close $sync_list

# ==========================================================================
# Generic synthesis
# ==========================================================================

synth -top sru -flatten -noabc -run :fine
synth -top sru -flatten -noabc -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Register names
# Each flop takes the name of the register bit that it drives, so that
# equivalence and the scan script see the RTL's names.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ==========================================================================
# Mapping
# ==========================================================================

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
    {*}$dont_use_args -constr $constraints -D $period

splitnets
opt_clean -purge

# One tie cell for each constant bit, so that the scan script can free
# scan_out from its tie without touching other nets.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ==========================================================================
# Reports and netlist
# ==========================================================================

set liberty_stat {}
foreach lib [concat $logic_libs $macro_libs] {
    lappend liberty_stat -liberty $lib
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_stat
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
