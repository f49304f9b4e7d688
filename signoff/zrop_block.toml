# ============================================================================
# zrop_block.toml  Sign-off settings shared by both grades of zrop
# ============================================================================

# Every tool's time-out is taken three times, for 100,000 cells.
patience = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis; scan_en is 0 in the functional mode"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Register handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
to     = ["u_settings.u_request_sync.stage1_q"]
reason = "Request level of the four-phase register handshake, two stages on clk (ZROP specification, section 8.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.done_level"]
to     = ["u_reg_port.u_done_sync.stage1_q"]
reason = "Done level of the four-phase register handshake, two stages on reg_clk (ZROP specification, section 8.3)"

# Reset inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_q"]
modes  = ["func"]
reason = "Asynchronous core reset, used only after two stages on clk (ZROP specification, section 8.4)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_port.u_reset_sync.stage1_q"]
modes  = ["func"]
reason = "Asynchronous register-port reset, used only after two stages on reg_clk (ZROP specification, section 8.4)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_settings.u_reset_sync.stage1_q"]
modes  = ["func"]
reason = "Asynchronous register-port reset, used on clk only after two stages there, as deep as the core reset's (ZROP specification, sections 8.3 and 8.4)"

# Held words
[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
to       = ["u_settings.access_write", "u_settings.access_address", "u_settings.access_wdata"]
gated_by = ["u_settings.u_request_sync.stage2_q"]
reason   = "Captured with the rising request level and held while it is 1, and taken on clk only when the synchronized request is 1 (ZROP specification, section 8.3)"

[[crossing]]
scheme   = "qualified"
from     = ["u_settings.done_rdata"]
to       = ["u_reg_port.reg_rdata"]
gated_by = ["u_reg_port.u_done_sync.stage2_q"]
reason   = "Read data is held while the done level is 1, and taken on reg_clk only when the synchronized done is 1 (ZROP specification, section 8.3)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Register port bits with no use
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "Address bits 1:0 are ignored, because every register is 32 bits wide (ZROP interface, section 5.2)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]",  "reg_wdata[5]",  "reg_wdata[6]",  "reg_wdata[7]",
          "reg_wdata[8]",  "reg_wdata[9]",  "reg_wdata[10]", "reg_wdata[11]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
          "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No register has a writable bit above bit 3, so write data bits 31:4 are not carried (ZROP specification, section 8.3)"

# Scan lockup latch
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "Lockup latch behind the reg_clk flops at the head of scan chain 0, holding their last bit for the clk flops in shift (ZROP specification, section 9)"
