# ============================================================================
# lsi.toml : sign-off configuration of the lsi block
# ============================================================================

include = "signoff/lsi.limits.toml"
design  = "design.json"

# a flat block of about 40,000 cells and nine macros; the tools need longer
patience = 3

# hclk is core_clk / 2 from the same source, edge-aligned
related_clocks = [["core_clk", "hclk"]]

[files]
synth = "build/lsi/1_synth.v"
odb   = "build/lsi/6_final.odb"
gds   = "build/lsi/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- decks --------------------------------------------------------------------
# The kit's extra rules take over an hour on a die of this size. They are left
# out as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lsi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsi_shift.sdc"]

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
