# Power grid of the repaired bank
#
# The bank's grid (flow/wcb_bank/pdn.tcl) with its M5 straps 0.408 um further right. There, the
# strap pair nearest the right end of the SRAM row fell inside the row's 3 um halo, where the rows
# stop, so that the rails beside the row, from x = 88.15 to 93.37 um, were fed from their right
# end alone; the store data registers placed there read the bank's worst drop. Moved, that pair
# stands on those rails 0.2 um from their ends, and the pair left of the row stays on the rails
# there, 2.4 um from their ends. The M6 straps, which are the bank's supply pins, do not move.

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.708
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Straps over each macro, as in the bank's grid
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.096 -pitch 2.7 -offset 1.728
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
