set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
set stage $::env(FLOW_STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/$stage.def

# the supply straps would hide the cells, so only the grid's own picture shows them
set options {}
if {$stage ne "power"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
file mkdir $flow_dir/images
save_image -resolution 0.2 {*}$options $flow_dir/images/$stage.png
