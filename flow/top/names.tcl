# NET NAMES
# The tree stage names each buffer's output net after the buffer, which a Verilog netlist
# cannot hold (a wire and a cell of one name), and which the SPEF reader takes for the
# cell's pins. Such nets take a suffix; the layout is unchanged.
proc separate_net_names {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {![$net rename ${name}_net]} {
      error "net $name shares a cell's name and cannot be renamed"
    }
    incr renamed
  }
  puts "$renamed nets renamed apart from cells"
}
