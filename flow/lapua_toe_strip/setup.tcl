# Lapua-TOE strip revision: the base settings on a shorter outline
source flow/lapua_toe/setup.tcl

set design(name) lapua_toe_strip

# The base's scan-inserted netlist, with its chains and port buffers, is
# reimplemented as it stands
set design(frozen_netlist) 1
set design(frozen_chain_file) build/lapua_toe/place/scan_chains.txt
set design(base_outline_file) build/lapua_toe/floorplan/outline.txt
