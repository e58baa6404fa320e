# plain flops become their scan twins in place, keeping names and nets;
# the kit's SDFH has only QN, like the DFFHQN that synthesis maps to
proc scan_swap {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# the clock port that reaches a register, through gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# chains by location: the core's flops are cut into vertical bands, one a
# chain, and each band is walked as a snake in rows of about five microns;
# chain k runs from port scan_in[k] to port scan_out[k]
proc scan_stitch {clock_port chains {first 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source $inst] ne $clock_port} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set row [expr {5 * [$block getDbUnitsPerMicron]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set keyed {}
    foreach flop $band {
      lassign $flop x y inst
      set stripe [expr {$y / $row}]
      set key [expr {$stripe % 2 ? -$x : $x}]
      lappend keyed [list $stripe $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # a chain must not end on a synchronizer's first stage
    set last [lindex $ordered end]
    if {[llength $ordered] > 1 && [string match {*_sync.stage?0?*} [[lindex $last 2] getName]]} {
      set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
    }
    set port [expr {$first + $chain}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach item $ordered {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_connect_out $block "scan_out\[$port\]" $previous
    puts "scan: chain $port on $clock_port has [llength $ordered] flops"
  }
}

# the rtl ties each scan output low: drop the tie and hang the port on the chain
proc scan_connect_out {block port_name chain_net} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $chain_net
}
