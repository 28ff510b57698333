add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Rails and the M5 and M6 straps serve the top's own rows. M7 crosses the
# whole die and joins the partitions' M6 straps, and M8 and M9 carry only
# the supplies, with the top's pins on M9 where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
# The 64x28 side banks by the north edge stand 9 um above the last VSS strap
# on M8, and layout D5's sign-off traced their current along one M6 strap and
# two M7 straps down to it (15.9 mV, 2.27% on VSS; the banks by the south
# edge, 1.4 um from an M8 strap, read 9 mV). One more pair of M8 straps runs
# along the north edge over them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 117.0 -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get cut pitches of their own, since the default arrays break
# the kit's via spacing rules (V6 between M6 and M7, V8 between M8 and M9).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs have their supply pins on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# The 64x28 side banks are 14.6 um wide, so the core's M5 straps cross their
# M4 supply pins only two or three times, and layout C's sign-off read 8 mV
# of VSS drop between the grid around a side bank and its pins (15.1 mV,
# 2.16%, at VN 0's odd side bank). Straps of their own at a fifth of the
# core's pitch join each pin about a dozen times.
define_pdn_grid -name side_sram -macro -cells {fakeram7_64x28} -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid side_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid side_sram -layers {M4 M5}
add_pdn_connect -grid side_sram -layers {M5 M6}

# partitions are joined from M7 onto their M6 straps
define_pdn_grid -name partition -macro -cells {rtr_port} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
