set stage_input $::env(BUILD)/place.odb
set ::clock_tree_built 0
source flow/open_stage.tcl
source scripts/clock_report.tcl

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc port_location {port} {
    set box [lindex [[lindex [[$::block findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc pin_location {pin} {
    set iterm [[$::block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

proc centre {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [mean $xs] [mean $ys]
}

proc input_pin {inst} {
    get_pins -of_objects [get_cells $inst] -filter "direction == input"
}

proc loads {net} {
    get_pins -of_objects $net -filter "direction == input"
}

# each clock buffer placed here is kept in hand_built, out of reach of later repairs
set hand_built {}
proc clock_buffer {cell name location args} {
    set inst [get_full_name [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name {*}$args]]
    lappend ::hand_built $inst
    return $inst
}

# Repeaters on the way to a buffer that stands far from its driver. The way runs along x first (hv) or
# along y first (vh): the macros block Metal1 to Metal4 and Metal5 runs along x, so a clock crosses no
# macro column and runs north or south only in the spine or at the west edge.
proc add_repeaters {inst order span} {
    set net [get_nets -of_objects [input_pin $inst]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
        lassign [pin_location $driver] x0 y0
    } else {
        lassign [port_location [get_ports -of_objects $net]] x0 y0
    }
    lassign [pin_location [input_pin $inst]] x1 y1
    set corner [expr {$order eq "hv" ? [list $x1 $y0] : [list $x0 $y1]}]
    set first [expr {abs($x1 - $x0) * ($order eq "hv") + abs($y1 - $y0) * ($order eq "vh")}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $span))}]
    set load [input_pin $inst]
    for {set k [expr {$stages - 1}]} {$k > 0} {incr k -1} {
        set along [expr {$length * $k / $stages}]
        if {$along <= $first} {
            set share [expr {$first > 0 ? $along / $first : 0}]
            set location [list [expr {$x0 + ([lindex $corner 0] - $x0) * $share}] [expr {$y0 + ([lindex $corner 1] - $y0) * $share}]]
        } else {
            set share [expr {($along - $first) / ($length - $first)}]
            set location [list [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $share}] [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $share}]]
        }
        set load [input_pin [clock_buffer sg13g2_buf_16 clk_repeater $location -load_pins $load]]
    }
}

# bare clock nets: no buffer from earlier steps stays between a clock port and its sinks
set stale {}
foreach clock {clk hclk} {
    set net [get_nets -of_objects [get_ports $clock]]
    while {[llength [set pins [loads $net]]] == 1 && [get_property [get_lib_cells -of_objects [[lindex $pins 0] instance]] is_buffer]} {
        set inst [[lindex $pins 0] instance]
        lappend stale [get_full_name $inst]
        set net [output_net $inst]
    }
}
if {[llength $stale]} {
    remove_buffers {*}$stale
}

# the spine lies between the macro columns, at mid height
set core [$block getCoreArea]
set middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set west_side [microns [$core xMin]]
set east_side [microns [$core xMax]]
set memories [get_cells -filter "is_memory" *]
foreach macro $memories {
    set box [[$block findInst [get_full_name $macro]] getBBox]
    if {[microns [$box xMax]] < $middle} {
        set west_side [expr {max($west_side, [microns [$box xMax]])}]
    } elseif {[microns [$box xMin]] > $middle} {
        set east_side [expr {min($east_side, [microns [$box xMin]])}]
    }
}
set spine [list [expr {($west_side + $east_side) / 2}] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]

# Each clock gate stands at the centre of the registers that it clocks, where its leaf tree is balanced. A
# centre on a macro would be moved by the legaliser to the macro's nearest edge, away from the registers:
# such a gate stands at its register nearest to the centre instead. Each gate's centre and the distance from
# it to the nearest register are listed in the log; a bank split across the die (the sequencer's V and Y
# operands) has its centre between its parts.
set gates [get_cells -filter "is_clock_gate" *]
set macro_boxes [lmap macro $memories {[$block findInst [get_full_name $macro]] getBBox}]
foreach gate $gates {
    set pins [loads [output_net $gate]]
    lassign [centre $pins] cx cy
    set nearest {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    lassign $nearest distance nx ny
    set on_macro 0
    foreach box $macro_boxes {
        if {$cx > [microns [$box xMin]] && $cx < [microns [$box xMax]] && $cy > [microns [$box yMin]] && $cy < [microns [$box yMax]]} {
            set on_macro 1
        }
    }
    set location [expr {$on_macro ? [list $nx $ny] : [list $cx $cy]}]
    puts [format "clock gate %-40s %4d registers, centre %7.1f %7.1f%s, nearest register %6.1f um away, placed at %7.1f %7.1f" \
        [get_full_name $gate] [llength $pins] $cx $cy [expr {$on_macro ? " (on a macro)" : ""}] $distance {*}$location]
    place_inst -name [get_full_name $gate] -location $location
}

# root at the west edge
set clock_port [get_ports clk]
lassign [port_location $clock_port] x y
set root [clock_buffer sg13g2_buf_16 clk_root [list [expr {$x + 10}] $y] -net [get_nets -of_objects $clock_port]]

# Each macro's own registers (its capture registers and the registers that drive its pins alone) form a
# group that hangs beside the macro's clock pin on a buffer in the channel in front of the pin: clock and
# registers then share the path down to that buffer, and the lead of the clock stands on the group's side.
proc own_registers {macro} {
    set own {}
    foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only] {
        set inst [$pin instance]
        if {![get_property $pin is_port] && ![get_property $inst is_memory]} {
            dict set own [get_full_name $inst] [get_pins -of_objects $inst -filter "is_register_clock"]
        }
    }
    foreach pin [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only] {
        if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
        set inst [$pin instance]
        set alone 1
        foreach end [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only] {
            if {[get_property $end is_port] || [get_full_name [$end instance]] ne [get_full_name $macro]} {
                set alone 0
            }
        }
        if {$alone} {
            dict set own [get_full_name $inst] $pin
        }
    }
    # A register behind a clock gate (a capture gate) hangs in the group by the gate's clock pin; the gate
    # must clock nothing but the macro's own registers.
    set pins {}
    dict for {name pin} $own {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] && [get_property [$driver instance] is_clock_gate]} {
            set gate [$driver instance]
            foreach load [loads [output_net $gate]] {
                if {![dict exists $own [get_full_name [$load instance]]]} {
                    error "cts: [get_full_name $gate] clocks [get_full_name $load], which is not a register of [get_full_name $macro] alone"
                }
            }
            dict set pins [get_full_name $gate] [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        } else {
            dict set pins $name $pin
        }
    }
    dict values $pins
}

set west_memories {}
set east_memories {}
set group_gates {}
foreach macro $memories {
    set name [get_full_name $macro]
    set label [regsub {^u_} [lindex [split $name {/.}] 0] {}]
    set own [own_registers $macro]
    if {![llength $own]} {
        error "cts: $name has no capture register or register of its own"
    }
    set group [clock_buffer sg13g2_buf_8 clk_group_${label}_ [centre $own] -load_pins $own]
    set pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    lassign [pin_location $pin] x y
    set box [[$block findInst $name] getBBox]
    set channel [expr {abs($y - [microns [$box yMax]]) < abs($y - [microns [$box yMin]]) ? 12 : -12}]
    set buffer [clock_buffer sg13g2_buf_8 clk_memory [list $x [expr {$y + $channel}]] -load_pins [list $pin [input_pin $group]]]
    dict set memory_buffer $name $buffer
    dict set group_buffer $name $group
    foreach load $own {
        if {[get_property [$load instance] is_clock_gate]} {
            lappend group_gates [get_full_name [$load instance]]
        }
    }
    if {$x < [lindex $spine 0]} {
        lappend west_memories [input_pin $buffer]
    } else {
        lappend east_memories [input_pin $buffer]
    }
}
set memory_west [clock_buffer sg13g2_buf_16 clk_memory_west [list [expr {$west_side + 15}] [lindex [centre $west_memories] 1]] -load_pins $west_memories]
set memory_east [clock_buffer sg13g2_buf_16 clk_memory_east [list [expr {$east_side - 15}] [lindex [centre $east_memories] 1]] -load_pins $east_memories]

# trunk to the spine, where the memory columns branch off from the registers' trunk
set trunk [clock_buffer sg13g2_buf_16 clk_spine $spine -net [output_net $root]]
set registers {}
foreach pin [loads [output_net $trunk]] {
    if {[get_full_name [$pin instance]] ni [list $memory_west $memory_east]} {
        lappend registers $pin
    }
}
set register_trunk [clock_buffer sg13g2_buf_16 clk_registers [list [lindex $spine 0] [expr {[lindex $spine 1] + 5}]] -load_pins $registers]

# Clock pins that one driver would serve beyond the fanout limit, or across more than span um in x or y, are
# split into clusters by location: each part is halved at the median of its longer side until it fits.
proc location_clusters {pins limit span} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $limit && $width <= $span && $height <= $span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ranked [lsort -real -index 0 [lmap pin $pins x $xs y $ys {list [expr {$axis ? $y : $x}] $pin}]]
    set half [expr {[llength $ranked] / 2}]
    concat [location_clusters [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 1}] $limit $span] \
           [location_clusters [lmap item [lrange $ranked $half end] {lindex $item 1}] $limit $span]
}

# The gates of one unit on one clock are split into clusters by location (at most 8 gates, within 300 um),
# so that a gate stands beside its registers even where the unit's banks lie apart (the broadcast's lane
# copies). A cluster of one gate gets a buffer beside it, a larger one a buffer at its centre. Each gate is
# padded on its own: at its buffer's input, or at its clock pin behind the cluster's buffer. The
# capture gates are in their memories' groups and are left out here.
proc gate_buffers {clock} {
    set unit_gates {}
    foreach gate $::gates {
        if {[get_full_name $gate] in $::group_gates || [dict get $::gate_clock [get_full_name $gate]] ne $clock} continue
        dict lappend unit_gates [lindex [split [get_full_name $gate] {/.}] 0] $gate
    }
    set inputs {}
    dict for {unit members} $unit_gates {
        set pins [lmap gate $members {get_pins -of_objects $gate -filter "lib_pin_name == CLK"}]
        foreach cluster [location_clusters $pins 8 300.0] {
            if {[llength $cluster] == 1} {
                lassign [pin_location [lindex $cluster 0]] x y
                set buffer [clock_buffer sg13g2_buf_8 ${clock}_gate [list [expr {$x - 5}] $y] -load_pins $cluster]
                dict set ::gate_pad [get_full_name [[lindex $cluster 0] instance]] [input_pin $buffer]
            } else {
                set buffer [clock_buffer sg13g2_buf_8 ${clock}_gate [centre $cluster] -load_pins $cluster]
                foreach pin $cluster {
                    dict set ::gate_pad [get_full_name [$pin instance]] $pin
                }
            }
            puts "clock tree: $clock gate buffer $buffer for $unit: [lmap pin $cluster {get_full_name [$pin instance]}]"
            dict set ::below $buffer [lmap pin $cluster {subtree_label [$pin instance]}]
            if {[llength $cluster] > 1} {
                lappend ::shared_points $buffer
            }
            lappend inputs [input_pin $buffer]
        }
    }
    return $inputs
}

# Branch buffers between a driver and more gate buffers than it may drive besides its own other loads
# (room loads): clusters by location, each branch at its cluster's centre, moved into the spine in x, since
# a clock runs north or south only there. Repeated until the driver's loads fit.
proc branch_buffers {name pins room} {
    while {[llength $pins] > $room} {
        set next {}
        foreach cluster [location_clusters $pins 8 600.0] {
            if {[llength $cluster] == 1} {
                lappend next [lindex $cluster 0]
                continue
            }
            lassign [centre $cluster] x y
            set x [expr {min(max($x, $::west_side + 10), $::east_side - 10)}]
            set members [concat {*}[lmap pin $cluster {dict get $::below [get_full_name [$pin instance]]}]]
            set buffer [clock_buffer sg13g2_buf_8 $name [list $x $y] -load_pins $cluster]
            puts "clock tree: branch $buffer for [llength $cluster] gate buffers"
            dict set ::below $buffer $members
            set ::shared_points [linsert $::shared_points 0 $buffer]
            lappend next [input_pin $buffer]
        }
        if {[llength $next] == [llength $pins]} {
            error "cts: $name: [llength $pins] loads do not split into branches"
        }
        set pins $next
    }
}

# register taps: one for the free registers, a tree of buffers in front of the gates; ::below lists the gated
# subtrees below each buffer of that tree, and ::shared_points those with more than one, from the top down
set below {}
set shared_points {}
set gate_names [lmap gate $gates {get_full_name $gate}]
set free {}
foreach pin [loads [output_net $register_trunk]] {
    if {[get_full_name [$pin instance]] ni $gate_names} {
        lappend free $pin
    }
}
set free_tap [clock_buffer sg13g2_buf_16 clk_free [list [expr {[lindex $spine 0] + 5}] [lindex $spine 1]] -load_pins $free]

# fabric clock: root at the west edge, its tap among its free registers in the upper spine
set fabric_port [get_ports hclk]
lassign [port_location $fabric_port] x y
set fabric_root [clock_buffer sg13g2_buf_8 hclk_root [list [expr {$x + 10}] $y] -net [get_nets -of_objects $fabric_port]]
set fabric {}
foreach pin [loads [output_net $fabric_root]] {
    if {[get_full_name [$pin instance]] ni $gate_names} {
        lappend fabric $pin
    }
}
set fabric_tap [clock_buffer sg13g2_buf_16 hclk_tap [centre $fabric] -load_pins $fabric]

# the clock of each gate, read from the root whose net reaches its clock pin
foreach gate $gates {
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]]
    if {$net eq [get_full_name [output_net $register_trunk]]} {
        dict set gate_clock [get_full_name $gate] clk
    } elseif {$net eq [get_full_name [output_net $fabric_root]]} {
        dict set gate_clock [get_full_name $gate] hclk
    } elseif {[get_full_name $gate] ni $group_gates} {
        error "cts: [get_full_name $gate] is clocked from neither clock's root ($net)"
    }
}

