yosys -import

# the stock script runs whole, with dfflibmap wrapped to put clock gates on
# enabled registers after the last optimization of their enables
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
