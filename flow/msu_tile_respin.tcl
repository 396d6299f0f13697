# Release 1.4 tile settings

source flow/msu_tile.tcl

# outline, rows and pins of release 1.2's routed tile
set reference_def build/msu_tile/12_finish.def

# Clock gates ahead of the tree. The branch gates are sized from the wrapper's ICGx1, and the
# table's entry gates behind them go to SLVT, which takes back the branch gate's delay on the
# table registers' clock (ICGx1 LVT left every register 8 ps later at SS than in release 1.2).
set branch_gates {slice*.u_slice.u_table_gate.u_icg}
set branch_gate_master ICGx4_ASAP7_75t_SL
set entry_gates {slice*.u_slice.table_entry*.u_entry_gate.u_icg}
set entry_gate_master ICGx1_ASAP7_75t_SL

# Slew in hand after the tree, percent of the limit
set slew_margin 20

# Root buffer of the tree where release 1.2 has it
set root_buffer_place reference
set tree_pin_at_root 1
