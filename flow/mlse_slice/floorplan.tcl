# outline and rows
set site asap7sc7p5t
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# sram column: engine 0 west, engine 1 east, back to back at the centre,
# window buffers on top and the survivor memory at the bottom
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {0.27 * $micron}]
set site_width [expr {0.054 * $micron}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set centre_x [expr {round($die_width * $micron / 2.0 / $site_width) * $site_width}]
# a few rows between stacked srams, because place_macro snaps each to the
# tracks and flush neighbours then overlap
set sram_pitch [expr {$sram_height + 4 * $row_height}]
set column_bottom [expr {round(($die_height * $micron - 2 * $sram_pitch - $sram_height) / 2.0 / $row_height) * $row_height}]
set stack {u_survivor 0 u_window_b 1 u_window_a 2}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {engine\\?\[(\d)\\?\]} $name -> engine]} {
    error "floorplan: no engine index in sram $name"
  }
  set role ""
  dict for {memory level} $stack {
    if {[string match "*.$memory.*" [string map {\\ {}} $name]]} { set role $memory }
  }
  if {$role eq ""} { error "floorplan: unknown sram $name" }
  set y [expr {$column_bottom + [dict get $stack $role] * $sram_pitch}]
  if {$engine == 0} {
    set x [expr {$centre_x - $sram_width}]
    set orient R0
  } else {
    set x $centre_x
    set orient MY
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at [expr {double($x) / $micron}] [expr {double($y) / $micron}] $orient"
}

# well taps, rows cut around each sram by its halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins: the clock at the middle of the north edge with the strobes beside
# it, polarization X over engine 0 and Y over engine 1, decisions below
# their engines on the south edge, control and test on the west edge; the
# north and south pins are on M5, which crosses those edges, so that each
# sits on a track that the router reaches, and the west pins on M6
set edge_pin_layer M5
source flow/lib/pins.tcl
set middle [expr {$die_width / 2.0}]
pin_row clk_core $edge_pin_layer north $middle $middle
pin_row [ports_matching {sym_valid sym_marker seq_capture seq_first}] $edge_pin_layer north [expr {$middle - 2.4}] [expr {$middle - 0.6}]
pin_row [ports_matching {seq_block seq_cancel seq_close seq_slot}] $edge_pin_layer north [expr {$middle + 0.6}] [expr {$middle + 2.4}]
set x_pins [concat [bus_bits sym_data 0 71] [bus_bits coef_data 0 47]]
set y_pins [concat [bus_bits sym_data 72 143] [bus_bits coef_data 48 95]]
pin_row $x_pins $edge_pin_layer north 4.0 [expr {$middle - 4.0}]
pin_row $y_pins $edge_pin_layer north [expr {$middle + 4.0}] [expr {$die_width - 4.0}]
pin_row [bus_bits dec_data 0 23] $edge_pin_layer south 20.0 [expr {$middle - 6.0}]
pin_row [ports_matching {dec_valid err_valid err_data*}] $edge_pin_layer south [expr {$middle - 4.0}] [expr {$middle + 4.0}]
pin_row [bus_bits dec_data 24 47] $edge_pin_layer south [expr {$middle + 6.0}] [expr {$die_width - 20.0}]
pin_row [ports_matching {rst_core_n test_mode scan_en scan_in* scan_out* bist_*}] $pin_layer west 36.0 56.0

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid: M1 and M2 rails under the rows, M5 and M6 straps, supply pins on M6
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# at the core pitch the rows beside the sram column end 4 um past their
# last strap, so a second set at four times the pitch puts a pair just
# inside those row ends
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 20.5
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# the srams' M4 rails meet M5 straps at a fifth of the core pitch over
# each sram, tied to the M6 straps above: with only the core's straps, one
# or two crossed each 8.4 um sram, and the first full sign-off run of the
# routed slice put the worst static drop, 0.75 % of VDD, on the survivor
# memory, while no standard cell dropped more than 0.22 %
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
