# ============================================================================
# pdn.tcl : scan flops and power grid
# ============================================================================

source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan.tcl
scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps down to them, and an M8 and
# M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.0

# V6 cuts need 78 nm and V8 cuts 114 nm, wider than the defaults, for the
# spacing rules of the sign-off deck. Each via of the M5 to M8 stack is held
# to 8 rows, so that its M6 pad stays under the 640 nm that M6 may be tall
# across its direction (600 nm here, where the M8 strap would give 1.5 um)
# and the V6 array's M7 pad encloses every V7 cut by 11 nm at both ends.
set stack_rows 8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run east-west on M4. M5 straps cross them at a
# short pitch, so that the 8.4 um log SRAM gets several, and join the mesh.
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
