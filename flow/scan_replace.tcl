set build $::env(BUILD_DIR)
read_db $build/pdn/vps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Synthesis maps every register to a DFFHQN, whose scan twin of the same
# size and flavor is the SDFH. odb swaps only masters of equal pin count, so
# each flop is made anew under its own name with its D, CLK and QN nets.
# This is done before placement because the SDFH is wider.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
    lappend flops $inst SDFHx${size}_ASAP7_75t_$flavor
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin"
  }
}

foreach {inst cell} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $cell] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
}
puts "scan_replace: [expr {[llength $flops] / 2}] flops made scan flops"

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
      $pin disconnect
      $pin connect $enable
      puts "scan_replace: [$inst getName] SE moved to scan_en"
    }
  }
}

global_connect

file mkdir $build/scan_replace
write_db $build/scan_replace/vps.odb
