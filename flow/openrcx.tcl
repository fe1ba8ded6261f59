# OpenROAD's extraction of a routed DEF, with the extractor and the rules that sign-off uses

# Take the settings from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "openrcx: $name is not set"
  }
  return $::env($name)
}
set lefs [setting OPENRCX_LEFS]
set def_file [setting OPENRCX_DEF]
set rules [setting OPENRCX_RULES]
set spef_file [setting OPENRCX_SPEF]

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "openrcx: no SPEF written to $spef_file"
}
