# ----------------------------------------------------------------------------
# eco_repair.tcl : repair that leaves frozen cells in place
# ----------------------------------------------------------------------------

# laypnr's setup repair moves cells along late paths and may place a crowded
# die again. On the frozen database of the ECO neither is allowed. In the
# ECO of the frozen layout of commit 1de2e0a, repair ended at +6.1 ps on
# estimates, 99 moved cells then went back to their frozen places, and the
# extracted setup slack at SS was -28.3 ps. Repair here works by sizing and
# buffering alone.
#
# -skip_cell_moves does not cover buffer removal. That step rebuilds the
# buffer tree of a late net: it takes some of the frozen buffers and
# inverters out and moves the others, resized or not, to the new tree's
# places. On the run 016 database it removed 68 and moved 69 frozen cells by
# up to 60.7 um (40 of them resized), which the ECO then had to put back.
# Buffer removal is left out, so that frozen cells keep their places.
set ::flow_repair_args {-skip_cell_moves -skip_placing_again -skip_buffer_removal}
