source flow/common.tcl

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$level.tcl

pdngen

source flow/check_supply.tcl

write_db $build_dir/3_pdn.odb
