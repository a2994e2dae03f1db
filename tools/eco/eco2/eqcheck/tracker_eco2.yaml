input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tracker'
verilog_design2_top: 'tracker'
liberty_files: ['in/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: ['clk_core', 'clk_link']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
