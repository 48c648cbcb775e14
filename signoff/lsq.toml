include = ["signoff/lsq.limits.toml", "signoff/lsq_bumps.toml"]
design = "design.json"
patience = 3

# The database under judgement, the one after the threshold-voltage ECO (make swap). The flow's own
# final database is named with -D stage=6_final, and an earlier stage with -D stage=5_1_grt for the
# checks of the netlist alone.
[vars]
stage = "swap/6_final"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsq_shift.sdc"]

# The macro has one typical view. Its run-time copy drops the clock-edge energy, so that the 2.0 mW
# of power.macro_mw is not charged twice.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { slow = "build/flow/objects/fakeregfile_64x64.lib", typical = "build/flow/objects/fakeregfile_64x64.lib", fast = "build/flow/objects/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_toggle"]
to = ["u_mbist.u_start_sync.first_stage"]
gated_by = ["u_mbist.u_reset_sync.second_stage"]
reason = "MBIST start request, a level toggled on tap_tck once per Update-DR"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy"]
to = ["u_tap.u_busy_sync.first_stage"]
reason = "MBIST busy flag into the TAP, which qualifies the status capture"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done", "u_mbist.refused", "u_mbist.fail*"]
to = ["u_tap.dr_shift*"]
reason = "MBIST status is held while busy and captured only while the synchronised busy is low"

[[crossing]]
scheme = "reset"
from = ["u_tap.test_reset_n"]
to = ["u_mbist.u_reset_sync.*"]
modes = ["func"]
reason = "TRST, held in a tap_tck flop, clears the MBIST engine's reset synchroniser at once and is released after two clk edges"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.*"]
reason = "TRST clears the TAP at once and is released while TMS is high, so Test-Logic-Reset holds whichever tap_tck edge comes first"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["shift"]
reason = "with scan_mode high the MBIST engine reset comes straight from the port, since its synchroniser is not scanned"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]",
  "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "the register map reads only data bits 1:0 and strobe bit 0 (CTRL), so the other data and strobe bits are unread, and protection is not checked"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is constant, and bit 1 carries SLVERR"
