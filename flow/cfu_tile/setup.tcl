# Slot tile libraries and parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set tile_build $::env(TILE_BUILD)
set_thread_count $::env(TILE_THREADS)

# Quiet the kit's known Liberty warnings
source $platform_dir/liberty_suppressions.tcl

# Read the technology and the three threshold flavours. The SLVT cells must be in the floorplan
# database, since read_db drops a library read before it and the resizer then crashes on SLVT
# Liberty cells that have no master.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Read the Liberty of each corner in the session
if {![info exists tile_corners]} {
    set tile_corners {SS}
}
if {[llength $tile_corners] > 1} {
    define_corners {*}$tile_corners
}
foreach corner $tile_corners {
    set corner_option {}
    if {[llength $tile_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {L R SL} {
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$corner_option $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        read_liberty {*}$corner_option $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
}
