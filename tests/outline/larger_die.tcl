# A copy of a database whose die is one step larger at the same 1.5:1 ratio: the width grows by STEP_SITES
# sites (and the height with it), so that the die area passes the compact's limit. The outline check must
# fail on it (make outline-selftest).
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage $::env(CHECK_DB) 0
set die [$block getDieArea]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set width [expr {[microns [$die dx]] + $::env(STEP_SITES) * $site_width}]
set height [expr {round($width / $outline_ratio * 1000) / 1000.0}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [dbu $width]}] [expr {[$die yMin] + [dbu $height]}]]
puts [format "OUTLINE SELFTEST die %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
write_db $::env(OUT_DB)
