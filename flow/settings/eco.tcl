set typical_libs [concat \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*]]

# metal-only ECO: timing corners and the run's own scenes
set eco_corners {slow typical fast}
set eco_scenes {slow typical fast shift_slow shift_fast}
