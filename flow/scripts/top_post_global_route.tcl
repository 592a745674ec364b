# Global route finish

# Buffer the input ports that repair left bare
source [file join [file dirname [info script]] top_port_buffers.tcl]

# Route every net again with the rounds of a first route. The repairs'
# incremental passes each rip up only the nets near the overflow and leave a
# few gcells over capacity at the power straps' via columns; a full route
# spreads those nets out before detailed routing.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
