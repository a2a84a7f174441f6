# Layout settings of the 1.25 GHz grade, read after the flow's own

# Threshold voltages
# Repair may take SLVT cells, up to a share of the logic cells that leaves room under the 28% limit for the
# later stages' repairs. Past it, the SLVT cells with the most slack go back to LVT.
set dont_use_cells $::env(DONT_USE)
set slvt_limit_pct 25.0
source [file join [file dirname [info script]] vt.tcl]
