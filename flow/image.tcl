# Picture of a routed level, without supply nets and fill

source flow/common.tcl
read_physical_views
read_def $build/final.def
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} doc/img/$level.png
