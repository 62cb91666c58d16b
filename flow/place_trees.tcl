# Planned trees for the static nets and for switching nets with slack,
# ahead of the placement repair
source [file join [file dirname [info script]] static_trees.tcl]
plan_static_trees [ord::get_db_block]
estimate_parasitics -placement
plan_slack_trees [ord::get_db_block] $::env(PLANNED_TREE_SLACK)

# The planned trees' cells join the supply nets
global_connect
