# Copy of the top database with u_counter1 moved 5 um east, which widens the channel west of it
read_db $::env(FLAT_DB)
set inst [[ord::get_db_block] findInst u_counter1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
write_db $::env(FLAT_MOVED)
