# ==============================================================================
# cpf.toml: sign-off configuration of the prefill engine
# ==============================================================================

include = ["signoff/cpf.limits.toml", "signoff/cpf_sources.toml"]
design  = "design.json"

# A saved layout is judged with -D layout=FOLDER
[vars]
layout = "build/cpf"

[files]
synth = "$layout/synth/cpf.v"
def   = "$layout/8_eco.def"
gds   = "$layout/cpf.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized in its own domain and then used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_q", "u_cdc.ack_q", "u_sync_rst.stage2_q"]
reason = "handshake request into the core, its acknowledge and the core reset into the pclk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.transfer_q", "u_cdc.snapshot_q"]
reason = "transfer word held while the request is high, counter snapshot held until the request falls"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[allow]]
what   = "unread_input"
names  = ["look_target[0]", "pstrb[2]", "pstrb[3]", "pwdata[6]", "pwdata[7]", "pwdata[10]",
          "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
          "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
          "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "callee addresses are parcel aligned, and CTRL has no field in bits 7 and 6 and 31 to 10 or in bytes 2 and 3"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on chain steps between pclk and clk registers"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Goals of the block beyond the locked limits
# ------------------------------------------------------------------------------

# Record rate floor of the Design Specification, section 10.2
[[goal]]
figure = "bench_record_rate_pct"
min    = 85.0
