source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)

# PARASITICS FROM PLACEMENT
# Stand-ins for the sign-off netlist and SPEF until routing exists. The same
# placement estimate serves every corner.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir $::env(OUT)/layout $::env(OUT)/parasitics
estimate_parasitics -placement -spef_file $::env(OUT)/parasitics/SS.spef
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/FF.spef
write_verilog $::env(OUT)/layout/final.v
