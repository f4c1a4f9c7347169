# ==============================================================================
# pins_abstract.tcl  Ports fixed where a committed abstract has them
# ==============================================================================

# A speed grade takes its release's place in the chip floorplan, so every
# signal port is fixed where that release's abstract puts it, and the port
# placer leaves fixed pins where they are.
set abstract $::env(DFU_PIN_ABSTRACT)
if {![file readable $abstract]} {
    error "pins_abstract.tcl: cannot read $abstract"
}

set file   [open $abstract]
set lines  [split [read $file] \n]
close $file

# ------------------------------------------------------------------------------
# Pins of the abstract
# ------------------------------------------------------------------------------

set pin    ""
set signal 0
set layer  ""
set shapes [dict create]
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set pin    $name
        set signal 0
        set layer  ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
        set signal 1
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        if {[dict exists $shapes $pin]} {
            error "pins_abstract.tcl: $pin has more than one shape in $abstract"
        }
        dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every signal port of the design must have its shape, and the abstract no
# port that the design lacks.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort $ports]
set listed [lsort [dict keys $shapes]]
if {$ports ne $listed} {
    set missing [lmap port $ports {expr {[dict exists $shapes $port] ? [continue] : $port}}]
    set extra   [lmap port $listed {expr {$port in $ports ? [continue] : $port}}]
    error "pins_abstract.tcl: ports and $abstract differ (missing [lrange $missing 0 9], extra [lrange $extra 0 9])"
}

# The placement command draws the pins on the west and east edges 0.070 um
# deep, where the abstract has 0.069 um. Their places are the abstract's.
dict for {pin shape} $shapes {
    lassign $shape layer x1 y1 x2 y2
    place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
        -force_to_die_boundary
}
puts "pins_abstract.tcl: [dict size $shapes] ports fixed as in $abstract"
