# Spare cells on the global placement

read_db $::env(CI_SPARES_IN)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_cells.tcl]
write_db $::env(CI_SPARES_OUT)
