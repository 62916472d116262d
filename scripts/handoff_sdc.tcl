# ============================================================
# handoff_sdc.tcl  Routed level's constraints of one mode
# ============================================================

source flow/stage.tcl

read_db $results/final.odb
read_libraries
source $platform/setRC.tcl
read_spef $results/final.spef

# The port budgets count from the mean clock arrival at the registers,
# which the SDC takes from the extracted tree when it is read, so the
# parasitics come first
set ::clock_tree_built 1
read_sdc $sdc_file

file mkdir $results/handoff
write_sdc $results/handoff/${design}_$::env(SIGNOFF_MODE).sdc
