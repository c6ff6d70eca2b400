# SRAM BRANCHES
# Each SRAM's clock pin must hang on the branch of its read-capture flops,
# below the root of the tree (the port's net and the single buffers after
# it, down to the first split). SRAM_BRANCH_DB names a database to check
# outside the flow.
source [file join [file dirname [info script]] sram_branches.tcl]

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(SRAM_BRANCH_DB)
}
set block [ord::get_db_block]
set failures {}
set srams 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    incr srams
    set name [$macro getName]
    set flops [sram_branch::capture_flops $macro]
    set branch [sram_branch::flop_branch $flops]
    set pin_net [[$macro findITerm A_CLK] getNet]
    if {[llength $flops] == 0 || [llength $branch] == 0 || $pin_net eq "NULL"} {
        puts "SRAM branch: FAIL $name: [llength $flops] read-capture flops, [llength $branch] nets on their common branch"
        lappend failures "$name has no read-capture flops with a common clock branch"
        continue
    }
    set branch_names [lmap element $branch { [lindex $element 0] getName }]
    set meet NULL
    foreach element [sram_branch::chain $pin_net] {
        set net [lindex $element 0]
        if {[$net getName] in $branch_names} {
            set meet $net
            break
        }
    }
    if {$meet eq "NULL"} {
        puts "SRAM branch: FAIL $name: its clock pin and its [llength $flops] read-capture flops share no net"
        lappend failures "$name shares no clock net with its read-capture flops"
        continue
    }
    set below_root 0
    foreach element [sram_branch::chain $meet] {
        if {[sram_branch::is_root [lindex $element 0]]} break
        incr below_root
    }
    set above_flops [lsearch -exact $branch_names [$meet getName]]
    set on_branch [expr {[$pin_net getName] in $branch_names ? "yes" : "no"}]
    set verdict [expr {$below_root == 0 || $on_branch eq "no" ? "FAIL " : ""}]
    puts [format "SRAM branch: %s%s and its %d read-capture flops meet on %s, %d buffers above the flops' leaf %s and %d below the root; clock pin on the flops' branch: %s" \
        $verdict $name [llength $flops] [$meet getName] $above_flops [lindex $branch_names 0] $below_root $on_branch]
    if {$below_root == 0} {
        lappend failures "$name meets its read-capture flops only at the root ([$meet getName])"
    } elseif {$on_branch eq "no"} {
        lappend failures "$name's clock pin is off its read-capture flops' branch"
    }
}
if {$srams == 0} {
    lappend failures "no SRAMs found"
}
if {[llength $failures] > 0} {
    error "check_sram_branches.tcl: [join $failures {; }]"
}
puts "SRAM branch check: all $srams SRAMs hang on their read-capture flops' branch below the root."
