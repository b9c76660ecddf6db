# Clock nets are estimated as M5 wires ahead of the tree. The platform's default clock wire
# is about three times as resistive as M5, which oversizes the tree.
set_wire_rc -clock -layer M5
