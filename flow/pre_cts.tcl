# clock wire estimate
# The platform prices clock wires at 51 ohm/um, where the tree is routed on M4 and M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well ahead of their registers and costs
# hold buffers on every macro input. Their clock pins are taken off here and joined to the leaves of their
# registers' tree once it is built (post_cts.tcl). A port whose clock gate drives nothing but macro clock pins
# keeps its gate, and the gate's clock input is taken off instead.
proc sram_gate {net} {
  set gate ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[string match ICG* [$master getName]]} {
        set gate [$iterm getInst]
      }
    } elseif {![$master isBlock]} {
      return ""
    }
  }
  return $gate
}

set ::sram_clock_pins {}
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    set gate [sram_gate [$iterm getNet]]
    if {$gate eq ""} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
      continue
    }
    # a delay line's one gate clocks both of its ports
    if {[lsearch -exact -index 0 $::sram_gates $gate] >= 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lappend ::sram_gates [list $gate $iterm [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] sram clock pins and [llength $::sram_gates] sram clock gates taken off"
