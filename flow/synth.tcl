yosys -import
source flow/settings.tcl
file mkdir $build

# LIBRARIES
set libs [cell_libs SS L]
foreach lib [concat $libs [list $ram_lib]] {
    read_liberty -lib $lib
}

# READ
read_slang --top bojnurd {*}$::env(RTL_FILES)
hierarchy -check -top bojnurd

# GENERIC SYNTHESIS
synth -top bojnurd -flatten -booth -noabc
opt_clean -purge

# Register names follow their output bits, so that equivalence and scan
# stitching can find each flop by its RTL name.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
set seq_lib [lindex $libs end]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEAN UP
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check

# WRITE
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty $ram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
