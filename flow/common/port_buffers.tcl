# Port buffers

# Cells that drive an output port or take an input port
proc port_buffers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lappend names [$inst getName]
        }
    }
    get_cells [lsort -unique $names]
}
