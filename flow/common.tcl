# ==========================================================================
# common.tcl : libraries, corners and parasitics for every stage
# ==========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# ==========================================================================
# Corners
# ==========================================================================

# Setup is judged at SS (0.63 V, 100 C) and hold at FF (0.77 V, 25 C).
proc read_libraries {} {
    global lib_dir platform
    source $platform/liberty_suppressions.tcl
    # The RVT FF file of the kit was revised later than the SS one, so some
    # of its XOR arcs have no SS twin. STA then warns once for each arc.
    suppress_message STA 1111

    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach vt {L R SL} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }

        # The macros have one view, which serves both corners under the
        # wider derate of the SDC. The second read only reports that the
        # library exists, and the first one serves the FF corner too.
        foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

# ==========================================================================
# Cells, parasitics and layers
# ==========================================================================

proc setup_design {} {
    global platform

    # The platform's bar on the thinnest cells stands. Scan flops and clock
    # gates come from the scan script and the RTL, never from repair.
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops any drop
    # analysis of the mesh (PSM-0021). The values are those of the kit's
    # extraction rules, in the library units (kohm per um).
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Signals stay on M2 to M7, because M8 and M9 carry the power mesh only.
    set_routing_layers -signal M2-M7 -clock M4-M7
}
