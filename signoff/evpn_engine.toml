include = "signoff/evpn_engine.limits.toml"
design = "design.json"
patience = 4

# axi_clk comes from the chip's clock generator with its rising edges on every other clk edge, so the SDC times
# the two together and the flow balances their trees.
related_clocks = [["axi_clk", "clk"]]

# Flow variant and layout stage of the database: the last repairs' (make eco-final). -D variant=eco turns to the ECO
# round's, and -D variant=base -D layout=3_place to the placed one.
[vars]
variant = "eco_final"
layout = "6_final"

[files]
synth = "build/flow/results/asap7/evpn_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/evpn_engine/$variant/$layout.odb"
gds = "build/flow/results/asap7/evpn_engine/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tv_sensor"
lef = "views/tv_sensor.lef"
lib = { slow = "views/tv_sensor_ss.lib", typical = "views/tv_sensor_tt.lib", fast = "views/tv_sensor_ff.lib" }
model = ["views/tv_sensor.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so address bits [1:0] are ignored and axi_wstrb selects the bytes"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0"

# Power
# VDD and VSS are fed over their M9 pins, where the chip's mesh lands on the block, and VDDA at its single M9 pin
# under the dedicated bump. The 3% limit binds all three nets here, and scripts/check_vdda_drop.py holds VDDA to 2%.
[power]
mode = "func"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the 16 chains are stitched after global placement"

# Scan ports in func mode
# The specification budgets the scan ports in shift mode only. In func mode the chains still hang off the tester's
# pins, so we hold them to the same 40% of their chain's clock that the shift budget gives the tester.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.clear_stage1", "u_core_reset.clear_stage2"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.clear_stage1", "u_axi_reset.clear_stage2"]
modes = ["func"]
reason = "AXI reset port, asserted asynchronously and released through the AXI reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["sensor_rst_n"]
to = ["u_sensor_reset.clear_stage1", "u_sensor_reset.clear_stage2"]
modes = ["func"]
reason = "sensor reset port, asserted asynchronously and released through the sensor reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.settings_request", "u_sensor_if.settings_acknowledge"]
reason = "four-phase settings handshake between axi_clk and sensor_clk, each level through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.code_request", "u_axi_regs.code_acknowledge"]
reason = "four-phase code handshake between sensor_clk and axi_clk, each level through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.sensor_trip"]
reason = "trip level read by software in SENSOR_STATUS through a sync_cell on axi_clk"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.settings_enable", "u_axi_regs.settings_select", "u_axi_regs.settings_trip_level"]
to = ["u_sensor_if.sensor_enable", "u_sensor_if.sensor_select", "u_sensor_if.sensor_trip_level"]
reason = "held copy of SENSOR_CTRL, stable while settings_request is high and captured on its synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_held"]
to = ["u_axi_regs.sensor_code"]
reason = "held sensor code, stable while code_request is high and copied on its synchronized level"
