# Raises the top edge of the die by 100 um, which the outline check must reject
# as an aspect ratio of about 1.42.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set raise [expr {100 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $raise}]]
file mkdir build/checks
write_db build/checks/bad_outline.odb
