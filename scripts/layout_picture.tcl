# Layout picture

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
foreach name {PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Draw cells, banks, pins and blockages without the supply grid
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG) from $::env(PICTURE_DEF)"
