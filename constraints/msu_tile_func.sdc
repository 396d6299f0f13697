# Tile constraints, functional mode
set mode func
source [file join [file dirname [info script]] msu_tile.sdc]
