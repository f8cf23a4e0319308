# ============================================================================
# trk_rev2.toml  Sign-off of revision 2, the metal-only ECO
# ============================================================================

include = "signoff/trk.limits.toml"
design  = "build/rev2/design.json"

# Revision 2's RTL, model and bench are release 1.1's with the patches of
# eco/rev2/ (make rev2_source). Equivalence compares the ECO's netlist with
# the patched RTL's synthesis (make rev2_synth).
[files]
synth = "build/rev2/flow/results/1_synth.v"
odb   = "build/rev2/flow/results/6_final.odb"
gds   = "build/rev2/flow/results/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The ECO keeps release 1.1's cells, places, pins and outline, and the
# layers above Metal4 with their vias, so that only the masks of Metal1 to
# Metal4 and Via1 to Via3 change.
[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["placement", "base_layers", "pins", "outline"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
except = ["spare_g*"]
reason = "revision 2 is made in the metal and via layers alone, with spare cells that release 1.1 placed; each spare that it takes is renamed from spare_ to eco_spare_ (a flop to its register's name) and stays where it is, which base_layers holds"

# cells_added and cells_removed compare instance names, and the plan renames
# every spare that it takes (Specification, section 10.6): 45 gates and the
# tie cell to eco_spare_*, and the 3 flops to their registers' names, which
# equivalence pairs by name. Each renamed spare counts once in each figure,
# so both are held to the plan's 46. That no cell is added, removed or moved
# is held by [frozen] placement and base_layers.
[[goal]]
figure = "cells_added"
max    = 46

[[goal]]
figure = "cells_removed"
max    = 46

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets that the plan routes again (Specification, section 10.6): the
# nets whose pins change, the ID select that keeps its wiring less the
# branch to the pin that it loses, and the nets freed from the taken spares'
# pins
[[goal]]
figure = "nets_rerouted"
max    = 145

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The read data faults and the checks at the macro pins reach inside the
# design, which the bench of design.json may not do, so they stand in a bench
# of their own around it.
[[extra_bench]]
top      = "trk_fault_tb"
files    = ["build/rev2/src/model/trk_model.sv", "build/rev2/src/tb/trk_tb.sv", "build/rev2/src/tb/trk_fault_tb.sv"]
plusargs = ["+test=bist"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trk_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/trk_bist.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed abstract and timing models are revision 2's: make rev2_views
# builds them from the ECO's database and make views_commit copies them to
# views/.
[[rebuilt]]
committed = "views/trk.lef"
built     = "build/rev2/flow/views/trk.lef"

[[rebuilt]]
committed = "views/trk_*.lib"
built     = "build/rev2/flow/views/trk_*.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
# Feed points: the five VDD and five VSS taps on TopMetal2, as the power
# grid stage places them (build/flow/reports/power_taps.txt)
sources.VDD = [["TopMetal2", 125.99, 78.04], ["TopMetal2", 2328.25, 78.04], ["TopMetal2", 125.99, 1136.44], ["TopMetal2", 2328.25, 1136.44], ["TopMetal2", 1227.12, 607.24]]
sources.VSS = [["TopMetal2", 125.99, 115.84], ["TopMetal2", 2328.25, 115.84], ["TopMetal2", 125.99, 1174.24], ["TopMetal2", 2328.25, 1174.24], ["TopMetal2", 1227.12, 645.04]]
# Access energy of the buffer macros that the analysis misses. The Liberty
# gives it on A_CLK under when conditions of A_MEN, A_WEN and A_REN, which
# the analysis weighs as if the pins were independent, although A_MEN is
# exactly A_WEN or A_REN. The workload window holds 895 writes (23.47 pJ) and
# 896 reads (19.57 pJ) of each macro in 57,330 ns, 0.672 mW, where the
# analysis gives 0.169 mW.
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.503

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.g_event[*].u_receive.ack", "u_ahb_regs.u_bist_request.req", "u_ahb_regs.u_reg_request.req",
          "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_macro",
          "u_sample_regs.g_event[*].u_send.pending", "u_sample_regs.u_ahb_bist_response.ack",
          "u_sample_regs.u_reg_response.ack", "u_sample_regs.u_tap_bist_response.ack", "u_tap.u_bist_request.req"]
reason = "four-phase request and acknowledge levels, event pending and acknowledge levels, and BIST status levels, each into a two-flop synchronizer; the status bits are read only while they are stable"

[[crossing]]
scheme = "reset"
from   = ["sample_rst_n"]
to     = ["u_sample_reset.stage1", "u_sample_reset.stage2"]
modes  = ["func", "bist"]
reason = "sample_rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hclk_ready", "sample_ready", "tck_ready"]
reason = "each domain's ready level follows its own reset through one flop, and the other domains take it through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.reg_write", "u_ahb_regs.reg_wdata", "u_ahb_regs.reg_addr"]
to     = ["u_sample_regs.access_write", "u_sample_regs.access_wdata", "u_sample_regs.access_addr"]
reason = "held from before the request level rises until the response; loaded when the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_regs.reg_rdata", "u_sample_regs.reg_error"]
to     = ["u_ahb_regs.sample_rdata", "u_ahb_regs.hreadyout", "u_ahb_regs.hresp", "u_ahb_regs.state"]
reason = "held while the acknowledge level is high; used only in the cycle in which the acknowledge synchronizer shows it"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite IDLE and BUSY both get a zero-wait OKAY, so only htrans[1] is needed to find a transfer"

# The spare cells (spare_*) have tied inputs and open outputs, which are none
# of the findings that the check lists, so they have no entry here: an entry
# that matches no finding fails the check.

# ----------------------------------------------------------------------------
# Registers that synthesis merged or renamed
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["set_index[7]", "bist_start", "store_wdata[0]", "store_wdata[1]", "store_wdata[2]", "store_wdata[3]",
             "store_wdata[4]", "store_wdata[5]", "store_wdata[6]",
             "u_mbist.ones_4[14]", "u_mbist.ones_4[15]", "u_mbist.zeros_4[15]",
             "u_equalizer.total_i_s8[14]", "u_equalizer.total_q_s8[14]",
             "u_coef_store.g_macro[3].u_sram.din", "u_delay_buffer.g_macro[0].u_sram.ren",
             "u_delay_buffer.g_expect[1].word[0]", "u_delay_buffer.g_expect[2].word[1]",
             "u_delay_buffer.g_expect[3].word[0]", "u_delay_buffer.g_expect[3].word[1]",
             "u_delay_buffer.expect_3[9]", "u_delay_buffer.expect_3[19]", "u_delay_buffer.expect_3[27]",
             "u_delay_buffer.expect_3[28]", "u_delay_buffer.select_3[0]", "u_delay_buffer.select_3[5]",
             "u_delay_buffer.flight_land"]
reason = "synthesis merges registers whose next states are equal (sign bits that repeat the bit below them, equal bits of the expected addresses and span selects, bits of the BIST pattern words, the write data of the unused store macro) and keeps one of each under another name; the four read-landing flags keep their names but are left unpaired by the register matching, so what they feed rests on the random cycles too"
