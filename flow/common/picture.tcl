# Layout picture

source flow/common/platform.tcl

# Read the views and the DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 2000 $::env(PICTURE_PNG)
