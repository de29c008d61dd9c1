# Deliberate test bug: disconnect the input of the first buffer that placement
# added, as a stopped repair left place41066 in run r41's second revision

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match place* [$inst getName]]} continue
  set pin [$inst findITerm A]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  $pin disconnect
  puts "fault: [$inst getName]/A disconnected"
  break
}
