source flow/setup.tcl
source flow/checks.tcl
read_libs
read_db $::env(DB_IN)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps every 80 sites and M6 straps every 20 rows. M6 carries the block's
# supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# LINE BUFFER
# The SRAM's supply bars run on M4 under the core's M5 straps.
define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid line_buffer -layers {M4 M5}

pdngen

check_supplies
write_db $::env(DB_OUT)