# the gates' buffers on each clock, with branches where the root of that side would drive more than 8
branch_buffers clk_branch [gate_buffers clk] 7
branch_buffers hclk_branch [gate_buffers hclk] 7

# a repeater each 300 um along the hand-built branches; the trunk leaves the west edge along x
foreach inst $hand_built {
    add_repeaters $inst [expr {$inst eq $trunk ? "hv" : "vh"}] 300.0
}
detailed_placement

# leaf trees under the taps, gates and groups, at most 8 loads a driver; a group that holds only its
# capture gate needs none
set leaf_nets [list [get_full_name [output_net $free_tap]] [get_full_name [output_net $fabric_tap]]]
foreach gate $gates {
    lappend leaf_nets [get_full_name [output_net $gate]]
}
dict for {macro group} $group_buffer {
    if {[llength [loads [output_net $group]]] > 1} {
        lappend leaf_nets [get_full_name [output_net $group]]
    }
}
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints

# Balance at the slow corner: every register subtree of a clock to one latency, each macro's clock a fixed
# lead ahead of its group. A lead of 0.95 ns covers most of the macros' input hold (up to 1.05 ns) and adds to
# their read path. Padding before the registers' trunk is shared by the other registers, so it adds no skew
# among them. A capture gate's registers belong to their memory's group, which is padded as a whole; the
# gates of hclk are balanced against hclk's free registers. A level may plan a lead of its own
# (level(memory_lead) in flow/levels/LEVEL.tcl).
set lead [expr {[info exists level(memory_lead)] ? $level(memory_lead) : 0.95}]
dict set pad_point trunk [input_pin $register_trunk]
dict set pad_point ungated [input_pin $free_tap]
dict set pad_point hclk [input_pin $fabric_tap]
dict for {gate pin} $gate_pad {
    dict set pad_point [subtree_label [get_cells $gate]] $pin
}
foreach buffer $shared_points {
    dict set pad_point "shared $buffer" [input_pin $buffer]
}
dict for {macro buffer} $memory_buffer {
    dict set pad_point $macro [input_pin $buffer]
    dict set pad_point "lead $macro" [input_pin [dict get $group_buffer $macro]]
}

