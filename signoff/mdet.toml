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
from = ["u_cfg_regs.req_q"]
reason = "commit request from the register file, synchronized by two flops in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_settings.ack_q"]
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

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register is wider than 16 bits, so bits 31 to 16 of the read bus read zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 16 bits, so bits 31 to 16 of the write bus are ignored"

[[allow]]
what = "unread_input"
names = ["chn_tag[9]", "chn_tag[10]", "chn_tag[11]", "chn_tag[12]", "chn_tag[13]", "chn_tag[14]"]
reason = "channel tag bits 14 to 9 are not used and are sent as zero"

# The flow's build folder, as BUILD in the Makefile.
[vars]
build = "build/flow"
