# SPEF
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS ESTIMATED FROM PLACEMENT, NOT EXTRACTED: these views are estimates"
    return
}
# Without -corner, read_spef annotates the first corner only
if {[llength $spef_corners] == 0} {
    read_spef $spef
} else {
    foreach corner $spef_corners {
        read_spef -corner $corner $spef
    }
}

# ANNOTATION
# OpenSTA reads a SPEF node NET:N as pin N of an instance when an instance
# has the net's name, so such a net keeps only part of its network. A partly
# read net, or a net with loads and no parasitics, stops the session. Unread
# inputs and dummy clock loads drive no load and pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $section [string map {\\ {}} $name]
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        # a load pin of the driver above
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in the annotation report: $line"
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [set $section]]} {
        error "the annotation report does not list its $section drivers"
    }
}
set loaded {}
foreach name $unannotated {
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        error "driver $name of the annotation report is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $name
    }
}
puts "parasitics: [llength $unannotated] drivers without a load or parasitics, [llength $loaded] with loads, [llength $partial] partly annotated"
if {[llength $partial] > 0 || [llength $loaded] > 0} {
    error "$spef leaves nets without parasitics: partly [lrange $partial 0 9], with loads [lrange $loaded 0 9]"
}
