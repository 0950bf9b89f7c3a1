include = "signoff/sre_slice.limits.toml"
design = "designs/sre_slice.json"

# The signed workload is the heavier of line-rate End.DT6 (test=workload) and concurrent MBIST (test=mbist).
# MBIST is: on the third slice layout it read 17.85 mW against 12.25 mW. -D workload=test=workload runs the other.
[vars]
workload = "test=mbist"
layout = "build/sre_slice"

[files]
synth = "build/sre_slice/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sre_slice_mbist.sdc"]

# Port budgets, derived from the top's in the constraints document.
# Percentages are of the period of the port's clock in each mode.

# Clock pins, driven by the top's tree
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Header: the top's 65% plus 67 ps (8%) for the top's port buffer and the wire to the slice pin
[[timing.port]]
name = ["hdr*"]
input_pct = [0.0, 73.0]
output_pct = [0.0, 73.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Results: the top's first result stage sits under the slice and takes half the period for its wire and setup
[[timing.port]]
name = ["res*"]
output_pct = [0.0, 50.0]
load_ff = 4.0

# MBIST: the controller at the west end of the spine takes 60% for its broadcast across the top
[[timing.port]]
name = ["bist*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ring: each hop between nodes keeps 20% of the ring period for the top's wire, and 40% for each node
[[timing.port]]
name = ["ring_in*", "ring_out*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan in: the top's lockup latch launches on the falling edge, half a period late, plus 10% for its wire
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"

# Scan out: as at the top's pins
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]
load_ff = 4.0

# Scan enable and test mode: the top's 40% plus 10% for their broadcast from the top's pins
[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

# Every other port, such as the resets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Benches
# The top's bench sees the ring only at the master, so this one drives the slice's own ring pins.
[[extra_bench]]
top = "sre_slice_ring_tb"
files = ["tests/sre_slice_ring_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets, asserted asynchronously at the pins, each into its own domain's sre_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["mailbox_request"]
reason = "ring node mailbox request into the core through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["mailbox_write", "mailbox_table", "mailbox_address", "mailbox_write_data"]
reason = "mailbox frame held by the ring node from before the request until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["mailbox_acknowledge"]
reason = "mailbox acknowledge back to the ring node through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_data"]
reason = "response held by the table access from before the acknowledge until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.synced", "u_core_reset_sync.delayed"]
modes = ["func", "mbist"]
reason = "core logic reset into the ring node through sre_sync, so ring frames are refused while the core is in reset"

# Constants
[[allow]]
what = "constant_output"
names = ["res_data[50]", "res_data[51]", "res_data[52]"]
reason = "the strip length is the inner header's offset, 40 or 48 plus 8 bytes per SRH unit, so its three low bits are always zero"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while their launching clock is low, at each change of clock along a chain and at its end"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[power]
workload = "$workload"

# Faults
# Sign-off's bench check runs only the design's own bench, and a failing extra bench stops coverage and mutants
# as an error rather than a failed item, so the ring bench is run here through its own target.
[[fault]]
patch = "tests/faults/ring_out_valid_reset.patch"
command = "make ring-bench"
says = "ring_out_valid high in the ring logic's reset"
