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

# PORT BUDGETS
# A hop between tiles is one period less the setup uncertainty. The tile keeps 300 ps of it on each side, and the
# remaining 561.9 ps are the outside delay of every chain and bus port. The top drives and loads each pin with its
# own buffers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5619]
output_ns = [0.0, 0.5619]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
