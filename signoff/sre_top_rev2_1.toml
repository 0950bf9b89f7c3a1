include = ["signoff/sre_top.limits.toml", "signoff/sre_top_bumps.toml"]
design = "designs/sre_top_rev2_1.json"

# The signed workload is the heavier of line-rate End.DT6 (test=workload) and concurrent MBIST (test=mbist).
# MBIST is, since each slice draws 17.85 mW in it against 12.25 mW (third slice layout). The top counts each
# slice with the power of the slice's recorded run, so the slice's record must be of the same workload.
# -D workload=test=workload runs the other.
[vars]
workload = "test=mbist"
layout = "build/sre_top_rev2_1"
# Empty: the slice's newest whole run on the same GDS, as the signed run needs. A run of the other workload
# must name that workload's slice report here, because signoff prefers a whole run to a partial one.
slice_report = ""

# The layout of metal revision 2.1, proved against the changed RTL's synthesis
[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sre_top_mbist.sdc"]

# Macros
# Metal revision 2.1 changes no cell or wire of the top, whose database is release 1.5's byte for byte, so the top
# is held to release 1.4's base as revision 2 is: base layers, ports, pins, outline, clock tree and the layers above
# M4, with revision 2's edits on M1 to M4.
[frozen]
start = "build/sre_top/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "release 1.5's top (metal revision 2 of release 1.4 on spare_counters_1) with metal revision 2.1's slices"

[[macro]]
name = "sre_slice"
lef = "build/sre_slice_rev2_1/sre_slice.lef"
gds = "build/sre_slice_rev2_1/final.gds"
lib = { slow = "build/sre_slice_rev2_1/sre_slice_ss.lib", typical = "build/sre_slice_rev2_1/sre_slice_tt.lib", fast = "build/sre_slice_rev2_1/sre_slice_ff.lib" }
report = "$slice_report"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Crossings
# Each slice brings both raw resets into sre_reset_sync instances of its own, which the slice's own run judges.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets into each slice's own reset synchronizers, judged by the slice's crossings check"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets, asserted asynchronously at the pins, each into its own domain's sre_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_request"]
reason = "counter snapshot request from the ring master into the core through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["snapshot_addr"]
reason = "counter address held by the ring master while its snapshot request is high"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_ack", "core_alive"]
reason = "snapshot acknowledge and core-running flag back to the ring master through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["snapshot_data"]
reason = "counter snapshot held from before the acknowledge until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["run_request"]
reason = "MBIST run request from the TAP into the core through sre_sync, cleared by jtag_trst_n"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done"]
reason = "MBIST done into TCK through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["mbist_pass", "mbist_status"]
reason = "pass and status are held from before done rises until the run request is cleared, and Capture-DR reads them only after the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_slice*.res_data[50]", "u_slice*.res_data[51]", "u_slice*.res_data[52]"]
to = ["u_result_stage*.near_data"]
reason = "result bits 50 to 52 are tied low inside the slice, so its timing view has no arc for them"

# Scan
# In func and mbist the slices' scan inputs are unselected, and in shift both ends run on the core clock.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "lockup latch into a slice's scan chain, a scan path that shifts only in test mode on the core clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while their launching clock is low, at each change of clock along a chain and at its end"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, "sre_slice/scan_in*" = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, into the slices' scan inputs, which the slices ignore while scan_en is low"

[power]
workload = "$workload"

# The slice's output assertions must fail the bench on the sources without revision 2.1's mend.
[[fault]]
patch = "eco/1.5.1/unmended.patch"
fails = "bench"
