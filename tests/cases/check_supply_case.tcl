read_db $::env(CASE)
source flow/check_supply.tcl
