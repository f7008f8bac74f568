source flow/settings.tcl

# INPUTS
set database $build/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set views $build/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}
if {![file isfile $database]} {
    error "missing input $database"
}
set work [file dirname $views]/views_work
file mkdir $views $work
read_db $database
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# OUTLINE
# The notch is the hard placement blockage in the die's north-east corner,
# which the floorplan also covers with an obstruction on every metal.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}
set notches {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == $width && [$box yMax] == $height} {
        lappend notches [list [$box xMin] [$box yMin]]
    }
}
if {[llength $notches] != 1} {
    error "expected one blockage in the north-east corner, found [llength $notches]"
}
lassign [lindex $notches 0] notch_left notch_bottom
# It must agree with the settings within a micron
foreach {found fraction extent} [list $notch_left $notch_x $width $notch_bottom $notch_y $height] {
    if {abs($found - $fraction * $extent) > [ord::microns_to_dbu 1.0]} {
        error "the notch edge at [um $found] um is not at $fraction of [um $extent] um"
    }
}
set west_arm [list 0 0 $notch_left $height]
set south_arm [list $notch_left 0 $width $notch_bottom]
puts [format "outline: %.3f x %.3f um, notch from x %.3f, y %.3f" \
    [um $width] [um $height] [um $notch_left] [um $notch_bottom]]

# ABSTRACT
# write_abstract_lef gives the bounding box, the pins, and either every shape
# or the whole box on each layer. Neither shows the L, so its obstructions
# are replaced by the L on each layer that holds a shape outside the notch.
# The OVERLAP layer gets the L too, and comes last because the kit's
# technology LEF has that layer commented out: a reader warns and skips it
# there, but keeps the layers before it.
set detailed $work/bojnurd_detailed.lef
write_abstract_lef $detailed
set source [open $detailed]
set text [read $source]
close $source
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no OBS section in $detailed"
}
set layers {}
set layer ""
foreach line [split [string range $text {*}$section] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        continue
    }
    set inside_notch [expr {[ord::microns_to_dbu $x1] >= $notch_left && [ord::microns_to_dbu $y1] >= $notch_bottom}]
    if {!$inside_notch && $layer ni $layers} {
        lappend layers $layer
    }
}
if {"M1" ni $layers} {
    error "no shapes found on M1 in $detailed"
}
set rects ""
foreach box [list $west_arm $south_arm] {
    append rects "      RECT [join [lmap value $box {um $value}]] ;\n"
}
set obstruction "\n  OBS\n"
foreach layer [concat $layers OVERLAP] {
    append obstruction "    LAYER $layer ;\n$rects"
}
append obstruction "  END\n"
set text [string replace $text {*}$section $obstruction]
set lef $views/bojnurd.lef
set sink [open $lef w]
puts $sink "# Written by make abstract (flow/views.tcl)"
puts -nonewline $sink $text
close $sink
puts "LEF $lef: [file size $lef] bytes, L obstruction on [join $layers {, }] and OVERLAP"

# PIN ORDER
# Edges are walked clockwise from the south-west corner, so each edge lists
# its pins in that direction.
set edges [dict create \
    west           [list 0 0 0 $height y 1] \
    west_arm_north [list 0 $height $notch_left $height x 1] \
    notch_west     [list $notch_left $notch_bottom $notch_left $height y -1] \
    notch_south    [list $notch_left $notch_bottom $width $notch_bottom x 1] \
    south_arm_east [list $width 0 $width $notch_bottom y -1] \
    south          [list 0 0 $width 0 x -1]]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach edge [dict keys $edges] {
    dict set rows $edge {}
}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "[$bterm getName] has [llength $pins] pins"
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "[$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        error "pin [$bterm getName] lies in the notch"
    }
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set found ""
    dict for {edge line} $edges {
        lassign $line x1 y1 x2 y2
        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
            set found $edge
            break
        }
    }
    if {$found eq ""} {
        error "pin [$bterm getName] is on no edge of the outline"
    }
    set direction [string tolower [$bterm getIoType]]
    set layer [[$box getTechLayer] getName]
    dict lappend rows $found [list [$bterm getName] $direction $found $layer $x $y]
}
set csv $views/bojnurd_pins.csv
set sink [open $csv w]
puts $sink "# Written by make abstract (flow/views.tcl)"
puts $sink "name,direction,edge,layer,x_um,y_um"
set count 0
dict for {edge line} $edges {
    lassign [lrange $line 4 5] axis sense
    set index [expr {$axis eq "x" ? 4 : 5}]
    set sorted [lsort -real -index $index [dict get $rows $edge]]
    if {$sense < 0} {
        set sorted [lreverse $sorted]
    }
    foreach row $sorted {
        lassign $row name direction edge_name layer x y
        puts $sink [format "%s,%s,%s,%s,%.4f,%.4f" $name $direction $edge_name $layer $x $y]
        incr count
    }
    puts "  [format %-15s $edge] [llength $sorted] pins"
}
close $sink
puts "PINS $csv: $count signal ports, supplies [join $supplies {, }] on their straps in the LEF only"

# NETLIST
set netlist $views/bojnurd.v
file delete $netlist
write_verilog -remove_cells [list $tap_master FILLER*] $netlist
set source [open $netlist]
set head [read $source 100000]
close $source
if {![regexp {(?n)^module bojnurd\s*\(} $head]} {
    error "$netlist has no module bojnurd"
}
puts "NETLIST $netlist: [file size $netlist] bytes"
