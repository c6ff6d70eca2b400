# INPUTS
# CHECK_DESIGN names a database or DEF of the flow and CHECK_SDC its
# constraints, read in the mode that SIGNOFF_MODE names. The Liberty files
# come from SLOW_LIB_FILES, and with a DEF the LEF files from TECH_LEF,
# SC_LEF and ADDITIONAL_LEFS. A level with macros names its targets file in
# CHECK_TARGETS for their orientations (macro_orientations), and without one
# every macro fails.
set failures 0
proc failure {text} {
    puts "FAIL $text"
    incr ::failures
}

foreach name {CHECK_DESIGN CHECK_SDC SIGNOFF_MODE SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
    }
    read_def $design
} else {
    read_db $design
}
set mode $::env(SIGNOFF_MODE)

# CONSTRAINTS
# Every warning while the SDC is read counts, above all a name that matches
# nothing and an exception that is left without paths. An SDC that stops
# half-way fails as well.
set sdc_messages ""
if {[catch { with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) } } message]} {
    failure "$mode: the SDC stopped: $message"
}
foreach line [split $sdc_messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        failure "$mode: $line"
    }
}

# The spare flops (spare_*) have their clock pin tied, so they are the only
# unclocked registers allowed.
with_output_to_variable setup_messages { check_setup -verbose }
set setup_lines {}
set spare_clocks 0
foreach line [split [string trim $setup_messages] "\n"] {
    if {[regexp {^\s+spare_\S+/CLK$} $line]} {
        incr spare_clocks
    } elseif {[string trim $line] ne ""} {
        lappend setup_lines $line
    }
}
foreach line $setup_lines {
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} {
        puts "ok   $mode: $count unclocked register pins, all of spare flops"
        continue
    }
    failure "$mode: $line"
}
if {!$failures} {
    puts "ok   $mode: constraints read without warnings, check_setup clean"
}

# MACROS
set macro_orientations {}
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
    source $::env(CHECK_TARGETS)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set row_x [lindex [$row getOrigin] 0]
set site_width [[$row getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set before $failures
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        failure "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failure "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        failure "macro $name is off the manufacturing grid"
    }
    # Only the x edges follow the sites: a stack of SRAMs stands on the rows
    # at its base alone.
    if {([$box xMin] - $row_x) % $site_width} {
        failure "macro $name is off the site grid of the rows"
    }
    set cell [[$inst getMaster] getName]
    set allowed {}
    foreach {pattern orientations} $macro_orientations {
        if {[string match $pattern $cell]} {
            set allowed $orientations
            break
        }
    }
    if {[$inst getOrient] ni $allowed} {
        failure "macro $name ($cell) is [$inst getOrient], allowed: $allowed"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$inst getName] < [$other getName] && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            failure "macro $name overlaps [$other getName]"
        }
    }
}
if {$failures == $before} {
    puts "ok   [llength $macros] macros placed, legal and in allowed orientations"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                failure "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    failure "$unconnected supply pins unconnected in all"
} else {
    puts "ok   every supply pin is on a supply net"
}
# The cells may not sit on their rows yet, so the grid is checked as it stands
# on its own: all of its shapes joined and reaching the supply ports.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            failure "grid of [$net getName]: $message"
        }
    }
}

# VERDICT
if {$failures} {
    puts "check_flow: $failures failures in $mode mode"
    exit 1
}
puts "check_flow: $mode mode clean"
exit 0
