read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and blocks, without the supply grid
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
