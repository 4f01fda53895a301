# Port order of a database, one name a line, for the splice's DEF

read_db $::env(TILE_INPUT)
set file [open $::env(TILE_PIN_ORDER) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $file [$bterm getName]
}
close $file
