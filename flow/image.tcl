# Picture of a placed level

source flow/common.tcl
read_physical_views
read_def $build/placed.def
save_image -width 640 doc/img/$level.png
