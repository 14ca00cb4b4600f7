source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# swap
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under
# its own name and wired as before; the register names stay those of the RTL.
set enable_net [port_net $::env(SCAN_ENABLE)]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin ""
    foreach pair $::env(SCAN_FLOP_MAP) {
        lassign [split $pair :] plain scan
        if {[string first $plain $master_name] == 0} {
            set twin $scan[string range $master_name [string length $plain] end]
        }
    }
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped"

# inferred clock gates
# Synthesis ties their test enables low. On scan_en they open in shift mode,
# so that every flop behind them shifts.
set tied_nets {}
set inferred_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set tied [$test_pin getNet]
    if {$tied eq $enable_net} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    if {$tied ne "NULL"} {
        dict set tied_nets [$tied getName] $tied
    }
    dict set inferred_gates [$inst getName] 1
}
global_connect
puts "scan: test enables of [dict size $inferred_gates] inferred clock gates on $::env(SCAN_ENABLE)"

# first placement, for the order of the chains
global_placement -density $::env(PLACE_DENSITY)

source flow/spares.tcl

# clock domains
# The clock pin is followed back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            foreach pin {CLK A} {
                set input [$iterm getInst]
                if {[$input findITerm $pin] ne "NULL"} {
                    set next [pin_net $input $pin]
                    break
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc is_scan_flop {inst} {
    set master_name [[$inst getMaster] getName]
    foreach pair $::env(SCAN_FLOP_MAP) {
        if {[string first [lindex [split $pair :] 1] $master_name] == 0} {
            return 1
        }
    }
    return 0
}

set domain_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_port [pin_net $inst CLK]]
    if {$clock ni $::env(CLOCK_PORTS)} {
        error "scan: [$inst getName] is clocked by '$clock', which is no clock of the level"
    }
    dict lappend domain_flops $clock $inst
}
dict for {clock flops} $domain_flops {
    puts "scan: [llength $flops] flops on $clock"
}

