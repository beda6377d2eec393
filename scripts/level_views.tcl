# netlist and parasitics of one level, from its DEF, for the flat timing session

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set out $::env(CHECK_OUT)
file mkdir $out
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/netlist.v

# parasitics
if {$::env(CHECK_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)

  # The rules hold one nominal model, which the typical corner takes. The slow corner takes
  # capacitance 12% above it and the fast corner 12% below, the spread that sign-off applies
  # to the same rules. Each factor scales the extracted values, not the last adjusted ones.
  write_spef $out/typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/fast.spef
} elseif {$::env(CHECK_PARASITICS) eq "estimated"} {
  # placement estimate from the platform's layer values, one set for both corners
  source $::env(CHECK_RC_SETTINGS)
  estimate_parasitics -placement -spef_file $out/slow.spef
  file copy -force $out/slow.spef $out/fast.spef
  file copy -force $out/slow.spef $out/typ.spef
} else {
  error "CHECK_PARASITICS is extracted or estimated, not $::env(CHECK_PARASITICS)"
}

set file [open $out/source w]
puts $file "$::env(CHECK_PARASITICS) $::env(CHECK_DEF) [clock format [file mtime $::env(CHECK_DEF)] -format %Y-%m-%dT%H:%M:%S]"
close $file
