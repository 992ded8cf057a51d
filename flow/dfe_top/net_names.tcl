# The clock stage names each of its buffers after the net that the buffer
# drives. A node of such a net in the SPEF (name:N) then reads as a pin of
# the instance (STA-1652), and its parasitics are lost, and a netlist reader
# takes cell and wire for one name. Such nets take a suffix before any
# extraction or netlist, in every session that reads or writes either.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  return $renamed
}
