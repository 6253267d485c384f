# Equivalence check of a gate netlist with the RTL
EQUIVALENCE = tclsh tools/equiv.tcl
