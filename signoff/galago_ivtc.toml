include = "signoff/galago_ivtc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/galago_ivtc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/galago_ivtc/base/6_final.odb"
gds = "build/flow/results/sky130hd/galago_ivtc/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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

# Handshake bits between core_clk and ring_clk, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.configured", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core's configured flag"

# Buses held stable by those handshakes
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding", "u_status_sync.holding"]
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
