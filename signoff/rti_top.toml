include = ["signoff/rti_top.limits.toml", "signoff/rti_top.power.toml"]
design = "designs/rti_top.json"
patience = 4

[vars]
tile = "build/rti_tile/results/asap7/rti_tile/base"
tile_report = "build/signoff/rti_tile/report.json"

[files]
synth = "build/rti_top/results/asap7/rti_top/base/1_2_yosys.v"
odb = "build/rti_top/results/asap7/rti_top/base/6_final.odb"
gds = "build/rti_top/results/asap7/rti_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rti_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rti_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# The tile's views and GDS come from its own run; -D tile=FOLDER names another run's results, and
# -D tile_report=FILE the report of the tile's whole sign-off run on that GDS (by default the one that
# 'signoff run signoff/rti_tile.toml' writes).
[[macro]]
name = "rti_tile"
report = "$tile_report"
lef = "$tile/views/rti_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/rti_tile_slow.lib", typical = "$tile/views/rti_tile_typical.lib", fast = "$tile/views/rti_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by the flow's swap and stitch scripts"

[[allow]]
what = "constant_output"
names = ["hit_data[84]", "hit_data[85]", "hit_data[86]", "hit_data[87]", "hit_data[88]", "hit_data[89]", "hit_data[90]", "hit_data[91]", "hit_data[92]", "hit_data[93]", "hit_data[94]", "hit_data[95]", "hit_data[96]", "hit_data[97]", "hit_data[98]", "hit_data[99]", "hit_data[100]", "hit_data[101]", "hit_data[102]", "hit_data[103]", "hit_data[104]", "hit_data[105]", "hit_data[106]", "hit_data[107]", "hit_data[108]", "hit_data[109]", "hit_data[110]", "hit_data[111]", "hit_data[112]", "hit_data[113]", "hit_data[114]", "hit_data[115]", "hit_data[116]", "hit_data[117]", "hit_data[118]", "hit_data[119]", "hit_data[120]", "hit_data[121]", "hit_data[122]", "hit_data[123]", "hit_data[124]", "hit_data[125]", "hit_data[126]", "hit_data[127]"]
reason = "reserved bits of the hit record, zero by the interface note"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ get the same answer, as do IDLE and BUSY"

# CROSSINGS
# The flag entry comes first, so that the reset entry does not take the flag's crossing too.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_regs.u_core_state_sync.first_q"]
reason = "raw core reset port sampled as the core-in-reset flag of the register slave"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "raw reset ports, each into the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.state_q[2]"]
reason = "four-phase request of the register handshake, a level held until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge"]
reason = "four-phase acknowledge of the register handshake, a level that follows the request (the register's name in the flattened final netlist)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_index_q", "u_regs.request_write_q", "u_regs.request_data_q"]
gated_by = ["u_regs.u_core.request_seen"]
reason = "index, write flag and write data are loaded with the request and held until it falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data"]
gated_by = ["u_regs.acknowledge"]
reason = "read data is loaded with the acknowledge and held until the next access (the registers' name in the flattened final netlist)"

# PORT BUDGETS
# The specification's budgets by interface are in the limits. Scan ports take the ray budget in functional mode,
# and every port takes 40% of the 10 ns shift period in shift mode. Drivers and loads stand for the neighbours'
# port buffers.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
