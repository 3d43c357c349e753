include = "signoff/galago_ivtc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/galago_ivtc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/galago_ivtc/base/6_final.odb"
gds = "build/flow/results/sky130hd/galago_ivtc/base/6_final.gds"

# The layout was made with run-time LEF copies that add ANTENNAGATEAREA to
# every input pin, so that the flow repairs antennas on the nets into the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130hd/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/sky130hd/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views limit address and mask slew to 0.04 ns, which no driver meets
# at the slow corner. These pins are held to the SDC's max transition instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "SRAM Liberty pin limit of 0.04 ns, below any slow-corner driver"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement: functional mode holds the test inputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are connected by the scan step after global placement"

# The stream carries 10-bit luma and the analysis uses its upper eight bits
# (the specification's 8-bit reduction drops the two LSBs of each sample)
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[20]", "s_axis_tdata[21]"]
reason = "the two LSBs of each of the three 10-bit luma samples are dropped by the 8-bit reduction"

# Handshake bits between core_clk and ring_clk, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.configured", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core's configured flag"

# Buses held stable by those handshakes. Synthesis names the status holding
# register after the ring_status output that it drives.
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding", "u_status_sync.ring_status"]
reason = "holding registers loaded only while the transfer is idle and read only while the synchronized request is high"

# Both resets are asynchronous inputs into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync"

# In shift the synchronizers are bypassed so that the tester drives the resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the raw reset in reset_sync; the tester holds it static during shift"

