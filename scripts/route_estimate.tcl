# Global route of a placed database, for congestion before the clock tree

read_db $::env(ROUTE_DB)
source $::env(ROUTE_LAYERS)
global_route -congestion_report_file $::env(ROUTE_REPORT) -allow_congestion -verbose
