# 2.0 cells that the lane-reset-mux ECO removes, written by flow/eco.tcl
[frozen]
except = [
  # reset bypass muxes that synthesis merged with a redundant raw-reset term, each replaced by the kept cell of the patched synchronizer
  "_051231_",
  "_051243_",
  "_051763_",
  "_067680_",
]
