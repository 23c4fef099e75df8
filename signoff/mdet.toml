include = ["signoff/mdet.limits.toml", "signoff/mdet.bumps.toml"]
design = "design.json"

[files]
synth = "$build/1_synth.v"
odb = "$build/11_final.odb"
gds = "$build/11_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each raw reset pin enters only its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.commit_req"]
reason = "commit request from the register file, synchronized by two flops in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_settings.commit_ack"]
reason = "commit acknowledge from the core, synchronized by two flops in the register file"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.commit_apply", "u_cfg_regs.commit_bank", "u_cfg_regs.commit_clear", "u_cfg_regs.commit_enum_layer", "u_cfg_regs.commit_noise_var", "u_cfg_regs.commit_llr_scale"]
reason = "transfer register, held while the request is high and taken by the core while its synchronized request is high; it has no reset, so a register reset cannot change it under the request"

[[crossing]]
scheme = "qualified"
from = ["u_core_settings.status_stale", "u_core_settings.status_order", "u_core_settings.status_channel", "u_core_settings.status_core"]
reason = "counter and status snapshot, held while the acknowledge is high and taken by the register file after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the other"

# The flow's build folder, as BUILD in the Makefile.
[vars]
build = "build/flow"
