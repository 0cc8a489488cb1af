# Parasitics estimated from placement, for flat timing before extraction.
read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
