# BLOCKED PINS
# The router can stop on a pin that has lost its access point (DRT-1231), on a
# net that kept its wires. A second route in the same session then routed
# the whole design again (signoff-4, 45 minutes, and the clock moved). The
# pins are therefore kept in a file, the session ends, and the next session
# routes again from the database written before the route, with the wires
# of the named pins' nets taken up.
# A pin named a second time also loses the other signal nets of its cell.
# Stops came one at a time, at new pins each time (a trial of the ECO route
# stopped at an SE pin, then another SE pin, then an SI pin, each 10 to 17
# minutes in). From the second pin on, every signal net loses its wires and
# is routed again from its guides. The clock nets keep theirs, so that the
# tree's insertion does not move.

proc read_blocked {file} {
    if {![file exists $file]} {
        return {}
    }
    set source [open $file]
    set pins [split [string trim [read $source]] "\n"]
    close $source
    return $pins
}

proc blocked_nets {file} {
    set block [ord::get_db_block]
    set pins [read_blocked $file]
    set nets {}
    if {[llength [lsort -unique $pins]] >= 2} {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
        puts "DRT-1231 at [llength [lsort -unique $pins]] pins: every signal net is routed again"
        return $nets
    }
    foreach pin_name [lsort -unique $pins] {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set term_name [string range $pin_name [expr {$split + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 named $pin_name, which is not in the database"
        }
        set repeated [expr {[llength [lsearch -all -exact $pins $pin_name]] > 1}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq $term_name
                || ($repeated && [$net getSigType] ne "CLOCK")} {
                puts "routing again after DRT-1231 at $pin_name: [$net getName]"
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Runs detailed_route with the given options. On DRT-1231 the pins are added
# to the file and the session exits with status 3, which the Makefile's
# route_retry.sh takes as a request for a new session.
proc route_or_exit {file args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $blocked] == 0} {
        error $message
    }
    set sink [open $file a]
    foreach {line pin_name} $blocked {
        puts $sink $pin_name
    }
    close $sink
    puts "DRT-1231: [expr {[llength $blocked] / 2}] pins added to $file, routing again in a new session"
    exit 3
}

# SPLIT ENDS ON PINS
# The router stores a wire that it cut on a gcell line as two segments, and
# the one beyond the line starts with a truncated end exactly on it. Read
# back in a new session, such an end counts as a pin connection wherever it
# lies on a pin of its own net. A route box whose edge is that line then
# holds the pin but none of its access points, and the router stops on
# DRT-1231. SDFH scan flops have M2 pins (SI reaches 2 nm past a line), so
# every signal net with such an end on a standard-cell pin is routed again.
proc split_end_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x {}
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    set lines_y {}
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }

    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set ends {}
        $decoder begin [$net getWire]
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
                lappend ends [[$decoder getLayer] getName] $x $y
            }
        }
        foreach {layer x y} $ends {
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] isBlock]} {
                    continue
                }
                foreach shape [$iterm getGeometries] {
                    lassign $shape shape_layer rect
                    if {[$shape_layer getName] eq $layer
                        && [$rect xMin] <= $x && $x <= [$rect xMax]
                        && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                        puts "split end at ($x $y) $layer on [$iterm getName]"
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return $nets
}
