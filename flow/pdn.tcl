# ---------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 supply pins
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/1_floorplan.odb
read_sdc $::env(SDC)
set_wire_values
stage_hook pdn

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring
}

# The M6 to M7 and M8 to M9 cut pitches keep the via arrays clear of the
# deck's via spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The core's M5 straps cross the macros, whose supply rails run on M4.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
