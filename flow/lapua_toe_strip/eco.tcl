# Lapua-TOE strip revision: the base routed repair
source flow/lapua_toe/eco.tcl
