# Nets from a port straight to one partition pin (taps, cross-triggers, channel clocks and
# resets), directly or through the port's own buffer. The two pins meet at the edge and the
# partition registers the signal next to its pin, so these nets get no other buffer, tree or
# hold cell at the top.

proc straight_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend nets [$net getName]
            continue
        }
        # through the port buffer that placement put beside the pin
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set side [expr {[[[lindex $iterms 0] getMTerm] getName] eq "A" ? "Y" : "A"}]
        set inner [[$inst findITerm $side] getNet]
        if {$inner eq "NULL" || [llength [$inner getBTerms]]} continue
        set others {}
        foreach iterm [$inner getITerms] {
            if {[$iterm getInst] ne $inst} { lappend others $iterm }
        }
        if {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] getType] eq "BLOCK"} {
            lappend nets [$net getName] [$inner getName]
        }
    }
    return $nets
}
