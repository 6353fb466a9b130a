# Free places in the rows, for cells that must stand at a given spot

# rows as {y x0 x1 site height orient}, and the spans that placed cells take in each
proc row_map {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box dy] [$row getOrient]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    list $rows $taken
}

# The legal place nearest to x y (the cell's center) in the rows, one site clear of its
# neighbours; the instance goes there with the status given.
proc place_near {map_name inst x y {status LOCKED} {reach 30000}} {
    upvar $map_name map
    lassign $map rows taken
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost $reach
    foreach row $rows {
        lassign $row row_y x0 x1 site height orient
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy >= $best_cost || $x1 - $x0 < $width + 2 * $site} continue
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set want [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site) * $site}]
        set want [expr {max($x0 + $site, min($want, $x1 - $width - $site))}]
        # step outward from the wanted site until the cell fits
        for {set step 0} {$step * $site < $best_cost - $dy} {incr step} {
            foreach left [list [expr {$want - $step * $site}] [expr {$want + $step * $site}]] {
                if {$left < $x0 + $site || $left + $width + $site > $x1} continue
                set free 1
                foreach span $spans {
                    lassign $span lo hi
                    if {$left < $hi + $site && $left + $width + $site > $lo} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {$dy + abs($left + $width / 2.0 - $x)}]
                    if {$cost < $best_cost} {
                        set best [list $left $row_y $orient]
                        set best_cost $cost
                    }
                    break
                }
            }
            if {$best ne {} && [lindex $best 1] == $row_y} break
        }
    }
    if {$best eq {}} {
        error "no free place within [ord::dbu_to_microns $reach] um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
    }
    lassign $best left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus $status
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    set map [list $rows $taken]
    return $best
}
