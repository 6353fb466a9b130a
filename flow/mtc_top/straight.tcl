# Nets from a port straight to one partition pin (taps, cross-triggers, channel clocks and
# resets). The two pins meet at the edge and the partition registers the signal next to its
# pin, so these nets get no buffer, tree or hold cell at the top.

proc straight_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getType] eq "BLOCK"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
