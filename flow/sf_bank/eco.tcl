# sf_bank timing ECO on the routed block

# The route stage's last slacks come from global-route parasitics: R23 read -39.5 ps after
# repair on the global route and -38.1 ps on the extracted wires. The ECO works on the extracted
# wires and changes threshold voltages only, because a buffer, clone or resized cell must be
# routed again: on R13 and R20 that rerouting through the macro row left 2,736 and 4,914
# violations where the route had left about a hundred (R17, R22).
set eco_setup_margin 5
set eco_hold_margin 2
set eco_setup_passes 8
set eco_hold_passes 4
