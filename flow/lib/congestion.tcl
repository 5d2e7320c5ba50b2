# ---------------------------------------------------------------------------
# congestion.tcl : trial global route of a saved stage
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The trial keeps going through overflow, so that the report shows where
# the channels are short.
global_route -allow_congestion -verbose \
    -congestion_report_file $stage_dir/congestion.rpt
