yosys -import

set out $::env(BUILD_DIR)/synth
file mkdir $out/lib

# LIBERTY
# Yosys reads no compressed Liberty, so the run keeps plain copies.
proc plain_copy {lib} {
  global out
  set copy $out/lib/[regsub {\.gz$} [file tail $lib] {}]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $copy
  } else {
    file copy -force $lib $copy
  }
  return $copy
}

foreach lib $::env(LIB_SLOW) {
  read_liberty -lib [plain_copy $lib]
}

set map_libs {}
foreach lib $::env(SYNTH_LIB) {
  lappend map_libs -liberty [plain_copy $lib]
}
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# READ
read_slang --top $::env(TOP) -G DESC_DEPTH=$::env(DESC_DEPTH) \
  --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# The Kogge-Stone carry tree and no adder cells keep the adders fast; the
# state encoding is left as written so that registers keep their names.
synth -top $::env(TOP) -nofsm -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# DFFHQx4 is the only flop with Q and has no scan twin, so it is kept out
# and every flop is a DFFHQN that the scan stage swaps for an SDFH.
dfflibmap {*}$map_libs {*}$dont_use
opt

# LOGIC
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# The script maps for delay against the period, then sizes and buffers for
# the port driver and load of the constraints file.
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$map_libs {*}$dont_use -constr $out/abc.constr -D $::env(ABC_CLOCK_PS)
opt_clean -purge

# REPORT BY MODULE
set stat_args {}
foreach lib [glob $out/lib/*.lib] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat_hierarchy.rpt stat -top $::env(TOP) {*}$stat_args

# Slang gives every instance a module of its own, so the table sums them by
# the RTL module's name.
set module ""
set summary [dict create]
set report [open $out/stat_hierarchy.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^=== ([^$ ]+)\S* ===$} $line -> name]} {
    set module $name
    if {![dict exists $summary $module]} {
      dict set summary $module {instances 0 cells 0 area 0.0}
    }
    dict with summary $module { incr instances }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+ cells$} $line -> count]} {
    dict with summary $module { incr cells $count }
  } elseif {$module ne "" && [regexp {^\s+Chip area for module '[^']*': ([0-9.]+)$} $line -> module_area]} {
    dict with summary $module { set area [expr {$area + $module_area}] }
    set module ""
  }
}
close $report

set table [open $out/cells_by_module.rpt w]
puts $table [format "%-20s %9s %9s %12s" module instances cells area_um2]
set total_cells 0
set total_area 0.0
dict for {name figures} $summary {
  dict with figures {
    puts $table [format "%-20s %9d %9d %12.1f" $name $instances $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
}
puts $table [format "%-20s %9s %9d %12.1f" total "" $total_cells $total_area]
close $table

# FLAT NETLIST
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(ABC_DRIVER) A Y
opt_clean -purge

tee -q -o $out/check.rpt check -mapped -assert
tee -q -o $out/cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/vps.v
