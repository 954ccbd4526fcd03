set design carmine_btb
set threads 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map_tech $platform_dir/KLayout/asap7.lyt
set macro_master fakeram_256x128
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set slow_libs [concat \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]]
set fast_libs [concat \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*] \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*]]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* ICG*}

set signal_layers M2-M7
set clock_layers M5-M7
set power_layers {M8 M9}
