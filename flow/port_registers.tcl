# REGISTERS ON PORT PATHS
# signoff holds every register on a path from or to a data port. The search
# runs from each port through the combinational cells, at any depth, to the
# flops whose D or SI the port reaches (inputs) and the flops that reach the
# port (outputs); clock gates and macros end it. Four cells deep, as in the
# flow up to run trunk-1, it found 1,005 registers on trunk-1's tree; at any
# depth it finds 1,201 of clk, as many as signoff counted on run full-2, and
# 101 of clk_axi.
proc port_registers {} {
  set found {}
  set seen {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [regexp {^(clk|clk_axi|scan_en)$} [$port getName]]} {
      continue
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        set key $input,[$net getName]
        if {[dict exists $seen $key] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            if {!$input || [[$iterm getMTerm] getName] in {D SI}} {
              dict set found [string map {\\ {}} [$inst getName]] 1
            }
          } elseif {![regexp {^ICG} [$master getName]] && ![$master isBlock]} {
            foreach other [$inst getITerms] {
              if {$input == [$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}
