# Corner SPEF files of a routed DEF

source flow/common/kit.tcl
source flow/common/parasitics.tcl

set def_file $::env(EXTRACT_DEF)
set spef_dir $::env(EXTRACT_DIR)
set corners $::env(EXTRACT_CORNERS)
set extra_lefs [expr {[info exists ::env(EXTRACT_LEFS)] ? $::env(EXTRACT_LEFS) : ""}]

# Read the layout as sign-off does, from the DEF and the LEF views
read_kit_lefs
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def_file

# Extract once and write each corner's file
file mkdir $spef_dir
extract_as_signoff $spef_dir/extracted.spef
foreach corner $corners {
  scale_spef $spef_dir/extracted.spef $spef_dir/$corner.spef $corner
}
file delete $spef_dir/extracted.spef
