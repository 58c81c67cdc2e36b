# ---------------------------------------------------------------------------
# kkr.common.toml  Macros, scan, crossings and structure of kkr
# ---------------------------------------------------------------------------

# Shared by the base configuration and by each change made on its layout.

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain flops after the power grid and are stitched into eight chains after global placement; scan_en low is functional mode, and the RTL ties scan_out low."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request*"]
reason = "APB request into clk through u_apb.u_sync_request, a two-stage kkr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge*", "u_apb.core_ready*"]
reason = "Acknowledge and core reset state into pclk through u_sync_acknowledge and u_sync_core_ready"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_level*"]
reason = "Interrupt level into pclk through u_apb.u_sync_irq, whose second stage drives irq"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_*"]
to     = ["u_apb.captured_*"]
reason = "Address, write data and direction are held in pclk while the request is up and captured in clk only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_*"]
reason = "Read data and error are held in clk until the acknowledge is up and read in pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Asynchronous reset inputs, each released through a two-stage kkr_rst_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every APB transfer moves a whole word, so the interface ignores the byte address bits 1 and 0"