proc pad {name} {
    set pin [dict get $::pad_point $name]
    dict set ::pad_point $name [input_pin [clock_buffer sg13g2_buf_2 clk_pad [pin_location $pin] -load_pins $pin]]
}

proc mean_latency {pins} {
    mean [lmap pin $pins { mean [clock_arrival $pin slow] }]
}

# The balance is judged on global routes: on the estimate from placement each subtree's latency came out 0.17
# to 0.29 ns longer than routed, the more the longer its leaf tree's wires, and a tree balanced on it spread
# over 0.18 ns once routed; on global routes the latencies came within 0.095 ns of the routed ones, 43 of 53
# subtrees within 0.03 ns (the cts and route databases of c18a142's tree with shared pads,
# runs/clock-tree-1.2.rst). A global route takes about a second here. The capacities are the route stage's.
foreach {layer adjustment} $level(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc clock_parasitics {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# slow-corner latency of the register subtrees of clk (registers) and hclk (fabric), of each macro's group
# and of each macro's clock
proc subtree_latencies {} {
    clock_parasitics
    set latency {}
    dict for {label pins} [clock_subtrees] {
        switch [dict get $::subtree_kind $label] {
            memories {
                foreach pin $pins {
                    dict set latency memory [get_full_name [$pin instance]] [mean [clock_arrival $pin slow]]
                }
            }
            clk {
                dict set latency registers $label [mean_latency $pins]
            }
            hclk {
                dict set latency fabric $label [mean_latency $pins]
            }
        }
    }
    dict for {macro group} $::group_buffer {
        dict set latency group $macro [mean_latency [loads_below $group]]
    }
    return $latency
}

# the register clock pins under a buffer, through the tree and the clock gates below it
proc loads_below {inst} {
    set found {}
    set front [list [output_net $inst]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [loads $net] {
                set below [$pin instance]
                if {[get_property [get_lib_cells -of_objects $below] is_buffer] || [get_property $below is_clock_gate]} {
                    lappend next [output_net $below]
                } else {
                    lappend found $pin
                }
            }
        }
        set front $next
    }
    return $found
}

proc latest {latency kind} {
    tcl::mathfunc::max {*}[dict values [dict get $latency $kind]]
}

# A pad buffer adds about 0.1 ns, so a subtree within half of that of its aim is left as it is.
# First each group gets its lead, then the latest subtree sets the aim of all the others. A lead is padded
# until it falls short of its aim by 0.03 ns at most: a lead only grows by padding, and one short of the aim
# takes from the hold into the macro.
set half_step 0.05
set lead_shortfall 0.03
set latency [subtree_latencies]
for {set round 1} {$round <= 20} {incr round} {
    set pads {}
    dict for {macro value} [dict get $latency group] {
        if {$lead - ($value - [dict get $latency memory $macro]) > $lead_shortfall} {
            lappend pads "lead $macro"
        }
    }
    if {![llength $pads]} break
    foreach name $pads {
        pad $name
    }
    set latency [subtree_latencies]
}
set target [expr {max([latest $latency registers], [latest $latency group])}]
set fabric_target [latest $latency fabric]
for {set round 1} {$round <= 20} {incr round} {
    # A pad goes where it serves the most subtrees: at the registers' trunk, or at a branch or gate buffer
    # shared by several gates, once all the subtrees below it are short of the aim; the other short
    # subtrees get one of their own.
    set pads {}
    set covered {}
    set short {}
    dict for {name value} [dict get $latency registers] {
        if {$target - $value > $half_step} {
            lappend short $name
        }
    }
    if {[llength $short] == [dict size [dict get $latency registers]]} {
        lappend pads trunk
        set covered $short
    }
    foreach buffer $shared_points {
        set members [dict get $below $buffer]
        set free_members [lmap name $members {expr {$name in $covered ? [continue] : $name}}]
        if {[llength $free_members] == [llength $members] && [llength [lmap name $members {expr {$name in $short ? $name : [continue]}}]] == [llength $members]} {
            lappend pads "shared $buffer"
            lappend covered {*}$members
        }
    }
    foreach name $short {
        if {$name ni $covered} {
            lappend pads $name
        }
    }
    dict for {macro value} [dict get $latency group] {
        if {$target - $value > $half_step} {
            lappend pads $macro
        }
    }
    dict for {name value} [dict get $latency fabric] {
        if {$fabric_target - $value > $half_step} {
            lappend pads $name
        }
    }
    if {![llength $pads]} break
    foreach name $pads {
        pad $name
    }
    set latency [subtree_latencies]
}
puts [format "clock tree: registers at %.3f ns, memories aimed at %.3f ns, hclk registers at %.3f ns (slow corner)" \
    $target [expr {$target - $lead}] $fabric_target]
dict for {kind values} $latency {
    dict for {name value} $values {
        puts [format "clock tree: %-9s %-36s %.3f ns" $kind $name $value]
    }
}
set_dont_touch $hand_built
detailed_placement
estimate_parasitics -placement
# each port that switches keeps a buffer of its own, which no repair takes away again
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[get_property $port direction] eq "input"} {
        set pins [loads $net]
        set buffered [expr {[llength $pins] == 1 && [get_property [get_lib_cells -of_objects [[lindex $pins 0] instance]] is_buffer]}]
        set cell [expr {$buffered ? [[lindex $pins 0] instance] : ""}]
    } else {
        if {![llength $driver] || [string match sg13g2_tie* [get_property [$driver instance] ref_name]]} continue
        set buffered [get_property [get_lib_cells -of_objects [$driver instance]] is_buffer]
        set cell [expr {$buffered ? [$driver instance] : ""}]
    }
    if {!$buffered} {
        set cell [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [port_location $port] -buffer_name port_buffer -net_name port_buffer]
    }
    lappend port_buffers [get_full_name $cell]
}
set_dont_touch $port_buffers

# repair at both corners with the tree in place; a level that repairs hold only on routes
# (level(hold_repair_stages)) leaves it to the route stage
repair_design
repair_timing -setup -setup_margin 0.05
if {![info exists level(hold_repair_stages)] || "cts" in $level(hold_repair_stages)} {
    repair_timing -hold -hold_margin 0.03
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

# the tree as the balance saw it, on global routes
clock_parasitics
set clock_report_file $reports/cts_clock.txt
set clock_report_note "clock tree at the cts stage, on global routes (the timing report cts_timing.txt is on placement estimates)"
source scripts/clock_report.tcl
write_db $::env(BUILD)/cts.odb
