# ---------------------------------------------------------------------------
# kkr.toml  Sign-off configuration of the kkr block
# ---------------------------------------------------------------------------

# The IR-drop check's feed points under the chip's bumps come from make bumps.
# The speed grade's file holds its modes, with the core period that the
# functional SDC reads, and its name and goals: signoff run signoff/kkr.toml
# -D grade=1g2 signs off the 1.2 GHz grade, and the default the 1.0 GHz one.
include = ["signoff/kkr.limits.toml", "signoff/kkr.bumps.toml", "signoff/kkr.grade_$grade.toml"]
design  = "design.json"

[vars]
grade = "1g0"

[files]
synth = "build/$grade/flow/synth/kkr.v"
def   = "build/$grade/flow/final.def"
gds   = "build/$grade/flow/final.gds"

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

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# Each grade's abstract, timing models and SDC views are committed under
# views/GRADE by make views-commit, and must equal the ones just built.
[[rebuilt]]
committed = "views/$grade/kkr.lef"
built     = "build/$grade/flow/views/kkr.lef"

[[rebuilt]]
committed = "views/$grade/kkr_func_SS.lib"
built     = "build/$grade/flow/views/kkr_func_SS.lib"

[[rebuilt]]
committed = "views/$grade/kkr_func_FF.lib"
built     = "build/$grade/flow/views/kkr_func_FF.lib"

[[rebuilt]]
committed = "views/$grade/kkr_shift_SS.lib"
built     = "build/$grade/flow/views/kkr_shift_SS.lib"

[[rebuilt]]
committed = "views/$grade/kkr_shift_FF.lib"
built     = "build/$grade/flow/views/kkr_shift_FF.lib"

[[rebuilt]]
committed = "views/$grade/kkr_func_SS.sdc"
built     = "build/$grade/flow/views/kkr_func_SS.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_func_FF.sdc"
built     = "build/$grade/flow/views/kkr_func_FF.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_shift_SS.sdc"
built     = "build/$grade/flow/views/kkr_shift_SS.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_shift_FF.sdc"
built     = "build/$grade/flow/views/kkr_shift_FF.sdc"
