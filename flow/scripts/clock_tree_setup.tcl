# Clock tree setup

# Time clock wires as routed on M5. The platform's clock figure of 51 ohm/um
# is close to M2 and makes the builder pick a deeper tree than the wires need.
set_wire_rc -clock -layer M5
