# Tile congestion at placement

source flow/common/open.tcl

# Route globally for the usage and overflow of each layer
global_route -verbose -allow_congestion -congestion_report_file $::env(TILE_BUILD)/reports/3_place_congestion.rpt
