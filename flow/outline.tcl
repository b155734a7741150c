# flow/floorplan.py writes the frozen L, the SRAM column, the channels and the
# pin bands, and reports the utilization of the netlist that this stage loads.
set geometry_dir [file dirname $::env(FLOORPLAN_GEOMETRY)]
exec python3 [file join [file dirname [info script]] floorplan.py] \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v --out $geometry_dir >@ stdout 2>@ stderr

source $::env(FLOORPLAN_GEOMETRY)
set ::env(DIE_AREA) $::floorplan(die)
set ::env(CORE_AREA) $::floorplan(core)
