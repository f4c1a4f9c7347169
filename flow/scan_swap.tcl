# ==============================================================================
# scan_swap.tcl  Replace flip-flops by their scan twins
# ==============================================================================

# Every DFFHQNxN becomes SDFHxN of the same threshold under the same name. Both
# have D, CLK and QN, but the twin has two more pins, which the database does
# not swap in place, so the instance is made anew. SE goes to scan_en and SI
# stays open until the chains are stitched after the first global placement.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no net scan_en"
}

set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$flavor"
        }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
        dict incr kept $name
    }
}

puts "dfu scan: $swapped flip-flops swapped to scan twins"
dict for {name count} $kept {
    puts "dfu scan: $count $name left without scan"
}
