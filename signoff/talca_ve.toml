# ============================================================================
#  talca_ve.toml    Sign-off configuration of talca_ve
# ============================================================================

include = "signoff/talca_ve.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
#  Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/talca_ve/synth.v"
def   = "build/talca_ve/final.def"
gds   = "build/talca_ve/final.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
#  Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
#  Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asserted at once and released through reset_sync in each domain; the bridge senses rst_n through its own reset_sync in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_q"]
reason = "4-phase request from the bridge in pclk to the csr in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.ack_q"]
reason = "4-phase acknowledge from the csr in clk back to the bridge in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.addr_q", "u_apb_bridge.write_q", "u_apb_bridge.wdata_q"]
reason = "loaded when the request rises and held until it falls; the csr reads them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.rdata_hold_q", "u_csr.error_hold_q"]
reason = "loaded before the acknowledge rises and held until the request falls; the bridge loads them on the synchronized acknowledge"
