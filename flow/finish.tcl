source flow/settings.tcl
set checkpoint $build/eco_drc.odb
source flow/read_design.tcl
set block [ord::get_db_block]

# FILL
# Every gap in every row gets a filler, so that the wells run unbroken to
# the taps. A gap beside an SLVT cell takes an SLVT filler, whose implant
# matches.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# NAMES
# Verilog keeps nets and instances in one namespace. The clock stage names
# some buffers after the nets that they drive, so such a net is renamed.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# CHECK
set empty 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr empty
        puts "no wire: [$net getName]"
    }
}
if {$empty > 0} {
    error "$empty connected nets have no wire"
}
report_design_area

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/final.odb
write_def $build/final.def
# The netlist leaves out taps and fillers, which have no logic.
write_verilog -remove_cells [list $tap_master FILLER* ] $build/final.v
