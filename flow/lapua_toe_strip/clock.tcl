# Lapua-TOE strip revision: the base clock trees
source flow/lapua_toe/clock.tcl

