# 1.1 cells that the core_clk-stop ECO removes, written by flow/eco.tcl
[frozen]
except = [
  # logic and hold buffers of the old fan-in cones, left without loads
]
