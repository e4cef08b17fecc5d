# Timing model without upd_ready

set database $::env(CHECK_DB)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "[file dirname $database]/views"}]
set case_views [file dirname $::env(CASE_OUT)]/views

# Link the database and the good views
file delete -force $::env(CASE_OUT) $case_views
file mkdir $case_views
file link -symbolic $::env(CASE_OUT) [file normalize $database]
foreach name {giske_tas.v giske_tas.lef giske_tas.spef giske_tas.sdc giske_tas_ss.lib giske_tas_ff.lib} {
  file link -symbolic $case_views/$name [file normalize $views/$name]
}

# Copy the TT model without the pin group of upd_ready
set file [open $views/giske_tas_tt.lib]
set text [read $file]
close $file
set begin [string first "    pin(\"upd_ready\") \{" $text]
set end [string first "\n    \}\n" $text $begin]
if {$begin < 0 || $end < 0} {
  error "$views/giske_tas_tt.lib has no pin group of upd_ready"
}
set file [open $case_views/giske_tas_tt.lib w]
puts -nonewline $file [string replace $text $begin [expr {$end + 6}] ""]
close $file
puts "Wrote $case_views with upd_ready taken out of giske_tas_tt.lib"
