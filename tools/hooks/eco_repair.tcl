# ----------------------------------------------------------------------------
# eco_repair.tcl : repair that leaves frozen cells in place
# ----------------------------------------------------------------------------

# laypnr's setup repair moves cells along late paths and may place a crowded
# die again. On the frozen database of the ECO neither is allowed. In the
# ECO of the frozen layout of commit 1de2e0a, repair ended at +6.1 ps on
# estimates, 99 moved cells then went back to their frozen places, and the
# extracted setup slack at SS was -28.3 ps. Repair here works by sizing and
# buffering alone.
set ::flow_repair_args {-skip_cell_moves -skip_placing_again}
