# Unit hierarchy

# Keep each unit as a module
foreach unit {tas_ingress tas_window tas_rebuild tas_merger tas_grid tas_emitter tas_regs tas_ahb} {
  set modules [tee -q -s result.string select -list-mod "$unit\$*"]
  if {[string trim $modules] eq ""} {
    puts "Unit $unit: no module, its cells count with the top"
    continue
  }
  puts "Unit $unit: kept"
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
