# Scan flop swap

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $env(SCAN_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain rising-edge flops
# Synchronizer first stages stay plain, so that no chain passes through
# them, and the reset synchronizers are DFFASRHQNx1, which this leaves alone.
set flops {}
set skipped {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[string match $env(SCAN_SKIP) [$inst getName]]} {
        lappend skipped [$inst getName]
    } else {
        lappend flops $inst
    }
}

# Replace each by the scan flop, on the same nets
# SDFHx1 has the same D, CLK and QN, so polarity is kept. SI stays open
# until the chains are stitched after placement.
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops to $env(SCAN_CELL), [llength $skipped] left plain"
foreach name $skipped {
    puts "  left plain: $name"
}
