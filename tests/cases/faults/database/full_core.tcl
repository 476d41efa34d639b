# deliberate test bug: a core cut to 85% of its height, which puts the placed
# slice over 55%
read_db $env(SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMin] + int(0.85 * [$core dy])}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $top]
write_db $env(TARGET)
