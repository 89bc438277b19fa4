# urr_top4 filler cells and netlist: the eight-slice top's stage, which reads only the
# database and finds the slices and trees by query

source [file join [file dirname [info script]] .. urr_top finish.tcl]
