lassign $argv top miss_depth out_dir threads
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# The first Vt named gives the flops and clock buffers, so LVT leads.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram7_256x32.lef
set_thread_count $threads

# CELL CHOICE
# Every flop must have a scan twin for the swap after the floorplan. DFFHQx4 and the
# latches have none, and the falling-edge flops are not wanted. The asynchronous
# DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# REGISTERS
# Registers keep their names and are never merged, so the sign-off check of the
# netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# MARGINS
# The second placement lost about 50 ps against the estimate on fabric paths, so
# synthesis aims 5% past the layout's derate between registers and 50 ps past the
# budgets at the inputs.
set_layout_estimate -figures {derate 0.05}

# DESIGN
read_rtl -top $top -parameter MISS_DEPTH=$miss_depth -ignore_assertions $sources
link_design $top
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc
set_path_margin 50 -from [all_inputs]

# The clock gates are instantiated by hand and stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The reset synchronizers' scan bypass is instantiated by hand too, and must not merge.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R"]

synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 10 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 -group_path_count 3 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
