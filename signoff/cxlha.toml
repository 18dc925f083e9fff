# -----------------------------------------------------------------------------
# cxlha.toml : sign-off configuration of the cxlha level
# -----------------------------------------------------------------------------

include  = ["signoff/cxlha.limits.toml", "signoff/cxlha_bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/synth/cxlha.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/cxlha_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/cxlha_shift.sdc"]

# ---------------------------------------------------------------- memories

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "cxlha_reset_sync"
text   = ["test_mode ? rst_n_pin : stable"]
reason = "the pin bypass serves scan test; the bench raises test_mode only to reach the clock gates' test pins in test=reset_clk, and [[inserted]] holds it at 0"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["h2d_req_opcode[2]"]
reason = "The snoop opcodes SnpData, SnpInv and SnpCur are 001, 010 and 011, which leave bit 2 at 0."

[[allow]]
what   = "constant_output"
names  = ["h2d_req_uqid[5]", "h2d_req_uqid[7]", "h2d_req_uqid[8]",
          "h2d_req_uqid[9]", "h2d_req_uqid[10]", "h2d_req_uqid[11]"]
reason = "A snoop's UQID is 0x040 plus its entry in the 32-entry snoop tracker, which holds bits 11 to 5 at 0000010. Bit 6 is a flop that loads 1, since it has no reset."

[[allow]]
what   = "constant_output"
names  = ["h2d_rsp_data[6]", "h2d_rsp_data[7]", "h2d_rsp_data[8]",
          "h2d_rsp_data[9]", "h2d_rsp_data[10]", "h2d_rsp_data[11]"]
reason = "The field carries a GO state in bits 3 to 0 or a write-pull UQID below TRACKER_DEPTH (at most 64), and bits 11 to 6 are 0 in both."

[[allow]]
what   = "constant_output"
names  = ["h2d_rsp_opcode[1]"]
reason = "Bit 1 is 0 in GO, GO_WritePull and GO_WritePull_Drop (0100, 0101 and 1000)."

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "The registers are 32-bit words at ahb_haddr[11:2] and only word accesses are taken, so the byte offset is ignored."

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "Only ahb_htrans[1] is decoded, because NONSEQ and SEQ both start an access and IDLE and BUSY both get a zero-wait OKAY."

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]",  "ahb_hwdata[3]",  "ahb_hwdata[4]",  "ahb_hwdata[5]",  "ahb_hwdata[6]",
          "ahb_hwdata[7]",  "ahb_hwdata[8]",  "ahb_hwdata[9]",  "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Only CTRL bits 1 and 0 store write data, and a write of any value clears a counter."

# ---------------------------------------------------------------- crossings

# handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["bridge_req_reg"]
reason = "The AHB request level enters the clk domain through the two-flop synchronizer u_regs.u_req_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["regs_ack_reg"]
reason = "The register acknowledge level returns to hclk through the two-flop synchronizer u_bridge.u_ack_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["clk_in_reset_reg"]
reason = "The clk domain's reset status reaches hclk through the two-flop synchronizer u_bridge.u_clk_reset_sync."

# data held under the levels
[[crossing]]
scheme   = "qualified"
from     = ["bridge_write_reg", "bridge_addr[*]_reg", "bridge_wdata[*]_reg"]
gated_by = ["u_regs.req_sync_reg"]
reason   = "The bridge loads direction, address and write data with the rising request and changes them only after the synchronized acknowledge has fallen, and every clk capture (CTRL, read data, counter clears, the counter clock gate) is enabled through the synchronized request. They leave at the same hclk edge as the request, so the one-period bound of the SDC is what makes them settle before that enable rises."

[[crossing]]
scheme   = "qualified"
from     = ["regs_rdata[*]_reg"]
gated_by = ["u_bridge.ack_sync_reg"]
reason   = "Read data is loaded at the edge that raises the acknowledge and held until the next access, which needs a new request, and ahb_hrdata loads it only in PHASE_WAIT with the synchronized acknowledge high."

# reset pins
# Functional mode only, because in shift test_mode bypasses both synchronizers
# and the pins are timed as tester inputs.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.meta_reg", "u_rst_sync.stable_reg"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the clear pins of the two stages of the clk domain's reset synchronizer, so the domain enters reset at the pin and leaves it two edges after the pin rises."

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["u_hrst_sync.meta_reg", "u_hrst_sync.stable_reg", "u_bridge.reset_take[0]_reg", "u_bridge.reset_take[1]_reg"]
modes  = ["func"]
reason = "hrst_n is asynchronous at the pin and reaches only clear pins: those of the two stages of the hclk domain's reset synchronizer, so the domain enters reset at the pin and leaves it two edges after the pin rises, and those of the AHB bridge's record of address phases taken in reset, whose input is 0 until a master out of reset starts an access, an edge after the pin rises."

# ---------------------------------------------------------------- hand-off views
# make views writes them and make views-update copies them into views/.

[[rebuilt]]
committed = "views/cxlha.lef"
built     = "build/pnr/views/cxlha.lef"

[[rebuilt]]
committed = "views/cxlha_*.lib"
built     = "build/pnr/views/cxlha_*.lib"
