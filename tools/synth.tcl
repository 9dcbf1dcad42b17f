# Synthesis of the block at the slow corner, for gatesyn
# Words: OUT_DIR SDC RTL_FILE...

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

# Libraries: LVT first, whose units count, then RVT and SLVT, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Congestion-prone small cells, scan and gate cells (scan is swapped in after the floorplan),
# and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
# Clock gating (release 1.1): CLOCK_GATING holds the gate cell, the fewest register bits that share
# an enable and the most behind one gate (0: no limit); empty in release 1.0. Registers already behind the RTL's
# own gates get none, so that no gate stands behind another.
set clock_gating [expr {[info exists env(CLOCK_GATING)] ? [string trim $env(CLOCK_GATING)] : ""}]
if {$clock_gating ne ""} {
  lassign $clock_gating gate_cell gate_min_bits gate_max_bits
  unset_dont_use $gate_cell
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and polarity for the equivalence check and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top iwf $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Layout estimate: 5% more late derate than sign-off's, to leave room for placement, and SLVT
# priced at a quarter of the default leakage penalty, which the 28% cap easily allows
set_layout_estimate -figures {derate 0.05 leak_price 0.01}

if {$clock_gating ne ""} {
  set_clock_gating -cells $gate_cell -min_bits $gate_min_bits -max_bits $gate_max_bits -not_behind_gates
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/iwf.v
# hints for the equivalence check on the gated registers, with the stages
if {$clock_gating ne ""} { write_hints $out_dir/hints }
