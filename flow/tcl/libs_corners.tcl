set platform $::env(FLOW_HOME)/platforms/asap7
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
source $platform/liberty_suppressions.tcl

# Slow and fast corners together, so that the repairs see hold at FF. A
# partition's view is taken at the corner of the scene, the SRAMs' typical
# view at both.
define_corners slow fast
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach {scene corner} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        dict for {family date} $cell_dates {
            read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    foreach lib $macro_libs {
        read_liberty -corner $scene [regsub {_SS\.lib$} $lib _${corner}.lib]
    }
}
