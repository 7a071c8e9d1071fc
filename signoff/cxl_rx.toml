include = "signoff/cxl_rx.limits.toml"
design = "designs/cxl_rx.json"
patience = 6

# The top's build folder; '-D top=FOLDER' judges a build kept elsewhere.
[vars]
top = "build/cxl_rx"

[files]
# The synthesised netlist with the RTL's element names on the flops of
# register arrays that synthesis widened into words; the final stage gives
# the routed database the same names (scripts/array_names.py).
synth = "$top/1_synth_names.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cxl_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxl_rx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "cxl_rx_port"
lef = "build/cxl_rx_port/views/cxl_rx_port.lef"
gds = "build/cxl_rx_port/6_final.gds"
lib = { slow = "build/cxl_rx_port/views/cxl_rx_port_SS.lib", typical = "build/cxl_rx_port/views/cxl_rx_port_TT.lib", fast = "build/cxl_rx_port/views/cxl_rx_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, and scan_en is 0 in functional mode"

# PORT BUDGETS
# The locked limits give the specification's budgets. These entries add the
# budgets that the specification derives for the remaining ports, and the
# drivers and loads.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ha_credit_return*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "ha_rx_ready"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "lnk*_rx_ready"
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "wdp*"
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the scan ports have half of the 10 ns period outside.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# CLOCK CROSSINGS
# The raw resets that enter a partition meet their first synchronizer stage
# inside it, which the reset check cannot see at the top: each partition pin
# is taken on its reason here, and the partition's own sign-off checks the
# synchronizer behind it (signoff/cxl_rx_port.toml).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.lnk_rst_n"]
reason = "raw resets into the partitions' reset pins; each partition releases core_rst_n on core_clk and lnk_rst_n on lnk_clk through its own reset_sync, whose structure the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "raw pin resets, asserted asynchronously and released on their own clock by reset_sync here"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage2_reg"]
reason = "released ring reset, a level held for at least eight ring cycles, seen on core_clk through sync_cell as ring_running"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cross.request_reg", "u_settings_cross.acknowledge_reg"]
reason = "settings bundle toggles, the ring's request to core_clk and the core's acknowledge back to ring_clk, each through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cross.request_reg", "u_status_cross.acknowledge_reg"]
reason = "status bundle toggles, the core's request to ring_clk and the ring's acknowledge back to core_clk, each through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cross.hold[*]_reg"]
to = ["u_settings_cross.settings[*]_reg", "u_settings_cross.last_sequence_reg", "u_settings_cross.inject_arm_reg"]
reason = "settings bundle, held on ring_clk from its request toggle until the acknowledge returns, and taken on core_clk only in the cycle that the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.hold[*]_reg"]
to = ["u_status_cross.ring_status[*]_reg"]
reason = "status bundle, held on core_clk from its request toggle until the acknowledge returns, and taken on ring_clk only in the cycle that the synchronized request differs from the acknowledge"
