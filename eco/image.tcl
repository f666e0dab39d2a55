set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/final.def

# the north edge beside the AHB slave, with the cells that the ECO added highlighted
select -type Inst -name eco_id_* -highlight 0
select -type Inst -name load_slew* -highlight 1
file mkdir $flow_dir/images
save_image -area {150 166 200 180.9} -resolution 0.04 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $flow_dir/images/eco_region.png
