# ============================================================================
# repair.tcl
# Top level repair settings
# ============================================================================

# Scan chains grouped by clock net, and hold repair with the delay cells
# first. Run 43's tree stage made 6,884 hold buffers, 4,717 of them on scan
# links, most between the register tree and the gated subtrees. On that
# stage's database, with its hold buffers removed, one repair pass took
# 6,984 buffers as the flow stood, 3,194 with the chains grouped, and 1,682
# delay cells with the chains grouped, the delay cells freed and the scan
# enable held.
set scan_group_by_clock 1
set hold_delay_cells 1
