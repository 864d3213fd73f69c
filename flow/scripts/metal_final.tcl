# ------------------------------------------------------------------------------
# metal_final.tcl : spliced change written as the variant's filled stage
# ------------------------------------------------------------------------------
# The flow's final report and GDS merge then run on it as on any layout.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_change_spliced.def
set block [ord::get_db_block]

# DEF keeps no dont_touch mark: spare cells and their tie nets get it again
set prefix $::env(SPARE_PREFIX)
set kept 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1130 "$kept spare cells kept from repair"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
