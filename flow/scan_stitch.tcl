set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back through buffers, inverters and clock gates to the clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops found within a few gates behind a net.
proc fanin_flops {net depth} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier [lrange $next 0 63]
  }
  return $found
}

proc flop_domain {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}

# SCAN FLOPS BY DOMAIN
set chains_by_domain {clk 16 hclk 1}
set flops {clk {} hclk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [flop_domain $inst]
  if {![dict exists $flops $domain]} {
    utl::error FLW 930 "Scan flop [$inst getName] has clock root '$domain'"
  }
  dict lappend flops $domain $inst

  # A flop that samples the other domain within three gates is taken as a synchronizer's
  # first stage, since the synchronizers put their reset gate in front of D.
  foreach source [fanin_flops [[$inst findITerm D] getNet] 3] {
    if {[flop_domain $source] ni [list $domain ""]} {
      dict set first_stages [$inst getName] 1
      break
    }
  }
}

# CHAIN ORDER
# Each domain is cut into vertical stripes of equal count, one chain a stripe. Within a stripe
# the flops are grouped by the clock net at their pin, then ordered bottom to top, so that a
# hop rarely crosses from one gated branch to another, whose arrivals differ most. A chain never
# ends on a synchronizer's first stage.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $inst \
    [[[$inst findITerm CLK] getNet] getName]
}

set chains {}
set chain_index 0
dict for {domain count} $chains_by_domain {
  set members [lsort -integer -index 0 [lmap inst [dict get $flops $domain] {location $inst}]]
  set total [llength $members]
  if {$total < $count} {
    utl::error FLW 931 "$domain has $total scan flops for $count chains"
  }
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set stripe_members [lsort -index 4 [lsort -integer -index 1 [lrange $members $first $last]]]
    set chain [lmap entry $stripe_members {lindex $entry 3}]
    for {set tries 0} {[dict exists $first_stages [[lindex $chain end] getName]]} {incr tries} {
      if {$tries >= [llength $chain]} {
        utl::error FLW 932 "Chain $chain_index holds only synchronizer first stages"
      }
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    dict set chains $chain_index $chain
    incr chain_index
  }
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "No port $name"
  }
  $bterm getNet
}

set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set record {}
dict for {index chain} $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low through a buffer or a tie cell, which gives way to the chain.
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net "NULL"
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  if {$tie_net ne "NULL"} {
    set tie [net_driver $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  lappend record [format "chain %2d  %-4s %5d flops  ends on %s" $index \
    [expr {$index < 16 ? "clk" : "hclk"}] [llength $chain] [[lindex $chain end] getName]]
}

set file [open $::env(REPORTS_DIR)/3_1_scan_chains.txt w]
puts $file [join $record "\n"]
puts $file "Synchronizer first stages: [lsort [dict keys $first_stages]]"
close $file
foreach line $record {
  utl::info FLW 934 $line
}
