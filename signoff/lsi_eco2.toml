# ============================================================================
# lsi_eco2.toml : sign-off of revision C, the metal-only flag ECO
# ============================================================================

include = "signoff/lsi.limits.toml"
design  = "build/lsi_eco2/design.json"

# a flat block of about 40,000 cells and nine macros; the tools need longer
patience = 3

# hclk is core_clk / 2 from the same source, edge-aligned
related_clocks = [["core_clk", "hclk"]]

# The ECO netlist is proved against the patched RTL's own synthesis.
[files]
synth = "build/lsi_eco2/1_synth.v"
odb   = "build/lsi_eco2/6_final.odb"
gds   = "build/lsi_eco2/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- decks --------------------------------------------------------------------
# The kit's extra rules take over an hour on a die of this size. They are left
# out as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# ---- layout held to release 2.1 ----------------------------------------------
# Revision C rewires spare cells and the revision field in metal. Every cell
# of release 2.1, fill and ties included, keeps its master and place.
[frozen]
start  = "build/lsi/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision C is a metal-only ECO on the routed database of release 2.1"

# ---- ECO figures -------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/lsi_eco2/src/constraints/lsi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/lsi_eco2/src/constraints/lsi_shift.sdc"]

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

# ---- power ------------------------------------------------------------------------
# The goal outside the SRAMs belongs to the base layers and is judged on lsi.
# Revision C changes a few spare cells' wiring, so its figure is recorded here
# beside the limit in all.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"

[[goal]]
figure = "power_mw"
max    = 155.99
