# ============================================================================
# ame_leakage.toml  Sign-off configuration of the leakage recovery ECO
# ============================================================================

include = "signoff/ame_leakage.limits.toml"
design  = "design.json"
patience = 3

# A run on another build folder takes -D build=FOLDER
[vars]
build = "build/ame"

[files]
synth = "$build/1_synth.v"
odb   = "$build/leakage/6_leakage.odb"
gds   = "$build/leakage/6_leakage.gds"

# ----------------------------------------------------------------------------
# Signed-off database
# ----------------------------------------------------------------------------

# Vt swaps only, each to a cell of the same footprint and pins, so no wire and
# no placement changes
[frozen]
start = "$build/6_final.odb"
keep  = ["logic", "pins", "outline", "placement"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
modes  = ["func"]
reason = "the core reset state reaches STATUS[1] through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.acknowledge", "u_config_crossing.commit_request",
          "u_config_crossing.status_acknowledge", "u_config_crossing.status_request",
          "u_config_crossing.core_flush_flag", "u_config_crossing.u_core_flush_sync.second_stage",
          "u_config_crossing.fabric_flush_flag", "u_config_crossing.u_fabric_flush_sync.second_stage"]
reason = "four-phase handshakes of the commit and status transfers, and the flag and echo of each reset flush, two flops each way"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.commit_config"]
to     = ["u_config_crossing.staging_config"]
reason = "the commit register is held while the request is high, and the staging load follows the synchronized request once the core reset flush has ended; after hresetn a commit write loads it no sooner than 4 ns after the reset edge, and the clk side takes its last load for an aborted request within 2.7 ns of that edge (two clk edges and the 0.889 ns crossing bound)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.status_hold"]
to     = ["u_config_crossing.status_sync"]
reason = "the status register is held while the request is high and during the core reset flush, and the hclk load follows the synchronized request once the fabric reset flush has ended"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "motion_last", "pixel_last",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15, SEQ and NONSEQ transfers are taken alike, and beat counts end each stream part"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
