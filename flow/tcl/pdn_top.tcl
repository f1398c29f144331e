# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and the M5 and M6 straps feed the top's own rows and stop at the
# partitions, whose abstracts block M1 to M6. M7 crosses everything and lands
# on the partitions' M6 pins. M8 and M9 form the sheet under the bumps, each
# rail's straps covering a quarter of each layer, and carry the supply pins.
# M7 runs at 5.4 um: at 10.8 um the partitions' pins, which draw 12.4 mW
# each on the lane's own bench, came within 0.7 mV of the 2% limit behind
# the table (13.3 mV and 14.2 mV of 14.0 mV at VDD, own drop script on the
# placed database of top-route-11; 11.7 mV and 11.9 mV with this grid).
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays from M6 to M7 break the V6 spacing rule, and those
# from M8 to M9 the GDS wire check, so their cuts are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Partitions join M7 through their M6 pins. The SRAMs' supply pins run on M4
# and join the M5 straps that pass over them. The table draws 6.9 mW, the
# most of any memory, through its M4 rails; with the M5 straps 5.4 um apart
# it had the worst drop of the die (above), so over the table they are 1.35
# um apart and join M6 there.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name table -macro -cells [list $table_macro] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

define_pdn_grid -name memories -macro -cells [list $bank_macro] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
check_power_grid -net VDD
check_power_grid -net VSS
