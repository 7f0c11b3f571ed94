# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap size
# each rail carries about 90 mA (62.8 mW at 0.7 V) from 15 to 20 bumps, 4.5 to 6 mA a bump. Spreading from a 20 um
# pad through the M6 and M7 mesh drops about I / (2 pi) * Rs * pitch / width * ln(43 um / 10 um), with Rs about
# 0.39 ohm a square on both layers. Straps of 0.544 um every 5.4 um give 4 to 5.5 mV of the 21 mV budget, leave the
# rest to M5, the vias and the rails, and take about a quarter of the M6 and M7 tracks.
set strap_width 0.544
set strap_pitch 5.4
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays at pdngen's own pitch stand 34 nm apart, and the deck asks for 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories
# the core's M5 straps cross the macros' M4 rails, so the macro grid only adds those vias
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
