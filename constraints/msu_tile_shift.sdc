# Tile constraints, scan shift mode
set mode shift
source [file join [file dirname [info script]] msu_tile.sdc]