# Power over the workload's full-load window. The feed points are the west and
# east ends of the met5 straps, where the encoder's grid joins the block
# (written by scripts/power_sources.tcl from the placed database).
[power]
mode = "func"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VPWR = [["met5", 11.12, 1814.24], ["met5", 2713.00, 1814.24], ["met5", 11.12, 1787.04], ["met5", 2713.00, 1787.04], ["met5", 11.12, 1759.84], ["met5", 2713.00, 1759.84], ["met5", 11.12, 1732.64], ["met5", 2713.00, 1732.64], ["met5", 11.12, 1705.44], ["met5", 2713.00, 1705.44], ["met5", 11.12, 1678.24], ["met5", 2713.00, 1678.24], ["met5", 11.12, 1651.04], ["met5", 2713.00, 1651.04], ["met5", 11.12, 1623.84], ["met5", 2713.00, 1623.84], ["met5", 11.12, 1596.64], ["met5", 2713.00, 1596.64], ["met5", 11.12, 1569.44], ["met5", 2713.00, 1569.44], ["met5", 11.12, 1542.24], ["met5", 2713.00, 1542.24], ["met5", 11.12, 1515.04], ["met5", 2713.00, 1515.04], ["met5", 11.12, 1487.84], ["met5", 2713.00, 1487.84], ["met5", 11.12, 1460.64], ["met5", 2713.00, 1460.64], ["met5", 11.12, 1433.44], ["met5", 2713.00, 1433.44], ["met5", 11.12, 1406.24], ["met5", 2713.00, 1406.24], ["met5", 11.12, 1379.04], ["met5", 2713.00, 1379.04], ["met5", 11.12, 1351.84], ["met5", 2713.00, 1351.84], ["met5", 11.12, 1324.64], ["met5", 2713.00, 1324.64], ["met5", 11.12, 1297.44], ["met5", 2713.00, 1297.44], ["met5", 11.12, 1270.24], ["met5", 2713.00, 1270.24], ["met5", 11.12, 1243.04], ["met5", 2713.00, 1243.04], ["met5", 11.12, 1215.84], ["met5", 2713.00, 1215.84], ["met5", 11.12, 1188.64], ["met5", 2713.00, 1188.64], ["met5", 11.12, 1161.44], ["met5", 2713.00, 1161.44], ["met5", 11.12, 1134.24], ["met5", 2713.00, 1134.24], ["met5", 11.12, 1107.04], ["met5", 2713.00, 1107.04], ["met5", 11.12, 1079.84], ["met5", 2713.00, 1079.84], ["met5", 11.12, 1052.64], ["met5", 2713.00, 1052.64], ["met5", 11.12, 1025.44], ["met5", 2713.00, 1025.44], ["met5", 11.12, 998.24], ["met5", 2713.00, 998.24], ["met5", 11.12, 971.04], ["met5", 2713.00, 971.04], ["met5", 11.12, 943.84], ["met5", 2713.00, 943.84], ["met5", 11.12, 916.64], ["met5", 2713.00, 916.64], ["met5", 11.12, 889.44], ["met5", 2713.00, 889.44], ["met5", 11.12, 862.24], ["met5", 2713.00, 862.24], ["met5", 11.12, 835.04], ["met5", 2713.00, 835.04], ["met5", 11.12, 807.84], ["met5", 2713.00, 807.84], ["met5", 11.12, 780.64], ["met5", 2713.00, 780.64], ["met5", 11.12, 753.44], ["met5", 2713.00, 753.44], ["met5", 11.12, 726.24], ["met5", 2713.00, 726.24], ["met5", 11.12, 699.04], ["met5", 2713.00, 699.04], ["met5", 11.12, 671.84], ["met5", 2713.00, 671.84], ["met5", 11.12, 644.64], ["met5", 2713.00, 644.64], ["met5", 11.12, 617.44], ["met5", 2713.00, 617.44], ["met5", 11.12, 590.24], ["met5", 2713.00, 590.24], ["met5", 11.12, 563.04], ["met5", 2713.00, 563.04], ["met5", 11.12, 535.84], ["met5", 2713.00, 535.84], ["met5", 11.12, 508.64], ["met5", 2713.00, 508.64], ["met5", 11.12, 481.44], ["met5", 2713.00, 481.44], ["met5", 11.12, 454.24], ["met5", 2713.00, 454.24], ["met5", 11.12, 427.04], ["met5", 2713.00, 427.04], ["met5", 11.12, 399.84], ["met5", 2713.00, 399.84], ["met5", 11.12, 372.64], ["met5", 2713.00, 372.64], ["met5", 11.12, 345.44], ["met5", 2713.00, 345.44], ["met5", 11.12, 318.24], ["met5", 2713.00, 318.24], ["met5", 11.12, 291.04], ["met5", 2713.00, 291.04], ["met5", 11.12, 263.84], ["met5", 2713.00, 263.84], ["met5", 11.12, 236.64], ["met5", 2713.00, 236.64], ["met5", 11.12, 209.44], ["met5", 2713.00, 209.44], ["met5", 11.12, 182.24], ["met5", 2713.00, 182.24], ["met5", 11.12, 155.04], ["met5", 2713.00, 155.04], ["met5", 11.12, 127.84], ["met5", 2713.00, 127.84], ["met5", 11.12, 100.64], ["met5", 2713.00, 100.64], ["met5", 11.12, 73.44], ["met5", 2713.00, 73.44], ["met5", 11.12, 46.24], ["met5", 2713.00, 46.24]]
sources.VGND = [["met5", 11.12, 1800.64], ["met5", 2713.00, 1800.64], ["met5", 11.12, 1773.44], ["met5", 2713.00, 1773.44], ["met5", 11.12, 1746.24], ["met5", 2713.00, 1746.24], ["met5", 11.12, 1719.04], ["met5", 2713.00, 1719.04], ["met5", 11.12, 1691.84], ["met5", 2713.00, 1691.84], ["met5", 11.12, 1664.64], ["met5", 2713.00, 1664.64], ["met5", 11.12, 1637.44], ["met5", 2713.00, 1637.44], ["met5", 11.12, 1610.24], ["met5", 2713.00, 1610.24], ["met5", 11.12, 1583.04], ["met5", 2713.00, 1583.04], ["met5", 11.12, 1555.84], ["met5", 2713.00, 1555.84], ["met5", 11.12, 1528.64], ["met5", 2713.00, 1528.64], ["met5", 11.12, 1501.44], ["met5", 2713.00, 1501.44], ["met5", 11.12, 1474.24], ["met5", 2713.00, 1474.24], ["met5", 11.12, 1447.04], ["met5", 2713.00, 1447.04], ["met5", 11.12, 1419.84], ["met5", 2713.00, 1419.84], ["met5", 11.12, 1392.64], ["met5", 2713.00, 1392.64], ["met5", 11.12, 1365.44], ["met5", 2713.00, 1365.44], ["met5", 11.12, 1338.24], ["met5", 2713.00, 1338.24], ["met5", 11.12, 1311.04], ["met5", 2713.00, 1311.04], ["met5", 11.12, 1283.84], ["met5", 2713.00, 1283.84], ["met5", 11.12, 1256.64], ["met5", 2713.00, 1256.64], ["met5", 11.12, 1229.44], ["met5", 2713.00, 1229.44], ["met5", 11.12, 1202.24], ["met5", 2713.00, 1202.24], ["met5", 11.12, 1175.04], ["met5", 2713.00, 1175.04], ["met5", 11.12, 1147.84], ["met5", 2713.00, 1147.84], ["met5", 11.12, 1120.64], ["met5", 2713.00, 1120.64], ["met5", 11.12, 1093.44], ["met5", 2713.00, 1093.44], ["met5", 11.12, 1066.24], ["met5", 2713.00, 1066.24], ["met5", 11.12, 1039.04], ["met5", 2713.00, 1039.04], ["met5", 11.12, 1011.84], ["met5", 2713.00, 1011.84], ["met5", 11.12, 984.64], ["met5", 2713.00, 984.64], ["met5", 11.12, 957.44], ["met5", 2713.00, 957.44], ["met5", 11.12, 930.24], ["met5", 2713.00, 930.24], ["met5", 11.12, 903.04], ["met5", 2713.00, 903.04], ["met5", 11.12, 875.84], ["met5", 2713.00, 875.84], ["met5", 11.12, 848.64], ["met5", 2713.00, 848.64], ["met5", 11.12, 821.44], ["met5", 2713.00, 821.44], ["met5", 11.12, 794.24], ["met5", 2713.00, 794.24], ["met5", 11.12, 767.04], ["met5", 2713.00, 767.04], ["met5", 11.12, 739.84], ["met5", 2713.00, 739.84], ["met5", 11.12, 712.64], ["met5", 2713.00, 712.64], ["met5", 11.12, 685.44], ["met5", 2713.00, 685.44], ["met5", 11.12, 658.24], ["met5", 2713.00, 658.24], ["met5", 11.12, 631.04], ["met5", 2713.00, 631.04], ["met5", 11.12, 603.84], ["met5", 2713.00, 603.84], ["met5", 11.12, 576.64], ["met5", 2713.00, 576.64], ["met5", 11.12, 549.44], ["met5", 2713.00, 549.44], ["met5", 11.12, 522.24], ["met5", 2713.00, 522.24], ["met5", 11.12, 495.04], ["met5", 2713.00, 495.04], ["met5", 11.12, 467.84], ["met5", 2713.00, 467.84], ["met5", 11.12, 440.64], ["met5", 2713.00, 440.64], ["met5", 11.12, 413.44], ["met5", 2713.00, 413.44], ["met5", 11.12, 386.24], ["met5", 2713.00, 386.24], ["met5", 11.12, 359.04], ["met5", 2713.00, 359.04], ["met5", 11.12, 331.84], ["met5", 2713.00, 331.84], ["met5", 11.12, 304.64], ["met5", 2713.00, 304.64], ["met5", 11.12, 277.44], ["met5", 2713.00, 277.44], ["met5", 11.12, 250.24], ["met5", 2713.00, 250.24], ["met5", 11.12, 223.04], ["met5", 2713.00, 223.04], ["met5", 11.12, 195.84], ["met5", 2713.00, 195.84], ["met5", 11.12, 168.64], ["met5", 2713.00, 168.64], ["met5", 11.12, 141.44], ["met5", 2713.00, 141.44], ["met5", 11.12, 114.24], ["met5", 2713.00, 114.24], ["met5", 11.12, 87.04], ["met5", 2713.00, 87.04], ["met5", 11.12, 59.84], ["met5", 2713.00, 59.84], ["met5", 11.12, 32.64], ["met5", 2713.00, 32.64]]
