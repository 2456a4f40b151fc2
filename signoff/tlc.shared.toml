# Transmit leakage canceller sign-off settings of every database

[[mode]]
name = "func"
sdc = ["constraints/tlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after placement, and test_mode selects scan_clk on every tree"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through one synchronizer per domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass rst_n straight through, and rst_n is held during shift"

# Divider timing in zero-delay simulation
[[mutants.keep]]
module = "clock_divider"
reason = "its count updates with a blocking assignment so that the divided clocks rise before any root register takes its new value, as in silicon; read without that, the divided domains capture the root's next value"

# Scan ports in shift, budgets of the interface description
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Restart-slot updates, a bench run beyond the twelve that design.json may list
[[extra_bench]]
top = "tlc_tb"
files = ["tb/tlc_tb.sv"]
plusargs = ["+test=restarts"]
