# Top routed repair, then launch register sizes

source $env(FLOW_DIR)/common/eco.tcl

# Launch register sizes
# The repair sizes no register, since the scan cell's family is kept out of
# synthesis and repair. In top-f27 the spine's main_reset register launched
# the two setup misses that the routed repair left under its margin on the
# slices' spine inputs (hit_out_ready of u_slice_sw -7.6 ps and of
# u_slice_se -6.1 ps at SS): a long path to the south slices behind a
# register whose clock-to-output took 66 ps, where the largest cell of the
# family takes 57 ps. So each scan register that launches a setup miss is
# tried in each larger size of its family, and keeps the size that gives its
# own paths the most setup slack at the slow corner, if that is more than
# before, while the paths from it and into it keep HOLD_MARGIN of hold at the
# fast corner. The changed cells are then placed and their nets routed again.

set size_sizes {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

proc size_slack {kind corner args} {
    set path_end [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1]
    if {![llength $path_end]} {
        return 1e9
    }
    expr {[$path_end slack] * 1e12}
}

# Worst setup at SS and hold at FF on the paths from and into a register
proc size_register_slacks {inst} {
    set clock_pin [get_pins [$inst getName]/CLK]
    set data_pins [get_pins [list [$inst getName]/D [$inst getName]/SI]]
    set setup [expr {min([size_slack max slow -from $clock_pin], [size_slack max slow -to $data_pins])}]
    set hold [expr {min([size_slack min fast -from $clock_pin], [size_slack min fast -to $data_pins])}]
    list $setup $hold
}

extract_as_signoff $build_dir/5_eco_size_in.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco_size_in.spef
}
read_sdc $env(SDC)
puts [format "before launch register sizes: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set size_block [ord::get_db_block]
set size_registers {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set inst [$size_block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $env(SCAN_CELL)} continue
    if {[lsearch -exact $size_registers $inst] < 0} {
        lappend size_registers $inst
    }
}

set size_choices {}
foreach inst $size_registers {
    lassign [size_register_slacks $inst] setup_before hold_before
    set best_master ""
    set best_setup $setup_before
    foreach name $size_sizes {
        replace_cell [get_cells [$inst getName]] $name
        lassign [size_register_slacks $inst] setup hold
        if {$setup > $best_setup && $hold >= $env(HOLD_MARGIN)} {
            set best_setup $setup
            set best_master $name
        }
    }
    replace_cell [get_cells [$inst getName]] $env(SCAN_CELL)
    if {$best_master eq ""} {
        puts [format "launch register %s: setup %.1f ps, hold %.1f ps, kept" [$inst getName] $setup_before $hold_before]
        continue
    }
    lappend size_choices [list $inst $best_master $setup_before $best_setup]
}

if {[llength $size_choices]} {
    remove_fillers
    global_route -start_incremental
    set size_nets {}
    foreach choice $size_choices {
        lassign $choice inst master setup_before setup_after
        replace_cell [get_cells [$inst getName]] $master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend size_nets $net
            }
        }
        puts [format "launch register %s: %s, setup %.1f ps, now %.1f ps" [$inst getName] $master \
            $setup_before $setup_after]
    }
    detailed_placement
    global_connect
    foreach net [lsort -unique $size_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_eco_size_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
        -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    file copy -force $build_dir/5_eco_size_drc.rpt $build_dir/5_eco_last_drc.rpt
    extract_as_signoff $build_dir/5_eco_size.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_eco_size.spef
    }
    read_sdc $env(SDC)
    report_parasitic_annotation
    puts [format "after launch register sizes: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    write_db $build_dir/5_eco.odb
    write_def $build_dir/5_eco.def
} else {
    puts "launch register sizes: none changed"
}
