# Picture of a placed level
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 2000 $::env(PNG)
