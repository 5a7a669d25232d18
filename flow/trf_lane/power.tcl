set previous_stage floorplan
source flow/trf_lane/setup.tcl

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# Rails on met1 under every row and met4 straps, VPWR and VGND alternating
# every 27.6 um (30 met4 tracks). The straps are the lane's supply pins, which
# the top's met5 straps land on.
define_pdn_grid -name lane -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.60 -pitch 55.20 -offset 13.80
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

report_stage power
save_stage power
