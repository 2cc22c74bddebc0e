# picture of a saved stage of the top, without the supply nets, for the run records
source flow/common/setup.tcl
source flow/top/macros.tcl
read_db $::env(PICTURE_DB)
save_image -resolution 0.5 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Misc/Regions} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
