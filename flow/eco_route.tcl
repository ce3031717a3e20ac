source [file dirname [info script]]/common.tcl

# DETAILED ROUTE OF AN ECO ROUND
# Reads ECO_DB_IN, whose changed nets have global routes but no wires, and
# routes them. The router can stop on a pin without an access point
# (DRT-1231) on a net that the repair did not touch. That net then loses its
# wires too, the database is written back to ECO_DB_IN, and ECO_STATUS gets
# "retry", for a new session: a second try in the same session ran out of
# the machine's memory twice (runs eco-3 and eco-4, at 19 GB and 20% of the
# route). When the route ends, the database goes to ECO_DB_OUT and
# ECO_STATUS gets "routed".
read_db $::env(ECO_DB_IN)
set out $build/eco
set log $::env(ECO_LOG)

proc finish {word} {
  set status [open $::env(ECO_STATUS) w]
  puts $status $word
  close $status
}

if {![catch {detailed_route -output_drc $out/violations_$::env(ECO_TAG).rpt -verbose 1} message]} {
  check_antennas
  write_db $::env(ECO_DB_OUT)
  finish routed
  exit
}

set text $message
if {[file exists $log]} {
  set stream [open $log]
  append text \n [read $stream]
  close $stream
}
set pins [lsort -unique [lmap {line pin} \
  [regexp -all -inline -line {Pin (\S+) does not have access point} $text] {set pin}]]
set nets 0
foreach pin $pins {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  puts "eco: [$net getName] loses its wires after DRT-1231 at $pin"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
if {!$nets} {
  error "eco: detailed route stopped with no pin to free: $message"
}
write_db $::env(ECO_DB_IN)
finish retry
