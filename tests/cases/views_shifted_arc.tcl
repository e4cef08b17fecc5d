# Timing model with a late setup arc

set database $::env(CHECK_DB)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "[file dirname $database]/views"}]
set case_views [file dirname $::env(CASE_OUT)]/views

# Link the database and the good views
file delete -force $::env(CASE_OUT) $case_views
file mkdir $case_views
file link -symbolic $::env(CASE_OUT) [file normalize $database]
foreach name {giske_tas.v giske_tas.lef giske_tas.spef giske_tas.sdc giske_tas_ss.lib giske_tas_tt.lib} {
  file link -symbolic $case_views/$name [file normalize $views/$name]
}

# Copy the FF model with the setup of delta_valid 20 ps later
set file [open $views/giske_tas_ff.lib]
set text [read $file]
close $file
set begin [string first "    pin(\"delta_valid\") \{" $text]
set end [string first "\n    \}\n" $text $begin]
set arc [string first "timing_type : setup_rising;" $text $begin]
if {$begin < 0 || $arc < 0 || $arc > $end} {
  error "$views/giske_tas_ff.lib has no setup arc on delta_valid"
}
set shifted 0
foreach constraint {rise_constraint fall_constraint} {
  set at [string first "values(\"" $text [string first $constraint $text $arc]]
  set close [string first "\")" $text $at]
  set value [string range $text [expr {$at + 8}] [expr {$close - 1}]]
  set text [string replace $text [expr {$at + 8}] [expr {$close - 1}] [format %.5f [expr {$value + 20.0}]]]
  puts "Setup $constraint of delta_valid: $value ps made [format %.2f [expr {$value + 20.0}]] ps"
  incr shifted
}
set file [open $case_views/giske_tas_ff.lib w]
puts -nonewline $file $text
close $file
puts "Wrote $case_views with $shifted setup figures of delta_valid shifted in giske_tas_ff.lib"
