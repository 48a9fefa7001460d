# ===========================================================================
# wrap_status.tcl : status 7 for a tagged offset wrap, from spare cells
# ===========================================================================
# Reads the signed-off 1.0 database, rewires one spare cluster and writes a
# DEF in which only the touched nets have lost their wires.
#
# Status bit 0 of a tagged segment is
#   tagged & ~forced & ~unc & ~len0 & (key_bad | ~pd_bad & wr_bad)
# and the check gate forms the last term from the inverted C1 flags. Its
# wr_bad input becomes wr_bad | (wrap & bounds_bad), which sets bit 0 on
# top of status 6 and so gives 7. The wrap register is loaded with
# r_to_len[48] on the C1 stage's gated clock, as the RTL's c1_wrap is, so
# it needs no hold mux and keeps the gate's enable.

source flow/settings.tcl

set start    $::env(ECO_START)
set eco_dir  $::env(ECO_DIR)
file mkdir $eco_dir

read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc only {items what} {
    if {[llength $items] != 1} {
        error "eco: $what matches [llength $items] objects"
    }
    return [lindex $items 0]
}

# Names as the netlist escapes them, with the escapes taken out
proc plain {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# A register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "${name}\$" [plain $inst]] == 0} {
            lappend found $inst
        }
    }
    return [only $found "register $name"]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc pin_on {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
}

# ---------------------------------------------------------------------------
# Status bit 0 and its check gate
# ---------------------------------------------------------------------------
set status_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_result\.g_entry\[\d\]\.entry_q\[24\]\$} [plain $inst]]} {
        lappend status_nets [pin_net $inst D]
    }
}
set status_nets [lsort -unique $status_nets]
set status_net  [only $status_nets "the D net of the entries' status bit 0"]
set status_gate [driver $status_net]
expect_master $status_gate AO32*

set check_gate [driver [pin_net $status_gate A1]]
expect_master $check_gate OAI21*

# The check gate takes ~wr_bad straight from the C1 flag.
set wr_ok_net  [pin_net [register u_stag.c1_wr_bad] QN]
set check_pin  [only [pin_on $check_gate $wr_ok_net] "the check gate's wr_bad input"]

# ---------------------------------------------------------------------------
# Bounds and wrap inputs
# ---------------------------------------------------------------------------
# The bounds gate is the one cell that reads all four C1 bounds flags:
# ~bounds_bad = (~low_greater | ~high_equal) & ~over & ~high_greater.
set bounds_flags {}
foreach flag {c1_low_greater c1_high_equal c1_over c1_high_greater} {
    lappend bounds_flags [pin_net [register u_stag.$flag] QN]
}
set readers {}
foreach net $bounds_flags {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend names [[$iterm getInst] getName]
        }
    }
    lappend readers [lsort -unique $names]
}
set common [lindex $readers 0]
foreach names [lrange $readers 1 end] {
    set common [lmap name $common { expr {$name in $names ? $name : [continue]} }]
}
set bounds_gate [$block findInst [only $common "the bounds gate"]]
expect_master $bounds_gate OA211*
lassign $bounds_flags low_greater high_equal over high_greater
if {[lsort [concat [pin_on $bounds_gate $low_greater] [pin_on $bounds_gate $high_equal]]] ne {A1 A2} ||
    [lsort [concat [pin_on $bounds_gate $over] [pin_on $bounds_gate $high_greater]]] ne {B C}} {
    error "eco: [$bounds_gate getName] does not form ~bounds_bad"
}
set bounds_ok_net [pin_net $bounds_gate Y]

set carry_flop    [register {u_stag.r_to_len[48]}]
set carry_n_net   [pin_net $carry_flop QN]
set c1_clock_net  [pin_net [register u_stag.c1_over] CLK]

# ---------------------------------------------------------------------------
# Spare cluster
# ---------------------------------------------------------------------------
# The nearest cluster to the cells that the change joins, whose cells are
# all still tied off.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors [list $check_gate $bounds_gate $carry_flop [register u_stag.c1_wr_bad]]
set sum_x 0
set sum_y 0
foreach inst $anchors {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set target_x [expr {$sum_x / [llength $anchors]}]
set target_y [expr {$sum_y / [llength $anchors]}]

set spare_roles {inv_0 inv_1 oai flop}
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_flop$} [$inst getName] -> prefix]} continue
    set free 1
    foreach role $spare_roles {
        set cell [$block findInst ${prefix}_$role]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${prefix}_low"} {
                set free 0
            }
        }
    }
    if {!$free} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $prefix
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "eco: no free spare cluster"
}
foreach role $spare_roles {
    set spare($role) [$block findInst ${best}_$role]
}
set tie_net [$block findNet ${best}_low]

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
$tie_net setDoNotTouch 0
foreach role $spare_roles {
    $spare($role) setDoNotTouch 0
    foreach iterm [$spare($role) getITerms] {
        if {[$iterm getNet] eq $tie_net} {
            $iterm disconnect
        }
    }
}
$tie_net setDoNotTouch 1

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# wrap register: c1_wrap <= r_to_len[48], from the flop's QN
set wrap_d_net    [new_net eco_wrap_d]
set wrap_n_net    [new_net eco_wrap_n]
set wrap_fail_net [new_net eco_wrap_or_wr_bad]
set wrap_pass_net [new_net eco_wrap_and_wr_ok]

join_pin $spare(inv_0) A   $carry_n_net
join_pin $spare(inv_0) Y   $wrap_d_net
join_pin $spare(flop)  D   $wrap_d_net
join_pin $spare(flop)  CLK $c1_clock_net
join_pin $spare(flop)  QN  $wrap_n_net

# wr_bad | (wrap & bounds_bad), then its inverse into the check gate
join_pin $spare(oai)   A1  $wrap_n_net
join_pin $spare(oai)   A2  $bounds_ok_net
join_pin $spare(oai)   B   $wr_ok_net
join_pin $spare(oai)   Y   $wrap_fail_net
join_pin $spare(inv_1) A   $wrap_fail_net
join_pin $spare(inv_1) Y   $wrap_pass_net

[$check_gate findITerm $check_pin] disconnect
join_pin $check_gate $check_pin $wrap_pass_net

# ---------------------------------------------------------------------------
# Touched nets lose their wires
# ---------------------------------------------------------------------------
set touched [list $carry_n_net $c1_clock_net $bounds_ok_net $wr_ok_net $tie_net \
                 $wrap_d_net $wrap_n_net $wrap_fail_net $wrap_pass_net]
set report [open $eco_dir/eco_edits.txt w]
puts $report "cluster $best, [format %.2f [expr {$best_distance / double($dbu)}]] um from the joined cells"
foreach role $spare_roles {
    lassign [centre $spare($role)] x y
    puts $report [format "spare %s %s at (%.3f %.3f)" [$spare($role) getName] [[$spare($role) getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst $anchors {
    lassign [centre $inst] x y
    puts $report [format "joined %s %s at (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "rewired [$check_gate getName]/$check_pin from [$wr_ok_net getName] to [$wrap_pass_net getName]"
set names {}
foreach net $touched {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "touched [$net getName] [llength [$net getITerms]] pins"
}
close $report

set list [open $eco_dir/eco_nets.txt w]
puts $list [join $names \n]
close $list

write_def $eco_dir/eco_edit.def
puts "eco: cluster $best, [llength $touched] nets touched"
