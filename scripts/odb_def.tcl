# Layout database as DEF

if {![file exists $::env(POWER_ODB)]} {
  error "odb_def: $::env(POWER_ODB) not found"
}
read_db $::env(POWER_ODB)
write_def $::env(POWER_DEF_OUT)
puts "odb_def: $::env(POWER_DEF_OUT) written from $::env(POWER_ODB)"
