set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/final.def

# the whole block with the spare cells highlighted, and their tie nets and leaf branches beside them
select -type Inst -name spare_* -highlight 0
select -type Net -name spare_* -highlight 1
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
file mkdir $flow_dir/images
set picture [file normalize $flow_dir/images/spare_clusters.png]
save_image -area $area -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture
