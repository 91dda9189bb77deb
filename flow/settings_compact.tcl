# settings of the compact derivative, pfe_compact, read after flow/settings.tcl: only what differs
# from pfe

# outline: a 4:3 core at 70% starting utilization of pfe's synthesized netlist with scan
# flops and the macros, snapped to the site and row grid by flow/floorplan.py
set target_utilization 0.70
set core_aspect_x 4
set core_aspect_y 3

# macros: bank channels near the specification's 6 um minimum, and the weight macro east of the
# north bank row, since two bank rows leave too little height between them for it
set bank_channel 6.0
set weight_column after_north_row
# Banks back to back have only their two halos between them: pfe's 3.24 um gap leaves a
# 1.08 um row there that no M9 strap crosses, and the grid's repair of it put VDD and VSS M9 pieces
# 9 nm apart end to end (trial 1 of run record R18).
set macro_gap 2.16

# grade: the derivative closes against 1.1 GHz only
set flow_grade 1g1

# placement: the rows are about 65% full once the tree and repairs are in
set place_density 0.72
