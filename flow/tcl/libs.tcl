set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} { set corner SS }
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
source $platform/liberty_suppressions.tcl

# Every flavour at one corner, SS unless the stage sets another
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {family date} $cell_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# Macro views passed by the flow
foreach lib $macro_libs {
    read_liberty $lib
}
