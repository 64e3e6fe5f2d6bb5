# ----------------------------------------------------------------------------
# picture.tcl
# Small PNG of a DEF
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 500 $::env(IMAGE_FILE)
