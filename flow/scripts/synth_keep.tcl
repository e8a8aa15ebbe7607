# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) once the RTL is
# read. Every register cell is marked keep, so that synthesis does not merge
# registers that hold equal values, such as each collar's copy of the
# broadcast MBIST command or the lanes' equal pipeline registers. Merged, one
# flop fed both lanes' stores across the die, and the netlist's registers no
# longer matched the RTL's one for one.
set register_cells [tee -q -s result.string select -list t:\$*dff* t:\$*dffe* t:\$dlatch*]
puts "synth_keep: [llength [split [string trim $register_cells] \n]] register cells marked keep"
setattr -set keep 1 t:\$*dff* t:\$dlatch*
