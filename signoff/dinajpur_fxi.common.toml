# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fxi_pll"
lef = "views/fxi_pll.lef"
lib = { slow = "views/fxi_pll_ss.lib", typical = "views/fxi_pll_tt.lib", fast = "views/fxi_pll_ff.lib" }
model = ["views/fxi_pll.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["views/fakeram7_64x28.sv"]

# PORTS
# scan_out is tied low in function, and it is given the transmit budget so
# that it keeps a check until the chains are stitched.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fwd_clk_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after placement, and scan_out is tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the core clock tree to the management tree"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside reset, through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
modes = ["func"]
reason = "outside reset, through u_mgmt_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/LOCK"]
reason = "the PLL lock output is asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_core_reset.rst"]
reason = "four-phase request and acknowledge of the register bridge, and the core-ready flag (the core reset register, which the netlist names after its output rst)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.local_write", "u_reg_bridge.held_address", "u_reg_bridge.local_write_data", "u_reg_bridge.request_tag"]
reason = "held request words, stable from the request until the acknowledge, taken by the core when the synchronized request rises (held_write and held_write_data are named after the outputs local_write and local_write_data that they drive)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_data", "u_reg_bridge.response_error", "u_reg_bridge.response_tag"]
reason = "response words, loaded before the acknowledge rises and held until the next request, taken by the management side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_mgmt_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan chain that closes on the management flops leaves through one scan_out bit, which is read only in shift mode, where test_clk clocks both ends; which flop ends the chain follows placement, and flow/scan_reorder.tcl makes it a flop of u_mgmt_regs (the flow's 4_scan_chains.tsv lists it)"

# POWER
[power]
mode = "func"

# The memory clock gates are there to recover power: release 1.3 drew
# 146.0 mW at TT on this workload, 115.7 mW of it in the macros, whose views
# charge every edge of a clock pin. The specification (Clocking, Memory clock
# gates) estimates about 111 mW with the gates on the same bench; 115 mW
# holds that saving with margin for the gates' own power and the estimate.
[[goal]]
figure = "power_mw"
max = 115
