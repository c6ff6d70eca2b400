# SRAM BRANCHES
# Each SRAM's read data has about a nanosecond (specification, Memories), so
# the macro's clock pin and its read-capture flops should hang on one branch
# of the core_clk tree. These procedures find both ends by connectivity, for
# the SRAM clock taps (sram_clock.tcl) and their check
# (check_sram_branches.tcl). The read-capture flops are the flops inside the
# SRAM's wrapper that the macro's A_DOUT pins reach through buffers alone;
# their clock comes through the wrapper's read clock gate, so a branch is
# followed up through a clock gate's CLK pin as well as through buffers.

namespace eval sram_branch {}

proc sram_branch::driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# A cell with one signal input and one signal output and no clock pin: a
# buffer, an inverter or a delay cell.
proc sram_branch::repeater_input {inst} {
    if {[$inst findITerm CLK] ne "NULL"} {
        return NULL
    }
    set inputs {}
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        } elseif {[$term isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

proc sram_branch::repeater_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# The flops inside the macro's wrapper whose data pin the macro's read data
# reaches through buffers alone, each once.
proc sram_branch::capture_flops {macro} {
    set name [$macro getName]
    set prefix [string range $name 0 [string last . $name]]
    set flops [dict create]
    set seen [dict create]
    set nets {}
    foreach term [$macro getITerms] {
        if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {$pin ne "CLK" && [string first $prefix [$inst getName]] == 0} {
                        dict set flops [$inst getName] $inst
                    }
                } elseif {[repeater_input $inst] ne "NULL"} {
                    set out [[repeater_output $inst] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $flops]
}

proc sram_branch::is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc sram_branch::is_clock_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# The nets from NET up to the clock's source, through the tree's buffers and
# inverters and through clock gates. Each element is {net inverters gated
# entry}: the inverters passed from NET up to that net, 1 on a net that a
# clock gate drives or lies below, and the input pin on that net through
# which the walk came up (NULL on NET itself).
proc sram_branch::chain {net} {
    set elements {}
    set inverters 0
    set gates 0
    set entry NULL
    while {$net ne "NULL" && [llength $elements] < 60} {
        lappend elements [list $net $inverters $gates $entry]
        set term [driver $net]
        if {$term eq "NULL"} break
        set inst [$term getInst]
        if {[is_clock_repeater $inst]} {
            set input [repeater_input $inst]
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                incr inverters
            }
        } elseif {[is_clock_gate $inst]} {
            set input [$inst findITerm CLK]
            incr gates
        } else {
            break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
        set entry $input
    }
    # A net is gated if a clock gate lies above it.
    set result {}
    foreach element $elements {
        lassign $element n inv below in
        lappend result [list $n $inv [expr {$gates - $below > 0}] $in]
    }
    return $result
}

# The nets of the capture flops' own branch, lowest first: the free-running
# nets (above every clock gate) that are ancestors of, or equal to, the clock
# net of every capture flop. Each element is as in chain, counted from the
# first flop's clock net.
proc sram_branch::flop_branch {flops} {
    set counts [dict create]
    set first {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set elements [chain $net]
        if {$first eq {}} {
            set first $elements
        }
        foreach element $elements {
            dict incr counts [[lindex $element 0] getName]
        }
    }
    set branch {}
    foreach element $first {
        lassign $element net inv gated entry
        if {!$gated && [dict get $counts [$net getName]] == [llength $flops]} {
            lappend branch $element
        }
    }
    return $branch
}

# The root of a tree: the clock port's net and the nets of the buffers that
# follow it one by one, down to and with the first net that feeds more than
# one load. The core_clk tree's first buffer drives a second one alone, so
# its first split lies on the second buffer's net; a branch begins below it.
proc sram_branch::is_root {net} {
    while {1} {
        set term [driver $net]
        if {$term eq "NULL"} {
            return 1
        }
        set input [repeater_input [$term getInst]]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return 1
        }
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} {
            return 0
        }
    }
}
