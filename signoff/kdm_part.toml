include = "signoff/kdm_part.limits.toml"
design = "designs/kdm_part.json"

[files]
synth = "build/kdm_part/results/asap7/kdm_part/base/1_2_yosys.v"
odb = "build/kdm_part_eco/results/asap7/kdm_part/base/6_final.odb"
gds = "build/kdm_part_eco/results/asap7/kdm_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kdm_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdm_part.shift.sdc"]

# PORT BUDGETS
# 45% of the core_clk period outside the partition, as derived in the plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.514]
output_ns = [0.0, 0.514]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains to scan_in and scan_out, which the RTL leaves unread and tied low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer, so test_mode reaches no cell; the port keeps the top's test wiring uniform"

# POWER
[power]
mode = "func"
