# Parasitic extraction by corner

# Extract the routed database with the platform's rules, which are nominal, and
# write one SPEF for each corner. The slow and fast corners take the spread of
# the kit's other rule sets on the capacitance (1.12 and 0.88), as sign-off does.
proc write_corner_parasitics {corners prefix} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.nominal.spef
  set file [open $prefix.nominal.spef]
  set text [read $file]
  close $file
  file delete $prefix.nominal.spef
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in the extracted parasitics"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}
