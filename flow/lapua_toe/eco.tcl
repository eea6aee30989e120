# Lapua-TOE routed repair: margins and rounds on extracted wires
set design(eco_setup_margin) 5
set design(eco_hold_margin) 5
set design(eco_rounds) 3

# 90% of the cells' 320 ps slew limit at SS
set design(eco_max_transition_ps) 288

# From flow generation 1.3 the routing stage's repair and the routed repair
# aim further on setup. Sign-off read setup at SS 7.7 ps above the flow's
# figure on release 1.1's base and 2.6 ps below it on its strip, and the
# aim of release 1.3 is release 1.1's base figure at sign-off (+40.9 ps) on
# both revisions, so the flow aims at 50 ps on extracted wires, 40 ps on
# global routes.
set design(route_setup_margin_1_3) 40
set design(eco_setup_margin_1_3) 50

# The GAP ECO's goal on cells added (its sign-off configuration: the patch's
# 511 cells and at most 60 of repair), and what its setup repair leaves of
# it for the hold repair after it (flow generation 1.3)
set design(eco_cells_goal) 571
set design(eco_cells_reserve) 10
