yosys -import
source flow/settings.tcl
file mkdir $build

# LIBRARIES
set libs [cell_libs SS L]
foreach lib [concat $libs [list $ram_lib]] {
    read_liberty -lib $lib
}

# READ
# Register arrays stay flops and case tables stay logic. Yosys would drop the
# bits of a memory that are only ever written with zero, and would turn the
# flops on a table's address into unnamed flops on its data. The RTL has
# neither, so its registers would find no partner in the netlist.
read_slang --top bojnurd --no-implicit-memories --no-proc {*}$::env(RTL_FILES)
hierarchy -check -top bojnurd
yosys proc -norom
flatten

# GENERIC SYNTHESIS
# The steps of synth, with -keepdc so that no two flops are merged. A merged
# flop leaves an RTL register with no namesake in the netlist, and the
# comparison with the RTL then has to guess its partner from simulation,
# which failed for the limit registers that both lanes of a pair keep.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc

# A flop with a constant input keeps that value once it is loaded.
opt_dff -nodffe -nosdff
techmap
opt -fast -keepdc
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
