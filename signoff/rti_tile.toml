include = "signoff/rti_tile.limits.toml"
design = "designs/rti_tile.json"

[files]
synth = "build/rti_tile/results/asap7/rti_tile/base/1_2_yosys.v"
odb = "build/rti_tile/results/asap7/rti_tile/base/6_final.odb"
gds = "build/rti_tile/results/asap7/rti_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rti_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rti_tile.shift.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by the flow's swap and stitch scripts"
