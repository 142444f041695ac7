# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under the rows, straps on M5 and M6; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps also feed the memories' M4 bars. At 0.12 um every 5.4 um, a tag macro's 1.1 mA
# ran up to 2.7 um along one strap and dropped 1.7% (sign-off, run 5), so they are wider and
# twice as dense.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
