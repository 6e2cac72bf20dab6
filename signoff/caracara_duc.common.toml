# ---------------------------------------------------------------
# caracara_duc.common.toml
# Sign-off settings shared by the top configurations
# ---------------------------------------------------------------

# a top run takes several times a partition's
patience = 4

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/caracara_duc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caracara_duc.sdc"]

# ---------------------------------------------------------------
# Memories
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties each scan output low"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# Resets: each pin is released through a two-flop synchroniser in every
# domain that it clears; scan mode bypasses them, so the entries hold
# for the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_reset_dsp.stage1", "u_reset_dsp.stage2", "u_reset_dsp_fh.stage1", "u_reset_dsp_fh.stage2",
          "u_reset_dsp_ring.stage1", "u_reset_dsp_ring.stage2"]
modes  = ["func"]
reason = "asynchronous pin, released through a synchroniser in clk_dsp, clk_fh and clk_ring"

[[crossing]]
scheme = "reset"
from   = ["rst_fh_n"]
to     = ["u_reset_fh.stage1", "u_reset_fh.stage2", "u_reset_fh_dsp.stage1", "u_reset_fh_dsp.stage2",
          "u_reset_fh_ring.stage1", "u_reset_fh_ring.stage2"]
modes  = ["func"]
reason = "asynchronous pin, released through a synchroniser in clk_fh, clk_dsp and clk_ring"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_reset_ring.stage1", "u_reset_ring.stage2"]
modes  = ["func"]
reason = "asynchronous pin, released through a synchroniser in clk_ring"

# Toggles with their acknowledges, ring words and Gray counts, one two-flop
# synchroniser per bit
[[crossing]]
scheme = "synchroniser"
from   = ["u_completion_crossing.toggle", "u_index_fh_crossing.toggle", "u_index_ring_crossing.toggle",
          "u_index_fh_crossing.acknowledged.u_sync_seen.async_in",
          "u_index_ring_crossing.acknowledged.u_sync_seen.async_in",
          "u_scheduler.u_enable_sync.g_sync[*].u_sync.async_in", "u_scheduler.u_offset_sync.g_sync[*].u_sync.async_in",
          "u_accepted_crossing.bit_sync[*].u_sync.async_in", "u_muted_crossing.bit_sync[*].u_sync.async_in",
          "u_repeat_crossing.bit_sync[*].u_sync.async_in", "u_truncated_crossing.bit_sync[*].u_sync.async_in",
          "u_window_crossing.bit_sync[*].u_sync.async_in"]
reason = "toggle and acknowledge of each held-data crossing; carrier enables and release offset, each word passed on only once it equals that of the cycle before (Specification, section 5.3); Gray counter bits"

# Held data, taken only after the synchronised toggle shows a new word
[[crossing]]
scheme = "qualified"
from   = ["u_completion_crossing.held", "u_index_fh_crossing.held", "u_index_ring_crossing.held"]
reason = "completion event held while its toggle crosses, since completions come a frame apart; period index held from its send until the acknowledge returns"
