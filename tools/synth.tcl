# pcec synthesis

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the cell libraries before the SRAM views, because the first library
# sets the time unit.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off checks and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer further clock gates on the scan-enabled gate cell
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage
write_netlist $out/$::env(SYNTH_TOP).v
