# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 mesh
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M7 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000

# M8 and M9 mesh
# These layers carry no signals, so their straps are wide, just under the
# 1.805 um at which the kit asks for two cuts, and stand 1.2 um apart.
# M9 straps are centred at x = 3 + 6k um (VDD) and 6 + 6k um (VSS), which the
# bump sites of the sign-off configuration rely on.
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.200 -pitch 6.000 -offset 0.900
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.200 -pitch 6.000 -offset 1.974 \
    -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro reach them and join the M6 mesh above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
