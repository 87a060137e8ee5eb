include = "signoff/rxp_top.limits.toml"
design = "designs/rxp_top.json"

# The top's and the lane's build folders; -D top=... -D lane=... judge other builds,
# such as a top together with the lane whose views it was built on.
[vars]
top = "build/flow/rxp_top"
lane = "build/flow/rxp_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/11_final.odb"
gds = "$top/11_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rxp_lane"
lef = "$lane/rxp_lane.lef"
gds = "$lane/11_final.gds"
lib = { slow = "$lane/rxp_lane_slow.lib", typical = "$lane/rxp_lane_typical.lib", fast = "$lane/rxp_lane_fast.lib" }

# CONSTANT AND UNREAD PORTS
# Fixed fields of the Mallorca-RXP interface (top ports, AXI4 write): every
# write is one 64-byte beat at a 64-byte aligned address.
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast"]
reason = "writes are single 64-byte beats at 64-byte aligned addresses: AWLEN 0, AWSIZE 6, AWBURST INCR, WSTRB all ones, WLAST 1"

[[allow]]
what = "constant_output"
names = ["cpl_record[282]", "cpl_record[283]", "cpl_record[284]", "cpl_record[285]", "cpl_record[286]", "cpl_record[287]"]
reason = "record bits 287:282 are zero by the interface definition (completion port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the APB byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "only bit 1 of the write response tells an error (SLVERR, DECERR) from a success (OKAY, EXOKAY)"

[[allow]]
what = "unread_input"
names = ["ing_header[24]", "ing_header[25]", "ing_header[26]", "ing_header[27]", "ing_header[28]", "ing_header[29]",
         "ing_header[30]", "ing_header[31]", "ing_header[32]", "ing_header[33]", "ing_header[34]", "ing_header[35]",
         "ing_header[36]", "ing_header[37]", "ing_header[38]", "ing_header[39]", "ing_header[40]", "ing_header[41]",
         "ing_header[42]", "ing_header[43]", "ing_header[44]", "ing_header[45]", "ing_header[46]", "ing_header[47]",
         "ing_header[48]", "ing_header[49]", "ing_header[50]", "ing_header[51]", "ing_header[52]", "ing_header[53]",
         "ing_header[54]", "ing_header[55]", "ing_header[56]", "ing_header[57]", "ing_header[58]", "ing_header[59]",
         "ing_header[60]", "ing_header[61]", "ing_header[62]", "ing_header[63]"]
reason = "fragment header bits 63:24 are ignored by the parser (interface, ingress header fields)"

# CLOCK CROSSINGS
# core_clk and apb_clk are asynchronous. Commands and descriptors cross by a
# toggle handshake whose sender holds the data until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request_toggle", "u_command_crossing.acknowledge_toggle",
        "u_desc_crossing.request_toggle", "u_desc_crossing.acknowledge_toggle"]
reason = "request and acknowledge toggles, each through a two-stage rxp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_apb_ends.stage2"]
reason = "the APB ends' state after a core reset, a level, keeps the core ends cleared until the APB ends have taken it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain it reaches"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_index", "u_apb.command_data", "u_apb.command_write"]
reason = "held by the APB block from launch until the acknowledge returns; the core takes them when the synchronized request toggle shows a pending command"

[[crossing]]
scheme = "qualified"
from = ["u_apb.desc_first", "u_apb.desc_second", "u_apb.desc_two"]
reason = "held by the APB block from launch until the acknowledge returns; the core takes them when the synchronized request toggle shows a pending descriptor"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.command_result"]
reason = "written before the core toggles the acknowledge and held until the next command, through a core reset too, since it has no reset; the APB block reads it once the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data, which has no setup path in functional mode: with scan_en low no scan flop inside a lane samples it"

