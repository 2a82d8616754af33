# ==========================================================================
# sru.toml : sign-off configuration of sru
# ==========================================================================

include = "signoff/sru.limits.toml"
design  = "design.json"

# An earlier database can stand in for the routed one, for example
# -D layout=build/flow/4_place.odb with --only crossings.
[vars]
layout = "build/flow/6_final.odb"

[files]
synth = "build/flow/1_synth.v"
odb   = "$layout"
gds   = "build/flow/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Test ports in functional mode
# ==========================================================================

# The specification budgets the test ports in shift only. In functional
# mode they take the budget of their neighbours: chain 8 that of the APB
# port on pclk, chains 0 to 7 that of the input stream on clk.
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# ==========================================================================
# Macros
# ==========================================================================

# The kit's models OR a write into the stored word, so every macro is
# simulated with the project's own model, in which a write replaces it.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.v"]

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously into sru_rst_sync on clk and released through its two stages"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "asserted asynchronously into sru_rst_sync on pclk and released through its two stages"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode passes each reset straight through its synchronizer, and the tester holds both resets during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_rst_core.stage4"]
reason = "four-phase request and acknowledge of register accesses, and the core reset state seen from pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.access_addr", "u_cdc.access_write", "u_cdc.access_wdata",
          "u_cdc.response_rdata", "u_cdc.response_error"]
reason = "held while the request or the acknowledge is high, and sampled only after its synchronized edge"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"
