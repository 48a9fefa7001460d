# ===========================================================================
# scan_swap.tcl : plain flops to their scan twins
# ===========================================================================

# The scan twin has two more pins, so each flop is rebuilt under its own
# name on its own nets. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay as they are.
set db [ord::get_db]
set plain {}
set kept  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_\w+$} $master_name]} {
        lappend plain $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend kept "[$inst getName] $master_name"
    }
}

foreach inst $plain {
    regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour
    set target [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
}

set scan_report [open $report_dir/scan_swap.txt w]
puts $scan_report "scan flops [llength $plain]"
puts $scan_report "other sequential cells [llength $kept]"
foreach line $kept {
    puts $scan_report "  $line"
}
close $scan_report
puts "scan swap: [llength $plain] flops, [llength $kept] other sequential cells"
