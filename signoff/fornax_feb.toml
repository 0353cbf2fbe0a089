include = ["signoff/fornax_feb.limits.toml", "signoff/fornax_feb_power.toml"]
design = "designs/fornax_feb.json"

# the workload power of the top with its four lanes and clock gates (release 1.1): release 1.0
# measured 133.96 mW, of which 89 mW in flip-flops and clock trees; the goal takes about 40% of that off
[[goal]]
figure = "power_mw"
max = 100.0

[files]
synth = "build/fornax_feb/synth/fornax_feb.v"
def = "build/fornax_feb/final/fornax_feb.def"
gds = "build/fornax_feb/final/fornax_feb.gds"

[[mode]]
name = "func"
sdc = ["constraints/fornax_feb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fornax_feb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fornax_feb_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fornax_feb_mbist.sdc"]

# the kit's extra rules run flat, one deck to a core, and took over 80 minutes a deck on this
# 9.8 mm2 die (over two hours in all); as at a release of over 10,000 cells, the whole run leaves
# them out, and a DRC run of its own with them stands in runs/ (make drc-extra-top)
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/feb_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/feb_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "feb_lane"
lef = "build/feb_lane/views/feb_lane.lef"
gds = "build/feb_lane/final/feb_lane.gds"
lib = { slow = "build/feb_lane/views/feb_lane_slow.lib", typical = "build/feb_lane/views/feb_lane_typ.lib", fast = "build/feb_lane/views/feb_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.reg_req", "u_core_regs.reg_ack", "u_core_regs.req_armed", "u_tap.bist_req", "u_mbist.bist_ack", "u_mbist.bist_run", "u_mbist.bist_refused"]
reason = "four-phase requests and acknowledges of the register port (hclk and clk) and of the memory bist (tck and clk), with the core's ready, run and refusal flags that the port and the tap follow in place of the core reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.reg_addr", "u_ahb_port.reg_write", "u_ahb_port.reg_wdata"]
reason = "held from before the request rises until its acknowledge is seen; the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata"]
reason = "held with the acknowledge; the bus side loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_background"]
reason = "held while the bist request is up; the core captures it when a run starts on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.lane_fail", "u_mbist.ring_fail"]
reason = "the bist result is held stable with the acknowledge; the tap loads it only after the synchronized acknowledge"

# resets
# hresetn is not listed, because the bus releases it on a rising hclk edge and the constraints time
# it as an hclk input, so the register port's registers take it directly
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func", "mbist"]
reason = "asserted at any time and released through the core's two-flop reset synchronizer, which is all that it reaches; the register port and the tap see the core's reset only through the core's synchronized flags"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the core's reset synchronizer, so that the tester drives the reset directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the tap registers take trst_n directly, so that the controller moves on the first tck edge after its release; tms is held high while trst_n rises, so the release itself changes no state"

# inputs that the function does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the block decodes haddr[7:2] alone"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "hmastlock"]
reason = "htrans[1] alone tells a transfer from an idle or busy cycle, and the block does not use hburst, hprot or hmastlock"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies in these bits"

[[coverage.exclude]]
module = "feb_sine_rom"
reason = "table entries whose index is odd but not 1 mod 8 are never addressed: the chirp's phase n*n + 512*n is 0 mod 4 for even n and 1 mod 8 for odd n, and every twiddle phase is even; the entries that are addressed are checked through the estimates, which match the model bit for bit"

# the faults of the TAP and the claim table's expiry that the bench and unit benches were written to
# catch, each planted again; the fourth, rst_n setting flags of other domains, is the crossing
# entry for rst_n above
[[fault]]
name = "tap_assertion_history"
patch = "tests/cases/faults/tap_assertion_history.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "tap_core_reset_view"
patch = "tests/cases/faults/tap_core_reset_view.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "claim_sweep_one_entry"
patch = "tests/cases/faults/claim_sweep_one_entry.patch"
command = "sh tests/unit/top/run.sh"
says = "F's start window refused"
