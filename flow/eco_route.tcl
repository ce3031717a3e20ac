source [file dirname [info script]]/common.tcl

# DETAILED ROUTE OF AN ECO ROUND
# Reads ECO_DB_IN, whose changed nets have global routes but no wires, and
# routes them. The router can stop on a pin without an access point
# (DRT-1231) on a net that the repair did not touch, and that net then loses
# its wires too. After DRT-1231 the session can end without a Tcl error or a
# message: in run eco-5 a try in a fresh session logged one DRT-1231 at the
# start of the first iteration, went on to 20% (15 GB) and ended at a second
# one; in eco-3 and eco-4 the second try inside one session ended the same
# way. So every try has a session of its own. A try that stops with the
# error frees the nets of the pins that the error and the log name, writes
# the database back to ECO_DB_IN and sets ECO_STATUS to "retry". When the
# driver finds a try ended without a status, it runs this script with
# ECO_FREE_FROM naming that try's log, which frees the nets of every pin
# that the log names, writes ECO_DB_IN back and routes nothing. When the
# route ends, the database goes to ECO_DB_OUT and ECO_STATUS gets "routed".
read_db $::env(ECO_DB_IN)
set out $build/eco

proc finish {word} {
  set status [open $::env(ECO_STATUS) w]
  puts $status $word
  close $status
}

if {[setting ECO_FREE_FROM ""] ne ""} {
  set log $::env(ECO_FREE_FROM)
  set message "the try that $log records ended the session"
} else {
  set log $::env(ECO_LOG)
  # As in stage route, the router stops after its twentieth iteration.
  if {![catch {detailed_route -output_drc $out/violations_$::env(ECO_TAG).rpt \
                 -droute_end_iter 20 -verbose 1} message]} {
    check_antennas
    write_db $::env(ECO_DB_OUT)
    finish routed
    exit
  }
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
