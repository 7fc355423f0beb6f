# det_error[5] without a pin shape, as a port left out of the pin script would be
read_db $::env(FAULT_ODB)
set bterm [[ord::get_db_block] findBTerm {det_error[5]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
write_db $::env(FAULT_OUT)
