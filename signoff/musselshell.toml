include = "signoff/musselshell.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/musselshell/base/1_synth.v"
odb = "build/flow/results/musselshell/base/6_final.odb"
gds = "build/flow/results/musselshell/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musselshell_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/musselshell_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/musselshell_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the RTL ties scan_out low"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
