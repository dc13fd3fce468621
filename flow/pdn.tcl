source flow/settings.tcl
set_thread_count $thread_count
read_db $build/2_4_scan.odb

# rows around the macros, and taps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: rails, follow-pins, then straps that stay within 15% of
# the M5 and M6 tracks and 25% of M7; the M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 arrays stand closer than the deck's cut spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# every macro stands upright, banks included, so the M4 supply pins run
# east-west under the M5 straps
define_pdn_grid -name macro -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -voltage_domains CORE -default
add_pdn_connect -grid macro -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