# enable flops of the regional gates
# Placement moves each to the sites east of its gate, so its chain takes it
# there and not where the first placement left it, up to 300 um away. The
# flop drives the gate's enable directly or through one inverter.
set gate_prefix [string trimright $::env(REGIONAL_GATE_PATTERN) *]
set later_centres {}
foreach inst [$block getInsts] {
    if {$gate_prefix eq "" || [string first $gate_prefix [$inst getName]] != 0
            || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set net [pin_net $inst ENA]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[is_scan_flop $driver]} {
            set box [$inst getBBox]
            dict set later_centres [$driver getName] \
                [list [expr {[$box xMax] + [[$driver getMaster] getWidth] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
        set net [pin_net $driver A]
    }
}
puts "scan: [dict size $later_centres] enable flops of regional gates taken beside their gates"

proc centre {inst} {
    if {[dict exists $::later_centres [$inst getName]]} {
        return [dict get $::later_centres [$inst getName]]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# banks
# The flops behind one inferred gate share its subtree of the clock tree, so
# they are kept consecutive in their chain, and scan hops between subtrees,
# which need hold buffers in shift mode, stay few. A bank stands at the mean
# of its flops; every other flop is a bank of its own.
proc inferred_gate {inst} {
    set net [pin_net $inst CLK]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $::inferred_gates [[$iterm getInst] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc banks {flops} {
    set members {}
    foreach inst $flops {
        set gate [inferred_gate $inst]
        if {$gate eq ""} {
            set gate [$inst getName]
        }
        dict lappend members $gate [list $inst {*}[centre $inst]]
    }
    set result {}
    dict for {gate items} $members {
        set x 0
        set y 0
        foreach item $items {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        set count [llength $items]
        lappend result [list $items [expr {$x / $count}] [expr {$y / $count}] $count]
    }
    return $result
}

# branches
# Flops on one clock branch (the port or the regional gate that their clock
# comes from) share its subtree, so each chain holds the flops of a single
# branch. Every branch of a domain takes at least one chain, and each further
# chain goes to the branch whose chains are then the longest.
proc allot_chains {branch_flops count} {
    if {[dict size $branch_flops] > $count} {
        error "scan: [dict size $branch_flops] clock branches ([join [dict keys $branch_flops] {, }]) for $count chains"
    }
    set shares {}
    foreach branch [dict keys $branch_flops] {
        dict set shares $branch 1
    }
    for {set left [expr {$count - [dict size $branch_flops]}]} {$left > 0} {incr left -1} {
        set longest ""
        set most -1
        dict for {branch flops} $branch_flops {
            set length [expr {double([llength $flops]) / [dict get $shares $branch]}]
            if {$length > $most} {
                set longest $branch
                set most $length
            }
        }
        dict incr shares $longest
    }
    return $shares
}

# order
# The flops of a branch are cut into one band a chain, of equal counts by
# height, and each band is walked in four stripes, west to east and back, so
# that every chain starts and ends near its pins on the west edge.
# Where blocks leave a gap in height wider than SCAN_GROUP_GAP, the flops on
# either side are walked apart and joined once, since stripes that mix them
# link flops across the blocks at every step, and timing-driven placement then
# drags the flops after their chain.
proc height_groups {band} {
    if {![info exists ::env(SCAN_GROUP_GAP)]} {
        return [list $band]
    }
    set gap [expr {round($::env(SCAN_GROUP_GAP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set groups {}
    set group {}
    set last_y ""
    foreach item $band {
        set y [lindex $item 2]
        if {$last_y ne "" && $y - $last_y > $gap} {
            lappend groups $group
            set group {}
        }
        lappend group $item
        set last_y $y
    }
    lappend groups $group
    return $groups
}

proc walk_chains {flops count} {
    set placed [lsort -real -index 2 [banks $flops]]
    set total [llength $flops]

    # bands of equal flop counts, each bank whole in one band
    set bands {}
    set band {}
    set filled 0
    set chain 0
    foreach bank $placed {
        if {$filled >= ($chain + 1) * double($total) / $count} {
            lappend bands $band
            set band {}
            incr chain
        }
        lappend band $bank
        incr filled [lindex $bank 3]
    }
    lappend bands $band

    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lindex $bands $chain]
        set order {}
        set walked 0
        foreach group [height_groups $band] {
            set stripes [expr {max(1, round(4.0 * [llength $group] / [llength $band]))}]
            set stripe_size [expr {int(ceil(double([llength $group]) / $stripes))}]
            for {set stripe 0} {$stripe < $stripes} {incr stripe} {
                set part [lrange $group [expr {$stripe * $stripe_size}] [expr {($stripe + 1) * $stripe_size - 1}]]
                set part [lsort -real -index 1 $part]
                if {$walked % 2} {
                    set part [lreverse $part]
                }
                foreach bank $part {
                    set items [lsort -integer -index 1 [lindex $bank 0]]
                    if {$walked % 2} {
                        set items [lreverse $items]
                    }
                    lappend order {*}[lmap item $items {lindex $item 0}]
                }
                incr walked
            }
        }
        lappend orders $order
    }
    return $orders
}

lassign [split $::env(SYNC_STAGES) :] first_stage second_stage
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock first last
    set count [expr {$last - $first + 1}]
    if {![dict exists $domain_flops $clock]} {
        error "scan: no flops on $clock"
    }
    set flops [dict get $domain_flops $clock]
    set total [llength $flops]
    if {$total > $count * $::env(SCAN_MAX_LENGTH)} {
        error "scan: $clock has $total flops, more than $count chains of $::env(SCAN_MAX_LENGTH)"
    }
    set branch_flops {}
    foreach inst $flops {
        set branch [lindex [spare_branch [pin_net $inst CLK]] 0]
        if {$branch eq ""} {
            error "scan: no clock branch found for [$inst getName]"
        }
        dict lappend branch_flops $branch $inst
    }
    set shares [allot_chains $branch_flops $count]
    set index $first
    foreach branch [lsort [dict keys $branch_flops]] {
        set share [dict get $shares $branch]
        puts "scan: $clock branch $branch, [llength [dict get $branch_flops $branch]] flops in $share chains"
        foreach order [walk_chains [dict get $branch_flops $branch] $share] {
            dict set chains $index $order
            incr index
        }
    }
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output reaches no other flop and no chain ends on it. The database
# keeps a bus bit's brackets escaped (stage1\[0\]) in the name.
set second_of {}
dict for {index order} $chains {
    foreach inst $order {
        set name [$inst getName]
        if {[regexp "\\.${first_stage}(\\\\?\\\[|\\\$)" $name]} {
            set partner [$block findInst [string map [list .$first_stage .$second_stage] $name]]
            if {$partner eq "NULL"} {
                error "scan: no second stage for $name"
            }
            dict set second_of $inst $partner
        }
    }
}
set partners [dict values $second_of]
dict for {index order} $chains {
    set kept {}
    foreach inst $order {
        if {$inst in $partners} {
            continue
        }
        lappend kept $inst
        if {[dict exists $second_of $inst]} {
            lappend kept [dict get $second_of $inst]
        }
    }
    dict set chains $index $kept
}

# stitch
# SDFH has only QN, so each chain inverts at every flop.
set unread_outputs {}
dict for {index order} $chains {
    if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
        error "scan: chain $index has [llength $order] flops"
    }
    set from [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $from
        set from [pin_net $inst QN]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $from
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    lappend unread_outputs [$out getNet]
    $out disconnect
    $out connect $from
    puts "scan: chain $index of [llength $order] flops"
}

# the tie cells and buffers that held the scan outputs at 0
proc remove_unread_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            if {$pin_net ne $net} {
                return
            }
        } else {
            lappend inputs $pin_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread_driver $input
    }
}
foreach net [concat $unread_outputs [dict values $tied_nets]] {
    remove_unread_driver $net
}

write_checkpoint_files scan
