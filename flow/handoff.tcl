source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# one corner a session, so that each timing view keeps its own delays
if {$view eq "SS" || $view eq "FF"} {
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        # one file a family, the earliest, as the platform's own lists give
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${view}_nldm_*.lib.gz]] 0]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_db $flow_dir/final.odb
    set ::clock_tree_built 1
    set ::timing_view 1
    read_constraints
    read_spef $flow_dir/final.spef
    write_timing_model -library_name sgm_engine_$view $handoff_dir/sgm_engine_$view.lib
    exit
}

# abstract, netlist, parasitics, layout and constraints
read_libraries
read_db $flow_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/sgm_engine.lef
write_verilog $handoff_dir/sgm_engine.v
file copy -force $flow_dir/final.spef $handoff_dir/sgm_engine.spef
file copy -force $flow_dir/final/sgm_engine.gds $handoff_dir/sgm_engine.gds
file copy -force constraints/sgm_engine.sdc $handoff_dir/sgm_engine.sdc
