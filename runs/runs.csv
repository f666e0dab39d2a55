run,identifier,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_markers,cell_area_um2,cells,utilization_pct,horizontal_loop_ps
001,placement,d83e5c4-dirty,place,+15.5,0.0,,,,8706.3,50281,55.74,+21.2
002,clock_tree_leaf_level,d83e5c4-dirty,cts,-10.7,,+3.3,,,,,,
003,route_trial,d83e5c4-dirty,final,+8.6,0.0,+2.9,0,8,9656.1,60552,57.27,+27.3
004,first_signoff,d83e5c4-dirty,signoff timing and layout,+25.5,0.0,+3.7,2,8,9810.2,60148,57.17,+32.6
005,port_buffers,a3a38bd-dirty,signoff timing and layout,+27.6,0.0,+4.0,0,8,9864.7,59744,57.25,+44.0
006,ungated_sram_clocks,5a5eb09-dirty,signoff timing layout and decks,+22.5,0.0,+4.9,0,8,9851.0,59962,57.23,+32.2
007,whole_signoff,421e049,whole sign-off,+17.5,0.0,+4.9,0,2,9831.1,59983,57.20,+38.9
008,recorded_signoff,93fbbb7,whole sign-off with --record,+17.5,0.0,+4.9,0,2,9831.1,59983,57.20,+38.9
009,clean_signoff,5262646,make signoff from a clean checkout,+17.5,0.0,+4.9,0,2,9831.1,59983,57.20,+38.9
010,two_site_pairs_signoff,521a4f7,make signoff from a clean checkout,+26.2,0.0,+4.4,0,0,9758.1,59087,57.08,+26.2
011,clean_signoff_recorded,f2ef2f3,make signoff from a clean checkout with --record,+26.2,0.0,+4.4,0,0,9758.1,59087,57.08,+26.2
012,clean_signoff_confirmed,9eedd80,make signoff from a clean checkout,+26.2,0.0,+4.4,0,0,9758.1,59087,57.08,+26.2
013,closure_signoff,903c630,make signoff from a clean checkout with --record,+16.4,0.0,+4.0,0,0,9872.0,60386,57.27,+30.8
014,release_signoff,86a5afc,make signoff from a clean checkout with --release,+16.4,0.0,+4.0,0,0,9872.0,60386,57.27,+30.8
015,eco_signoff,ebd2774,ECO on the routed 1.0 database to GDS and the ECO's sign-off with --record,+16.4,0.0,+4.0,0,0,9876.9,60450,57.27,+30.8
016,clean_signoff_both_releases,df11e79,make signoff from a clean checkout: release 1.0 then the ECO of release 1.1,+16.4,0.0,+4.0,0,0,9876.9,60450,57.27,+30.8
017,eco_release_signoff,eb09de4,the ECO's sign-off with --release on the build of run 015,+16.4,0.0,+4.0,0,0,9876.9,60450,57.27,+30.8
018,fast_first_layout,c43736a,fast grade at 673.4 ps with the base flow to GDS; sign-off timing checks only,+23.0,0.0,+1.9,,0,10533.9,63209,58.33,+43.1
019,fast_vt_held,d7e260e,fast grade with threshold voltages held in repair from the tree on; sign-off timing checks only,+2.9,0.0,+2.3,5,0,10629.1,65813,58.48,+7.3
020,fast_signoff,d7e260e,fast grade: make fast-views and the grade's whole sign-off with --record on the build of run 019,+2.9,0.0,+2.3,5,0,10629.1,65813,58.48,+7.3
021,fast_m5_half_pitch,a91f75c-dirty,fast grade with M5 straps at 2.7 um (trial in a scratch copy); sign-off ir and slack only,-19.3,-999.4,+3.7,3,0,10651.3,66304,58.52,-5.1
022,clean_release_signoff,df1aede,make signoff with --release from a clean checkout: releases 1.0 and 1.1 and the fast grade (grade's figures),+2.9,0.0,+2.3,5,0,10629.1,65813,58.48,+7.3
023,fast_grid_trial_b,ddf15b3-dirty,fast grade with M5 0.216 um at 2.7 um and M6 0.576 um at 5.4 um under the M8 straps (scratch copy); sign-off slack and ir only,-42.0,-14281.5,+0.4,12,0,10479.4,66268,58.24,-37.4
023,fast_grid_trial_c,ddf15b3-dirty,fast grade with M5 0.12 um at 2.7 um and M6 0.576 um at 5.4 um under the M8 straps (scratch copy); sign-off slack and ir only,-25.2,-2232.2,+2.2,1,0,,65602,58.35,-5.8
024,fast_input_pads,ddf15b3-dirty,trial C with px_ hold pads given back in the ECO stage (scratch copy); sign-off slack and ir only,-21.2,-1532.7,+2.3,1,0,10565.2,65865,58.38,-4.6
025,fast_grid_fault,ddf15b3-dirty,run 024's final DEF with M5 straps over the centre bay thinned (scratch copy); sign-off grid and ir only,,,,,,,,,
026,fast_grid_signoff,f221088,fast grade second release: make fast-views and the grade's whole sign-off with --record; faults refused the goals fault,-21.2,-1532.7,+2.3,1,0,10565.2,65865,58.38,-4.6
027,clean_release_signoff,30e5aa6,make signoff with --release from a clean checkout: releases 1.0 and 1.1 and the fast grade's second release (grade's figures),-21.2,-1532.7,+2.3,1,0,10565.2,65865,58.38,-4.6
028,compact_first_layout,37ee635,compact derivative first layout at 65%; sign-off stopped on taps and wells of the stack-gap rows,0.0,0.0,+5.1,12,0,10049.2,62292,70.63,+25.6
029,compact_gap_rows,f82de09,compact derivative with the stack-gap rows cut before tapcell; sign-off stopped after ir (global route over its bound),0.0,0.0,+5.1,28,0,10085.0,62132,70.70,+18.4
030,compact_signoff,cc68d7e,compact derivative with 15.39 um facing bays: whole sign-off with --record; faults missed (fault too weak),0.0,0.0,+0.2,2,0,9818.5,59119,70.17,+42.9
031,compact_fault,cc051cc,run 030's final DEF with the upper-right bay's M5 straps thinned (scratch copies); sign-off ir and faults only,,,,,,,,,
032,clean_release_signoff,dfee183,make signoff with --release from a clean checkout: releases 1.0 and 1.1 the fast grade's second release and the compact derivative (derivative's figures),0.0,0.0,+0.2,2,0,9818.5,59119,70.17,+42.9
033,spare_trial,c371b7f,release 1.2: one spare cluster on release 1.1's database before fill; sign-off logic checks only,+16.4,0.0,+4.0,,0,9879.0,60466,57.28,+30.8
034,spare_layouts,886ea8c,release 1.2: the full set of 59 clusters placed and routed five ways (figures of the last; the third left 45 markers),+16.3,0.0,+4.0,,0,9992.3,61365,57.46,+30.5
035,spare_signoff,d911ba5,release 1.2: whole sign-off with --record; clocks (slew 61.2 ps) and drc (3 V1 corner markers) failed,+15.8,0.0,+4.1,,0,9992.3,61365,57.46,+30.5
036,spare_signoff,5152299,release 1.2 with branches on M4 and M5: whole sign-off with --record; faults (copy lacked release 1.1's extraction) failed,+15.4,0.0,+4.1,,0,9992.3,61365,57.46,+30.6
037,spare_signoff,7af305e,release 1.2 with the leaves of worst paths and port registers spared: whole sign-off with --record; clocks (slew 114.6 ps) failed,+15.8,0.0,+3.3,,0,9992.3,61365,57.46,+30.6
038,spare_signoff,3ae2b50,release 1.2 with clock buffers for far clusters: whole sign-off with --record; SIGNOFF PASS,+15.8,0.0,+3.6,,0,9993.1,61377,57.46,+30.6
039,clean_release_signoff,4ac7bb2,make signoff with --release from a clean checkout: all five levels SIGNOFF PASS (grade/derivative/1.2 checksums and figures not read before the machine was replaced),,,,,,,,,
040,clean_release_signoff,4ac7bb2,repeat of run 039 cut off by the session end before release 1.2: 1.0 1.1 fast grade and derivative SIGNOFF PASS; four DEFs equal to run 032,,,,,,,,,
041,clean_release_signoff,4ac7bb2,make signoff with --release from a clean checkout: 1.0 1.1 fast grade and derivative SIGNOFF PASS; all five DEFs equal to runs 032 and 038 (release 1.2's sign-off not finished when recorded),,,,,,,,,
