source flow/load.tcl

# The stock tap command drops row pieces under 14 um beside macros, which
# leaves the window channels without taps. Every row piece gets its own
# taps here, spread evenly at no more than the tap pitch.
set db [ord::get_db]
set block [ord::get_db_block]
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set pitch [ord::microns_to_dbu $tap_pitch]

set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set left [$box xMin]
    set right [expr {[$box xMax] - $tap_width}]
    if {$right < $left} {
        continue
    }
    set taps [expr {max(1, int(ceil(double([$box dx]) / $pitch)))}]
    for {set index 0} {$index < $taps} {incr index} {
        set x [expr {$left + ($index + 0.5) * [$box dx] / $taps - $tap_width / 2}]
        set x [expr {$left + int(round(($x - $left) / double($site_width))) * $site_width}]
        set x [expr {min(max($x, $left), $right)}]
        set inst [odb::dbInst_create $block $tap TAP_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr count
    }
}
puts "placed $count taps in [llength [$block getRows]] row pieces"

save_stage
