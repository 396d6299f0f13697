# Release 1.4 unit settings

source flow/msu.tcl

# Time on the new tile's views, which the runs name, in place of release 1.2's
set macro_lefs [list $::env(TILE_LEF)]
set macro_libs [dict create SS $::env(TILE_LIB_SS) TT $::env(TILE_LIB_TT) FF $::env(TILE_LIB_FF)]
