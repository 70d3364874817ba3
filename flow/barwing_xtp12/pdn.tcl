add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows stop at the macro halos
# The followpin rails follow the rows, which still cross the macros until
# the tap stage cuts them, and would lie over the macros' M1 and M2
# obstructions.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# standard cell grid
# M7 straps carry the supply pins. Vias between M6 and M7 take a wider cut
# pitch, because the default arrays break the cut spacing rule. Most of the
# static drop is in the M2 to M5 via stacks and the rails between them, so
# M5 straps come every 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macros
# Their supply pins are M4 bars across the whole macro, reached from the M5
# straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
