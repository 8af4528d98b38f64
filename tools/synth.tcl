# gatesyn script: tiadc_corrector at the slow corner
# Words: OUT_DIR THREADS SDC SOURCES..

lassign $argv out_dir threads sdc
set sources [lrange $argv 3 end]
set top tiadc_corrector
file mkdir $out_dir

set_thread_count $threads

# Libraries
# Standard cells first, so that their ps and fF set the units. The macros'
# views are in ns and pF and come last.
foreach lib $::env(STD_LIBERTY) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Cells kept out of the netlist
# Flops without a scan twin (the x4 flops drive Q, the scan flops only QN),
# scan flops and latches, which the scan swap and stitching add later, and
# the platform's weak cells. The asynchronous-clear flop stays usable, since
# the reset synchronizers need it and are never scanned.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Design
read_rtl -top $top -unit_per_file -ignore_assertions {*}$sources
set_reset_inputs {core_rst_n hresetn lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}

# Registers keep their names and polarity
# The sign-off RTL check pairs registers by name, and it cannot follow
# registers that synthesis drops or joins because they are constant or equal
# from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
link_design
read_sdc -read_dir /opt/signoff $sdc

# An always-open clock gate would be removed as a buffer without this.
set_dont_touch [get_cells *u_icg]

# Synthesis
# High effort takes about a minute more and cut the estimated miss of the
# first netlist from 155 ps to 55 ps.
synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -slack_max 0 -path_count 100000 -format end > $out_dir/violators.txt
report_self_check > $out_dir/self_check.txt

# Worst path by class
set classes {
  "lane capture"           {-from [get_clocks fwd_clk*] -to [get_clocks fwd_clk*]}
  "lane alignment"         {-from [get_clocks core_clk] -to u_align.*}
  "Farrow branch FIRs"     {-from [get_clocks core_clk] -to u_corr.g_farrow*.u_branches.*}
  "Horner evaluation"      {-from [get_clocks core_clk] -to u_corr.g_farrow*.u_horner.*}
  "trim"                   {-from [get_clocks core_clk] -to u_corr.g_trim*}
  "correction path, all"    {-from [get_clocks core_clk] -to u_corr.*}
  "snapshot buffer"        {-from [get_clocks core_clk] -to u_snapshot.*}
  "estimator"              {-from [get_clocks core_clk] -to u_estimator.*}
  "corrections"            {-from [get_clocks core_clk] -to u_corrections.*}
  "core registers"         {-from [get_clocks core_clk] -to u_core_regs.*}
  "bus slave"              {-from [get_clocks hclk] -to u_ahb.*}
  "lane crossings"         {-from [get_clocks fwd_clk*] -to [get_clocks core_clk]}
  "bus to core crossings"  {-from [get_clocks hclk] -to [get_clocks core_clk]}
  "core to bus crossings"  {-from [get_clocks core_clk] -to [get_clocks hclk]}
  "inputs"                 {-from [all_inputs -no_clocks]}
  "outputs"                {-to [all_outputs]}
}
set report $out_dir/classes.txt
file delete $report
foreach {label selection} $classes {
  set channel [open $report a]
  puts $channel "== $label"
  close $channel
  eval report_checks $selection -format end >> $report
}
