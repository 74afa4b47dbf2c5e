# -----------------------------------------------------------------------------
# die_stretch.tcl : database copy with a die a third wider
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [expr {[$die dx] * 4 / 3}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "die stretch: die now [expr {$width / double([$block getDbUnitsPerMicron])}] um wide"

write_db $::env(BAD)
