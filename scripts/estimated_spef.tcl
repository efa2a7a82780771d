# Placement-estimated parasitics of one level as SPEF, standing in for the extracted ones
# until the level is routed
#
# Environment: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_LIBERTY, LAYOUT_RC (the kit's layer values), SPEF_OUT.

foreach name {LAYOUT_DEF LAYOUT_LEFS LAYOUT_LIBERTY LAYOUT_RC SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "estimated spef: FAIL cannot run: $name is not set"
    exit 1
  }
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBERTY) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
source $::env(LAYOUT_RC)

file delete $::env(SPEF_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
  puts "estimated spef: FAIL no SPEF written"
  exit 1
}
puts "estimated spef: $::env(SPEF_OUT) for [[ord::get_db_block] getName]"
