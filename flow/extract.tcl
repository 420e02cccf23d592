# EXTRACTION
# The kit's rules are nominal. Each corner scales the extracted capacitance as sign-off does, by the
# C_UNIT line of its SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef ${spef_prefix}_nominal.spef
set file [open ${spef_prefix}_nominal.spef]
set spef [read $file]
close $file
foreach corner {slow fast} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $eco_cap_scale($corner) PF" scaled] != 1} {
    error "no C_UNIT line in ${spef_prefix}_nominal.spef"
  }
  set file [open ${spef_prefix}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
