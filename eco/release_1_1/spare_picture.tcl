# A layout picture with the spare cells picked out: the cells as placed,
# signal and supply wiring hidden, and every instance named spare_* in the
# first highlight colour.
#
#   PICTURE_LEFS="tech.lef cells.lef ..." PICTURE_DEF=final.def PICTURE_PNG=out.png \
#     [PICTURE_WIDTH=1000] QT_QPA_PLATFORM=offscreen openroad -exit -no_splash spare_picture.tcl
foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    error "spare_picture.tcl: $name is not set"
  }
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
select -type Inst -name {spare_.*} -highlight 0
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
