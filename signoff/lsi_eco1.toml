# ============================================================================
# lsi_eco1.toml : sign-off of revision B, the control-port ECO
# ============================================================================

include = "signoff/lsi.limits.toml"
design  = "build/lsi_eco1/design.json"

# a flat block of about 40,000 cells and nine macros; the tools need longer
patience = 3

# hclk is core_clk / 2 from the same source, edge-aligned
related_clocks = [["core_clk", "hclk"]]

# The netlist is proved against the patched RTL's own synthesis.
[files]
synth = "build/lsi_eco1/1_synth.v"
odb   = "build/lsi_eco1/6_final.odb"
gds   = "build/lsi_eco1/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- decks --------------------------------------------------------------------
# The kit's extra rules take over an hour on a die of this size. They are left
# out as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# ---- layout held to release 1.1 ---------------------------------------------------
# The ECO adds its flip-flops and gates in free sites and moves no cell of
# release 1.1. It removes the cells that the patch leaves without a load:
#   _42409_    and4, write_q's next state in release 1.1
#   _57341_    nor3, phase_q[0]'s and write_q's next state
#   _57342_    inverter, phase_q[0]'s next state
#   _57343_    a21oi, phase_q[0]'s next state
#   _57344_    inverter, ready_q's next state
#   place8041  buffer that carried the LAG value check into the response logic
#   place7644  buffer ahead of _57341_
# Their names come from synthesis and placement, which every build of the
# release repeats.
[frozen]
start  = "build/lsi/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_42409_", "_57341_", "_57342_", "_57343_", "_57344_", "place8041", "place7644"]
reason = "revision B is an ECO on the routed database of release 1.1, and the excepted cells are the old response logic that the patch replaces"

# ---- ECO figures, recorded ----------------------------------------------------------
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/lsi_eco1/src/constraints/lsi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/lsi_eco1/src/constraints/lsi_shift.sdc"]

# ---- scan --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, their chains and lockup latches are inserted in the layout, and scan_out is tied low in the RTL"

# ---- structure ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock tree to another"

[[allow]]
what   = "constant_output"
names  = ["tgt0_hburst", "tgt1_hburst", "tgt2_hburst", "tgt0_htrans[0]", "tgt1_htrans[0]", "tgt2_htrans[0]"]
reason = "every beat leaves a target port as NONSEQ SINGLE, so HBURST and HTRANS[0] are constant"

[[allow]]
what   = "unread_input"
names  = ["ctl_htrans[0]"]
reason = "the control port tells NONSEQ and SEQ apart by HTRANS[1] alone"

# ---- timing -------------------------------------------------------------------
# rx_dataN, rx_parN and tx_dataN are timed against the pins (the limits' against
# = "pin"), not from the mean arrival. Their registers sit on short branches
# right after each link's clock mux, apart from the link's deeper tree: the 84
# capture registers to reach the requests within the 1.2 ns rx_clk insertion
# limit, and the 36 transmit flip-flops beside the tx_clkN gate for the
# transmit window of 0.4 ns at the pins. Each link's deeper registers (the
# elastic-buffer entries and pointer synchronizers) reach about 0.6 ns later.
[[timing.offset]]
name   = ["*.u_link_rx.cap_data_reg*", "*.u_link_rx.cap_par_reg*", "*.u_link_tx.tx_data_reg*"]
reason = "registers of the pin-timed link ports, on short branches for the rx_clk insertion limit and the transmit window"

# ---- crossings ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["g_pair[*].u_link_eb.wr_ptr.code_reg", "g_pair[*].u_link_eb.wr_ptr.index_reg",
          "g_pair[*].u_link_eb.rd_ptr.code_reg", "g_pair[*].u_link_eb.rd_ptr.index_reg",
          "g_pair[*].u_link_tx.wr_ptr.code_reg", "g_pair[*].u_link_eb.rd_up_reg",
          "g_pair[*].u_link_eb.overflow_toggle_reg", "g_pair[*].u_link_tx.drift_toggle_reg"]
reason = "Gray pointers, the reader-up level and two event toggles, each into a sync_2ff; synthesis merges some Gray bits with the binary index"

[[crossing]]
scheme = "qualified"
from   = ["g_pair[*].u_link_eb.g_entry[*].word_reg", "g_pair[*].u_link_tx.g_entry[*].word_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hrst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a rst_sync on its own side's clock"
