# 2.0 cells that the lane-reset-mux ECO removes, written by flow/eco.tcl
[frozen]
except = [
]
