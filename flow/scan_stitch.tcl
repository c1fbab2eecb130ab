# Scan chains, stitched by location after the first global placement

set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
set chains_per_clock {clk {0 1 2 3 4 5 6} ring_clk {7}}
set band_height 40.0

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A synchronizer's first stage can go metastable in capture. At the end of a
# chain it would drive scan_out with no flop behind it to settle, so it is
# moved one place up the chain.
proc first_stage {inst} {
  regexp {(^|\.)meta(\$|$|\[)} [$inst getName]
}

# Flops by domain, ordered along a serpentine of horizontal bands
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_per_clock $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $clock [list $band $along $inst]
}

proc q_net {inst} {
  [$inst findITerm Q] getNet
}

set report {}
dict for {clock chains} $chains_per_clock {
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lindex $entry 2
  }]
  set count [llength $chains]
  set total [llength $ordered]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    if {[first_stage [lindex $chain end]]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $chain $i]]} break
      }
      if {$i < 0} {
        error "scan: chain [lindex $chains $k] holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }

    set index [lindex $chains $k]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [q_net $flop]
    }

    # The RTL ties each scan output low through a buffer or a tie cell. The
    # chain's last flop takes over that buffer, or a new one.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set tie_net ""
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $out_net
      $buffer setLocation {*}[[lindex $chain end] getLocation]
      $buffer setPlacementStatus PLACED
    }

    # drop a tie cell left with no load
    if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    lappend report [format "chain %d clock %s length %d first %s last %s" \
      $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    set order($index) [lmap flop $chain { $flop getName }]
  }
}

file mkdir $results/3_place
set handle [open $results/3_place/scan_chains.rpt w]
puts $handle [join $report \n]
close $handle
set handle [open $results/3_place/scan_chains.txt w]
foreach index [lsort -integer [array names order]] {
  puts $handle "chain $index scan_in\[$index\] [join $order($index) { }] scan_out\[$index\]"
}
close $handle
puts [join $report \n]
