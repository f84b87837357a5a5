# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top feeds the engine through its M6 straps, which are the block's pins.
# The engine has 0.5% of drop (3.5 mV at the typical supply). Most of it is
# in the M1 and M2 rails and their vias up to M5: on the placed engine, at a
# uniform activity of 0.2, halving the M5 pitch from 5.4 um halved the worst
# drop while halving the M6 pitch gained 2 mV; on the routed engine of E7
# (about 95 mW) M5 straps of 0.12 um every 2.7 um read 4.1 mV and straps of
# 0.216 um, with two columns of cuts down to the rails, 3.1 mV. Every 8.36 um
# macro gets at least two VDD and two VSS straps across its M4 supply pins.
set strap_m5_pitch 2.7
set strap_m5_width 0.216
set strap_m6_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The core's M5 straps run over the register files; they join the macros'
# M4 supply pins here.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0.5
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
