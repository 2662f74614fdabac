# The platform sizes clock wires at 51 ohm/um, while the tree is routed on
# M4 and above. M5's figures give the builder a truer delay and fewer levels.
set_wire_rc -clock -layer M5

# Memory clock pins leave their nets while the tree is built and join the
# register tree afterwards (cts_post.tcl). Left on, they get a tree of their
# own that clocks them well ahead of the flops around them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
