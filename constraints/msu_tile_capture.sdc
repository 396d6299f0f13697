# Tile constraints, at-speed capture mode
set mode capture
source [file join [file dirname [info script]] msu_tile.sdc]
