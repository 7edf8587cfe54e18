# Parasitics of a routed level

# Read the layout from its DEF
# The flow's database holds a tenth of the technology LEF's cut resistances, set by the platform's
# estimate settings, so the layout is read afresh and those settings are not sourced.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# Log the cut resistances
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "views: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set nominal $::env(VIEW_SPEF_PREFIX)_nominal.spef
write_spef $nominal

# Write one copy a corner, with its capacitance scale in the header
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} $::env(VIEW_C_SCALES) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "views: $nominal has no header line *C_UNIT 1 PF"
  }
  set spef $::env(VIEW_SPEF_PREFIX)_$corner.spef
  set file [open $spef w]
  puts -nonewline $file $scaled
  close $file
  puts "views: wrote $spef, capacitance times $scale"
}
file delete $nominal
