# Lapua-TOE routed repair: margins and rounds on extracted wires
set design(eco_setup_margin) 5
set design(eco_hold_margin) 5
set design(eco_rounds) 3

# 90% of the cells' 320 ps slew limit at SS
set design(eco_max_transition_ps) 288
