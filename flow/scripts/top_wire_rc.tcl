# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Time signal wires before routing as on M4 to M6. The platform's figure was
# fitted on small blocks and is close to M2; at the top most of the length is
# in the spine's long runs, which the router puts on M4 to M7.
set_wire_rc -signal -layers {M4 M5 M6}

# Time clock wires as routed on M5 and M6
set_wire_rc -clock -layers {M5 M6}
