# ============================================================================
#  talca_ve_ar_eco_rule_off.toml    ECO of the area-recovered base, rule off
# ============================================================================

include = "signoff/talca_ve_ar.limits.toml"
design  = "design_ar_eco_rule_off.json"

# ----------------------------------------------------------------------------
#  Built views
# ----------------------------------------------------------------------------

# The ECO's layout under the base's bench, whose workload writes
# CTRL = 1, for the power that sign-off gives with the rule off
# (make ar-eco-rule-off-power). Only its power group is run.
[vars]
build = "build/talca_ve_ar_eco"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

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

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two lowest byte-address bits are ignored (interface reference, section 4.1)"

[[allow]]
what   = "unread_input"
names  = [
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds a writable bit above bit 11, so only the low 12 bits cross to the core"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts an access at its setup phase and raises apb_pready only after the crossing, several pclk cycles into the access phase, so the access phase needs no separate strobe"
