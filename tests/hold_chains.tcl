# Where the hold buffers of a database sit
#
# An analysis, not a check: it follows every chain of hold buffers (cells
# named HOLD_BUFFER_NAMES) from the cell or port that drives it to the loads
# behind it, and prints the buffers and chains of each kind of driver and
# load. Run it in the placement and routing tool with HOLD_DB set to a
# database and the kit's LEFs read, for example on the final top.

set pattern [expr {[info exists env(HOLD_BUFFER_NAMES)] ? $env(HOLD_BUFFER_NAMES) : "hold*"}]
read_db $env(HOLD_DB)
set block [ord::get_db_block]

proc kind_of_load {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return "$master:[regsub {\[.*} [[$iterm getMTerm] getName] {}]"
    }
    return cell
}

array set buffers {}
array set chains {}
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    # only chain heads: the driver is no hold buffer
    if {$driver ne "" && [string match $pattern [[$driver getInst] getName]]} continue
    if {$driver eq ""} {
        set source "port:[regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
    } elseif {[[[$driver getInst] getMaster] isBlock]} {
        set source "[[[$driver getInst] getMaster] getName]:[regsub {\[.*} [[$driver getMTerm] getName] {}]"
    } else {
        set source cell
    }
    set stack [list $inst]
    set count 0
    set loads {}
    while {[llength $stack]} {
        set buffer [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        incr count
        set out [[$buffer findITerm Y] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match $pattern [[$iterm getInst] getName]]} {
                lappend stack [$iterm getInst]
            } else {
                lappend loads [kind_of_load $iterm]
            }
        }
        foreach bterm [$out getBTerms] {
            lappend loads "port:[regsub {\[.*} [$bterm getName] {}]"
        }
    }
    set key "$source -> [join [lsort -unique $loads] ,]"
    if {![info exists buffers($key)]} {
        set buffers($key) 0
        set chains($key) 0
    }
    incr buffers($key) $count
    incr chains($key)
}
set total 0
foreach key [lsort [array names buffers]] {
    puts [format "%7d buffers %6d chains  %s" $buffers($key) $chains($key) $key]
    incr total $buffers($key)
}
puts "hold buffers: $total"
