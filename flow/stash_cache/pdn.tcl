# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6 in the bands; M7, M8 and M9 over the whole strip, M9
# being the supply pins at the chip's bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps of 0.216 um, as in the slice, whose layout the kit's deck passes. At 0.12 um the M2 to
# M5 via stacks left M4 and M5 shapes that the deck flags in every window of the bands (M4.W.3,
# M4.AUX.3, M4.S.1, M5.AUX.3; sign-off's whole run on Run 12)
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# VDD and VSS straps of 1.6 um stand 2.4 um apart on M8 and M9; at 0.8 um the router flagged every
# pair under the wide-metal spacing rule (120 faults, Run 7). M8 carries no signal, so its pairs
# stand every 10 um: with 20 um the tag memories' current ran 10 um along M7 and 5 um along M8 and
# dropped 3.2% at the slices' pins (Run 23).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the spacing rules; these pitches pass
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply straps meet M7 straps at twice the bands' density, because the tag and
# recency memories draw up to 14 mA in 20 by 20 um and the slice's 0.288 um M6 straps would carry
# it up to 5.4 um to the next M7 strap. Few of the top's signals cross the slices on M7.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cache_slice -halo {2 2 2 2}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
