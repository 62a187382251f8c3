# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the mud macro to ASAP7 cells
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
set build $::env(BUILD)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach flavour $vt_flavours {
    set flavour_files {}
    foreach {family date} $liberty_families {
        set stem $lib_dir/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_$date
        set found [glob -nocomplain $stem.lib $stem.lib.gz]
        if {[llength $found] != 1} {
            error "no single Liberty file for $stem"
        }
        lappend flavour_files [lindex $found 0]
    }
    lappend liberty_files {*}[lsort $flavour_files]
}
set flop_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_SS_nldm_[dict get $liberty_families SEQ].lib] 0]
set macro_liberty $lib_dir/$macro_master.lib

set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

read_liberty -lib -overwrite {*}$liberty_files $macro_liberty

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# design.json is kept by the integrator; only its file and include lists are read
set handle [open $::env(DESIGN_JSON)]
set design_json [read $handle]
close $handle
proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        error "design.json has no list \"$key\""
    }
    return [regexp -all -inline {"[^"]+"} $body]
}
set sources [lmap item [json_list $design_json files] {string trim $item \"}]
set include_args {}
if {[regexp {"inc"} $design_json]} {
    foreach item [json_list $design_json inc] {
        lappend include_args -I [string trim $item \"]
    }
}
if {![llength $sources]} {
    error "design.json lists no source files"
}

read_slang --top $design_name --keep-hierarchy -D SYNTHESIS {*}$include_args {*}$sources
hierarchy -check -top $design_name

# -----------------------------------------------------------------------------
# Clock period
# -----------------------------------------------------------------------------

# The SDC is evaluated in a safe interpreter that only records create_clock,
# so variables and expressions in it resolve as they would in the timer.
set sdc_interp [interp create -safe]
$sdc_interp eval {
    set ::clock_periods {}
    proc create_clock {args} {
        set name ""
        set period ""
        for {set i 0} {$i < [llength $args]} {incr i} {
            switch -- [lindex $args $i] {
                -name   { set name [lindex $args [incr i]] }
                -period { set period [lindex $args [incr i]] }
            }
        }
        dict set ::clock_periods $name $period
    }
    proc unknown {args} { return "" }
}
set handle [open $::env(SDC_FILE)]
set sdc_text [read $handle]
close $handle
$sdc_interp eval [list set ::env(SIGNOFF_MODE) func]
$sdc_interp eval $sdc_text
set clock_periods [$sdc_interp eval {set ::clock_periods}]
interp delete $sdc_interp
if {![dict exists $clock_periods $core_clock]} {
    error "$::env(SDC_FILE) creates no clock $core_clock"
}
set clock_period [dict get $clock_periods $core_clock]
puts "Clock period for mapping: $clock_period ps"

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Registers keep the RTL's names and encoding: merged equal registers and
# recoded counters left the netlist with registers that had no partner in
# the RTL, and sign-off's comparison of the two then failed (run closure4)
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

# Coarse and fine synthesis run on each module apart
synth -top $design_name -noabc -nofsm -run :fine
opt -purge
synth -top $design_name -noabc -run fine:check
chformal -remove
delete t:\$print

# -----------------------------------------------------------------------------
# Cell count per unit
# -----------------------------------------------------------------------------

# A copy of the hierarchical design is mapped module by module, only for the
# count of cells in each unit
design -push-copy
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero
abc -script flow/abc_delay.script -D $clock_period {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $build/1_synth_stat.rpt stat -top $design_name {*}$liberty_args -liberty $macro_liberty
design -pop

# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------

# The design is flattened before the registers are named, so that each
# register takes the name of the net that it drives as the flat RTL names
# it: a register behind an output port takes its parent's net name (fit_stored0
# rather than u_lsfit.fit_stored0). Named inside their modules, 88 registers
# had no partner when sign-off compared the netlist with the RTL, and 415
# registers' next states read as different.
flatten
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
opt_clean -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraint_file $build/1_synth.abc_constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script flow/abc_delay.script -D $clock_period -constr $constraint_file \
    {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
setattr -set keep 1 t:$macro_master t:ICG*

# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

insbuf -buf {*}$pass_buffer
check -assert -mapped
tee -o $build/1_synth_flat.rpt stat {*}$liberty_args -liberty $macro_liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
