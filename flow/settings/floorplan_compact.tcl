# Compact derivative: both revisions in the outline that 47.5 % utilization of
# the final revision gives, with the released topology
#
# Core 4315 sites x 540 rows = 233.010 x 145.800 um, die 237.330 x 150.120 um.
# The bank row keeps the eight banks (133.760 um) and shares the rest between
# four pair channels of 326 sites and a centre gap of 533 sites, each about
# 7 % narrower than the released ones. The north band is what the 540 rows
# leave above the banks. doc/plan.rst derives these figures; the trial layout
# that sized them is run r19.

set pair_channel [expr {326 * $site_width}]
set centre_gap [expr {533 * $site_width}]
set north_band [expr {540 * $row_height - $bank_height}]

set utilization_target 47.5
set utilization_limit 48.0

# The final revision's routed layout is held to the window that the outline
# was sized for; the base revision's is reported
set utilization_windows {carmine_btb_compact_final {47.0 48.0}}

set power_sources_file power_sources_compact.toml
