# Giske-TAS power grid

source flow/stage.tcl
open_stage 2_1_floorplan

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# The M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.7

# Join each strap layer to the next
# M6 and M8 both run east to west, so the M7 straps carry the current between them. A stack
# from M5 straight to M8 leaves M6 pads as tall as the M8 strap, over the 640 nm that M6
# allows. The M7 straps are kept sparse because signals route on M7, and the M8 straps are
# twice as dense as M9 instead, since M8 carries power only and each M7 strap then runs at
# most 5.4 um to the next one of its net.
# pdngen packs V6 cuts 34 nm apart, as the LEF allows, while the rule deck wants 45 nm, and
# its V8 arrays break the deck's spacing too, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros
# Their supply rails run on M4, so M5 straps cross them and join the core's M6 straps, which
# reach M7 and M8 over the macro. The grid has no halo of its own because the rows are already
# cut 2 um around each macro, and a halo there strips the rail vias of the next row.
define_pdn_grid -name macros -macro -cells fakeram7_64x256 -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Power grid is connected"

save_stage 2_2_pdn
