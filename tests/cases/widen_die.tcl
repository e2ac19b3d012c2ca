# Copy of a placed database with its die 20% wider than the outline
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]]
write_db $::env(OUTPUT)
