# Lapua-TOE strip revision: the base settings on a shorter outline
source flow/lapua_toe/setup.tcl

set design(name) lapua_toe_strip
