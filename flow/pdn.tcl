source [file dirname [info script]]/setup.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the M8 and M9 straps as the block's supply pins
# M6 and M8 both run east to west, so sparse M7 straps join them
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# At an offset of 1.0 no VDD strap on M7 crossed the east colour tile macro,
# whose current then ran 9 um along M6 to the nearest one, and VDD dropped
# 19.3 mV there, against about 11 mV at the other tile macros. At 5.0 a pair
# of straps crosses each end's tile macros, with as many straps as before.
# M8 carries no signals, so its straps are doubled.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M5 straps reach down to the supply stripes of the memories on M4
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
