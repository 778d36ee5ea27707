# sf_bank timing ECO on the routed block

# The route stage's last slacks come from global-route parasitics: R11's routed block read hold
# -10.3 ps where its global route had read -4.3 ps after repair to 10 ps, and sign-off -15.2 ps.
# The ECO repairs on the extracted wires, to the same margins as the stages before.
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
set eco_route_passes 4
