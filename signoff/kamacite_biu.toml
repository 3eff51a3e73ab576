# ----------------------------------------------------------------------------
# kamacite_biu.toml
# Sign-off configuration of the kamacite_biu level
# ----------------------------------------------------------------------------

include = "signoff/kamacite_biu.limits.toml"
design  = "design.json"

# The bench's runs compile into one C++ function of about 35 MB, which
# Verilator's -Os build takes close to an hour to compile beside the
# coverage and mutant builds, so every time-out is five times the default
patience = 5

# The flow's output folder, another with -D flow_out=...
[vars]
flow_out = "build/flow"

[files]
synth = "$flow_out/1_synth.v"
odb   = "$flow_out/8_final.odb"
gds   = "$flow_out/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract, constraints and timing models, written by make
# handoff from the signed-off layout, equal those built from this one
[[rebuilt]]
committed = "handoff/kamacite_biu.lef"
built     = "build/handoff/kamacite_biu.lef"

[[rebuilt]]
committed = "handoff/kamacite_biu_*.sdc"
built     = "build/handoff/kamacite_biu_*.sdc"

[[rebuilt]]
committed = "handoff/kamacite_biu_*.lib"
built     = "build/handoff/kamacite_biu_*.lib"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fab_req_cmd[2]"]
reason = "the unit issues only commands 0, 1 and 3 (interface specification, table 3.1), so bit 2 is always 0"

[[allow]]
what   = "constant_output"
names  = ["fab_rsp_out_code[1]", "fab_rsp_out_code[2]"]
reason = "configuration answers use only codes 0 and 1 (interface specification, section 2.7); the field is 3 bits wide for the fabric's other agents"

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The stitched chains end on registers of the PLL clocks in these modes, some
# of them FIFO words. This entry comes first so that it takes those ends.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out*"]
reason = "scan data, sampled by the tester only in shift, which these modes leave out"

# ----------------------------------------------------------------------------
# Crossings between core_clk and fab_clk
# ----------------------------------------------------------------------------

# Each pointer synchroniser is cleared synchronously by its own domain's clear.
# The fill FIFO's read side waits after a fabric reset until the fills in it
# are delivered, so its clear also takes the drained flag.
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_fill_fifo.u_wr_gray_sync.first_stage*"]
gated_by = ["core_clear*", "core_active*", "core_peer_clear*", "u_core_side.fill_drained*"]
reason = "Gray-coded write pointer of the fill FIFO, one bit changes per clock, into sync_2ff cleared by the core side's clear once the fill FIFO is drained"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_*_fifo.u_*_gray_sync.first_stage*"]
gated_by = ["core_clear*", "fab_clear*"]
reason = "Gray-coded FIFO pointers, one bit changes per clock, into sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_probe_free_sync.first_stage*"]
gated_by = ["core_own_clear*"]
reason = "probe slot release toggles, one for each of the twelve probe slots, each flipped once per release of its slot, into sync_2ff cleared only in a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_write_free_sync.first_stage*"]
gated_by = ["core_own_clear*"]
reason = "write slot release toggles, one for each of the twenty write slots, each flipped once per release of its slot, into sync_2ff cleared only in a core reset; the core side reads them only after a fabric reset, to tell which forward copies were sent"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_credit_hold_sync.first_stage*"]
reason = "credit hold level from a core_clk register, high while the core side is in reset, flushes or holds pinned lines, into sync_2ff; the fabric side holds its credits while it is high"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_*_crossing_reset.u_peer_*_sync.first_stage*"]
reason = "crossing_reset request, acknowledge and hold levels into sync_2ff; each step of the handshake waits for the level it needs, so none is read as a pulse"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.storage*"]
reason = "FIFO words, read only after the Gray pointer that covers them has been synchronised"

# ----------------------------------------------------------------------------
# scan_clk into the PLL clocks
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_occ_*.u_scan_en_sync.first_stage*"]
reason = "scan_en registered on scan_clk, held for many PLL cycles, into each OCC's sync_2ff"

# In shift the control bits run on scan_clk, the counter on the PLL clock
[[crossing]]
scheme = "qualified"
modes = ["shift"]
from = ["u_occ_*.ctl*", "occ_*_ctl_so*"]
reason = "OCC pulse-count bits, loaded only after the synchronised fall of scan_en"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous resets, each into the two release flops of its reset_sync, whose output is re-timed by two more flops before any other register takes it"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fab_data_in"
text   = ["if (pin_beat) begin"]
reason = "beat 0 of a read comes before its beat 1 (interface specification 4.2), so an accepted beat 1 always finds beat 0 recorded and completes the line in the arm above"