[[mode]]
name = "func"
sdc = ["constraints/rxp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# Scan and test ports, and the functional buses in shift mode, where the
# locked budgets do not apply.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

# Generated by scripts/power_sources.py from the top's database: a 16 um bump pad a rail every 50 um,
# the two rails offset by half a pitch, fed on the M9 straps under each pad.
[power]
sources.VDD = [["M9", 21.600, 20.000], ["M9", 21.600, 25.000], ["M9", 21.600, 30.000], ["M9", 72.000, 20.000], ["M9", 72.000, 25.000], ["M9", 72.000, 30.000], ["M9", 122.400, 20.000], ["M9", 122.400, 25.000], ["M9", 122.400, 30.000], ["M9", 172.800, 20.000], ["M9", 172.800, 25.000], ["M9", 172.800, 30.000], ["M9", 223.200, 20.000], ["M9", 223.200, 25.000], ["M9", 223.200, 30.000], ["M9", 273.600, 20.000], ["M9", 273.600, 25.000], ["M9", 273.600, 30.000], ["M9", 21.600, 70.000], ["M9", 21.600, 75.000], ["M9", 21.600, 80.000], ["M9", 72.000, 70.000], ["M9", 72.000, 75.000], ["M9", 72.000, 80.000], ["M9", 122.400, 70.000], ["M9", 122.400, 75.000], ["M9", 122.400, 80.000], ["M9", 172.800, 70.000], ["M9", 172.800, 75.000], ["M9", 172.800, 80.000], ["M9", 223.200, 70.000], ["M9", 223.200, 75.000], ["M9", 223.200, 80.000], ["M9", 273.600, 70.000], ["M9", 273.600, 75.000], ["M9", 273.600, 80.000], ["M9", 21.600, 120.000], ["M9", 21.600, 125.000], ["M9", 21.600, 130.000], ["M9", 72.000, 120.000], ["M9", 72.000, 125.000], ["M9", 72.000, 130.000], ["M9", 122.400, 120.000], ["M9", 122.400, 125.000], ["M9", 122.400, 130.000], ["M9", 172.800, 120.000], ["M9", 172.800, 125.000], ["M9", 172.800, 130.000], ["M9", 223.200, 120.000], ["M9", 223.200, 125.000], ["M9", 223.200, 130.000], ["M9", 273.600, 120.000], ["M9", 273.600, 125.000], ["M9", 273.600, 130.000], ["M9", 21.600, 170.000], ["M9", 21.600, 175.000], ["M9", 21.600, 180.000], ["M9", 72.000, 170.000], ["M9", 72.000, 175.000], ["M9", 72.000, 180.000], ["M9", 122.400, 170.000], ["M9", 122.400, 175.000], ["M9", 122.400, 180.000], ["M9", 172.800, 170.000], ["M9", 172.800, 175.000], ["M9", 172.800, 180.000], ["M9", 21.600, 220.000], ["M9", 21.600, 225.000], ["M9", 21.600, 230.000], ["M9", 72.000, 220.000], ["M9", 72.000, 225.000], ["M9", 72.000, 230.000], ["M9", 122.400, 220.000], ["M9", 122.400, 225.000], ["M9", 122.400, 230.000], ["M9", 172.800, 220.000], ["M9", 172.800, 225.000], ["M9", 172.800, 230.000], ["M9", 21.600, 270.000], ["M9", 21.600, 275.000], ["M9", 21.600, 280.000], ["M9", 72.000, 270.000], ["M9", 72.000, 275.000], ["M9", 72.000, 280.000], ["M9", 122.400, 270.000], ["M9", 122.400, 275.000], ["M9", 122.400, 280.000], ["M9", 172.800, 270.000], ["M9", 172.800, 275.000], ["M9", 172.800, 280.000], ["M9", 21.600, 320.000], ["M9", 21.600, 325.000], ["M9", 21.600, 330.000], ["M9", 72.000, 320.000], ["M9", 72.000, 325.000], ["M9", 72.000, 330.000], ["M9", 122.400, 320.000], ["M9", 122.400, 325.000], ["M9", 122.400, 330.000], ["M9", 172.800, 320.000], ["M9", 172.800, 325.000], ["M9", 172.800, 330.000], ["M9", 21.600, 370.000], ["M9", 21.600, 375.000], ["M9", 21.600, 380.000], ["M9", 72.000, 370.000], ["M9", 72.000, 375.000], ["M9", 72.000, 380.000], ["M9", 122.400, 370.000], ["M9", 122.400, 375.000], ["M9", 122.400, 380.000], ["M9", 172.800, 370.000], ["M9", 172.800, 375.000], ["M9", 172.800, 380.000], ["M9", 21.600, 420.000], ["M9", 21.600, 425.000], ["M9", 21.600, 430.000], ["M9", 72.000, 420.000], ["M9", 72.000, 425.000], ["M9", 72.000, 430.000], ["M9", 122.400, 420.000], ["M9", 122.400, 425.000], ["M9", 122.400, 430.000], ["M9", 172.800, 420.000], ["M9", 172.800, 425.000], ["M9", 172.800, 430.000], ["M9", 21.600, 470.000], ["M9", 21.600, 475.000], ["M9", 21.600, 480.000], ["M9", 72.000, 470.000], ["M9", 72.000, 475.000], ["M9", 72.000, 480.000], ["M9", 122.400, 470.000], ["M9", 122.400, 475.000], ["M9", 122.400, 480.000], ["M9", 172.800, 470.000], ["M9", 172.800, 475.000], ["M9", 172.800, 480.000]]
sources.VSS = [["M9", 47.200, 45.000], ["M9", 47.200, 50.000], ["M9", 47.200, 55.000], ["M9", 97.600, 45.000], ["M9", 97.600, 50.000], ["M9", 97.600, 55.000], ["M9", 148.000, 45.000], ["M9", 148.000, 50.000], ["M9", 148.000, 55.000], ["M9", 198.400, 45.000], ["M9", 198.400, 50.000], ["M9", 198.400, 55.000], ["M9", 248.800, 45.000], ["M9", 248.800, 50.000], ["M9", 248.800, 55.000], ["M9", 299.200, 45.000], ["M9", 299.200, 50.000], ["M9", 299.200, 55.000], ["M9", 47.200, 95.000], ["M9", 47.200, 100.000], ["M9", 47.200, 105.000], ["M9", 97.600, 95.000], ["M9", 97.600, 100.000], ["M9", 97.600, 105.000], ["M9", 148.000, 95.000], ["M9", 148.000, 100.000], ["M9", 148.000, 105.000], ["M9", 198.400, 95.000], ["M9", 198.400, 100.000], ["M9", 198.400, 105.000], ["M9", 248.800, 95.000], ["M9", 248.800, 100.000], ["M9", 248.800, 105.000], ["M9", 299.200, 95.000], ["M9", 299.200, 100.000], ["M9", 299.200, 105.000], ["M9", 47.200, 145.000], ["M9", 47.200, 150.000], ["M9", 47.200, 155.000], ["M9", 97.600, 145.000], ["M9", 97.600, 150.000], ["M9", 97.600, 155.000], ["M9", 148.000, 145.000], ["M9", 148.000, 150.000], ["M9", 148.000, 155.000], ["M9", 191.200, 145.000], ["M9", 191.200, 150.000], ["M9", 191.200, 155.000], ["M9", 47.200, 195.000], ["M9", 47.200, 200.000], ["M9", 47.200, 205.000], ["M9", 97.600, 195.000], ["M9", 97.600, 200.000], ["M9", 97.600, 205.000], ["M9", 148.000, 195.000], ["M9", 148.000, 200.000], ["M9", 148.000, 205.000], ["M9", 191.200, 195.000], ["M9", 191.200, 200.000], ["M9", 191.200, 205.000], ["M9", 47.200, 245.000], ["M9", 47.200, 250.000], ["M9", 47.200, 255.000], ["M9", 97.600, 245.000], ["M9", 97.600, 250.000], ["M9", 97.600, 255.000], ["M9", 148.000, 245.000], ["M9", 148.000, 250.000], ["M9", 148.000, 255.000], ["M9", 191.200, 245.000], ["M9", 191.200, 250.000], ["M9", 191.200, 255.000], ["M9", 47.200, 295.000], ["M9", 47.200, 300.000], ["M9", 47.200, 305.000], ["M9", 97.600, 295.000], ["M9", 97.600, 300.000], ["M9", 97.600, 305.000], ["M9", 148.000, 295.000], ["M9", 148.000, 300.000], ["M9", 148.000, 305.000], ["M9", 191.200, 295.000], ["M9", 191.200, 300.000], ["M9", 191.200, 305.000], ["M9", 47.200, 345.000], ["M9", 47.200, 350.000], ["M9", 47.200, 355.000], ["M9", 97.600, 345.000], ["M9", 97.600, 350.000], ["M9", 97.600, 355.000], ["M9", 148.000, 345.000], ["M9", 148.000, 350.000], ["M9", 148.000, 355.000], ["M9", 191.200, 345.000], ["M9", 191.200, 350.000], ["M9", 191.200, 355.000], ["M9", 47.200, 395.000], ["M9", 47.200, 400.000], ["M9", 47.200, 405.000], ["M9", 97.600, 395.000], ["M9", 97.600, 400.000], ["M9", 97.600, 405.000], ["M9", 148.000, 395.000], ["M9", 148.000, 400.000], ["M9", 148.000, 405.000], ["M9", 191.200, 395.000], ["M9", 191.200, 400.000], ["M9", 191.200, 405.000], ["M9", 47.200, 445.000], ["M9", 47.200, 450.000], ["M9", 47.200, 455.000], ["M9", 97.600, 445.000], ["M9", 97.600, 450.000], ["M9", 97.600, 455.000], ["M9", 148.000, 445.000], ["M9", 148.000, 450.000], ["M9", 148.000, 455.000], ["M9", 191.200, 445.000], ["M9", 191.200, 450.000], ["M9", 191.200, 455.000], ["M9", 47.200, 495.000], ["M9", 47.200, 500.000], ["M9", 97.600, 495.000], ["M9", 97.600, 500.000], ["M9", 148.000, 495.000], ["M9", 148.000, 500.000], ["M9", 191.200, 495.000], ["M9", 191.200, 500.000]]
