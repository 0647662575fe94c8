set level $::env(LEVEL)
set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

save_image -area $area -width 800 doc/images/${level}_${stage}.png
