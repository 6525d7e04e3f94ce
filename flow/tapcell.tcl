source flow/common.tcl

read_db $build_dir/2_2_objects.odb

# TAPS AND KEEP-OUTS
# Rows are cut around every macro and block by the halo. The tap cell also serves as end cap, so
# every row segment, however short, has a tap at each end.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
