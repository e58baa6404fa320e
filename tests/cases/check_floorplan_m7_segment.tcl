# Bad input for the routing-layer item of scripts/check_floorplan.tcl:
# the routed slice with one signal net rewired as a single M7 segment,
# above the slice's top routing layer (M6). Written by hand for the
# project; run from the project's root:
#   openroad -exit -no_init tests/cases/check_floorplan_m7_segment.tcl
#   BUILD_ROOT=build LEVEL=mlse_slice OUT_DIR=build/scratch/cf_bad \
#     ODB=build/scratch/cf_bad/bad.odb openroad -exit -no_init scripts/check_floorplan.tcl
# The check must fail "signals on M6 and below".
read_db build/mlse_slice/6_final.odb
set block [ord::get_db_block]
foreach n [$block getNets] {
  if {[$n getSigType] eq "SIGNAL" && [$n getWire] ne "NULL"} { set net $n; break }
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 10000 20000
$encoder end
puts "bad: M7 segment added to [$net getName]"
file mkdir build/scratch/cf_bad
write_db build/scratch/cf_bad/bad.odb
