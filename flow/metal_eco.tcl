source flow/common.tcl

# The saved copy of release 1.5's finished layout takes the netlist edits and nothing else: no cell is placed, moved,
# sized or removed.
set eco $build/metal_eco
read_libraries
read_db $eco/start/$::top.odb
source $eco/patch/edits.tcl
global_connect
check_supplies

file mkdir $eco/edit
write_db $eco/edit/$::top.odb
write_def $eco/edit/$::top.def
set physical_cells {}
foreach vt {L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $physical_cells $tap_master] $eco/edit/$::top.v
