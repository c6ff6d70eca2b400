# SCAN FLOPS
# Every flop becomes its scan twin, with the test enable on scan_en. The twin
# has two pins more, so the instance is built anew under the old name and
# takes over the old connections. The chains are stitched after the first
# global placement.
set block [ord::get_db_block]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach register [all_registers -edge_triggered -cells] {
    set flop [$block findInst [get_full_name $register]]
    if {[[$flop getMaster] isBlock]} {
        continue
    }
    set master [[$flop getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        error "flop [$flop getName] ($master) has no scan twin in SCAN_FLOP_MAP"
    }
    set name [$flop getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] ${name}_scan]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $flop
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped to scan flops"
