# sf_bank timing ECO on the routed block

# The route stage's last slacks come from global-route parasitics: R11's routed block read hold
# -10.3 ps where its global route had read -4.3 ps after repair to 10 ps, and sign-off -15.2 ps.
# The ECO repairs on the extracted wires, to the same margins as the stages before.
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
set eco_route_passes 4

# The final stage starts from the route stage's database, not the ECO's. On R13 both ECO
# variants left the block worse than the route they started from (extracted setup -36.0 ps,
# 2,600 violations): R17 read -101.9 ps with 2,736 and R18 -199.6 ps with 2,812, because
# the nets they added or changed were routed again through the congested column 3.
set final_source route
