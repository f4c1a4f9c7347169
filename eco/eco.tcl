# ==============================================================================
# eco.tcl  Format table change by spare gates and metal
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

# Names in the map are written as the netlist prints them. The database keeps
# the brackets of a DEF name escaped.
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco.tcl: no instance $name"
}

proc find_iterm {reference} {
    set slash [string last / $reference]
    set inst  [find_inst [string range $reference 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco.tcl: no pin $reference"
    }
    return $iterm
}

set gates {}
set sinks {}
set map [open $::env(ECO_MAP)]
while {[gets $map line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string match spare_* [lindex $line 0]]} {
        lappend gates [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
    } else {
        lappend sinks [list [lindex $line 0] [lindex $line 1]]
    }
}
close $map

# Every source is read from release 1.1 before anything is rewired, so that a
# pin names the net that drove it there.
set new_nets {}
foreach gate $gates {
    lappend new_nets [lindex $gate 1]
}
set sources [dict create]
set references {}
foreach gate $gates {
    foreach input [lindex $gate 2] {
        lappend references [lindex [split $input =] 1]
    }
}
foreach sink $sinks {
    lappend references [lindex $sink 1]
}
foreach source $references {
    if {$source in $new_nets || [dict exists $sources $source]} {
        continue
    }
    set net [[find_iterm $source] getNet]
    if {$net eq "NULL"} {
        error "eco.tcl: $source is on no net"
    }
    dict set sources $source $net
}

proc source_net {source} {
    if {[dict exists $::sources $source]} {
        return [dict get $::sources $source]
    }
    return [[ord::get_db_block] findNet $source]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

global_route -start_incremental

set touched  {}
set tie_nets {}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco.tcl: net $name exists already"
    }
    lappend touched [odb::dbNet_create $block $name]
}

# Each used input leaves its cluster's tie net. Inputs that the map does not
# name stay tied low, which the gate's function in the map assumes.
foreach gate $gates {
    lassign $gate spare output inputs
    set inst [find_inst $spare]
    if {![$inst isDoNotTouch]} {
        error "eco.tcl: $spare is not a held spare gate"
    }
    $inst setDoNotTouch 0
    foreach input $inputs {
        lassign [split $input =] pin source
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
            error "eco.tcl: $spare/$pin is not tied"
        }
        lappend touched $tie
        lappend tie_nets $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        set net [source_net $source]
        $iterm connect $net
        lappend touched $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                error "eco.tcl: $spare drives [[$iterm getNet] getName] already"
            }
            $iterm connect [$block findNet $output]
        }
    }
    $inst setDoNotTouch 1
}

foreach sink $sinks {
    lassign $sink reference source
    set iterm [find_iterm $reference]
    set net   [source_net $source]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

foreach tie [lsort -unique $tie_nets] {
    $tie setDoNotTouch 1
}

set touched [lsort -unique $touched]
puts "eco: [llength $gates] spare gates, [llength $sinks] rewired pins, [llength $touched] nets touched"

# The touched nets keep to the layers that the change may use. The router's
# own command for a net's layers stands in the hook.
set ::eco_route_nets   [lmap net $touched {$net getName}]
set ::eco_route_layers $::env(ECO_LAYERS)
source $::env(ECO_LAYER_HOOK)

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "eco.tcl: the routed change leaves violations, see $drc_report"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
