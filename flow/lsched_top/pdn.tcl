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
# Rails on M1 and M2 and straps on M5 and M6 for the top's own cells. M7 straps cross them and the
# partitions' M6 pins, and carry the supply up to the M8 and M9 mesh that spans the die. The via
# pitches keep the cuts of V6 and V8 to the kit's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M7 straps of the core grid pass over each partition and drop onto its M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lsched_port -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply bars run on M4. Over the SRAMs M5 straps at a quarter of the core's pitch take
# their current up to the core's M6 straps: with the core's M5 straps alone the context SRAM in the
# upper left corner dropped 2.05%.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supplies
write_db $::env(DB_OUT)
