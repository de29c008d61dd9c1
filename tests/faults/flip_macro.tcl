# Deliberate test bug: turn one carry SRAM upside down in the placed database

read_db build/flow/placed.odb
set inst [[ord::get_db_block] findInst u_carry2.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db build/flow/placed.odb
