include = ["signoff/hint_mapper.limits.toml", "signoff/hint_mapper_common.toml"]
design = "design.json"

# About 130,000 cells and 14 SRAMs in one flat level: every tool gets four
# times its usual time-out.
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable bit above 27; bits 31:28 of the threshold registers are reserved"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
