# ==============================================================================
# aplite_slot.shared.toml : the slot's sign-off settings that both speed grades
# share
# ==============================================================================
# Included by aplite_slot.toml (150 MHz), aplite_slot_166.toml (166 MHz) and
# the metal-only change's configurations of both grades,
# which add the grade's limits, design description and modes.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bank SRAMs are not in the slot, but the cluster RTL around it in the
# testbench instantiates them
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Floor for every port in every mode
[[timing.port]]
name       = "*"
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Transport registers in the top drive every input and capture every output
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name     = "op_*"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name     = "ld_*"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "sat_flag"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Bit 30 of the slot operation is reserved, and the load's pointer set and
# update (bits 46 to 44) act in the cluster's address generators only
[[allow]]
what   = "unread_input"
names  = ["op_word[30]", "op_word[44]", "op_word[45]", "op_word[46]"]
reason = "reserved bit 30, and the load pointer set and update fields that the cluster's address generators decode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after the floorplan"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The slot is exercised in place by the cluster testbench's workload
[power]
workload = "test=workload"
from_ns  = "fir_start_ns"
to_ns    = "fir_end_ns"
