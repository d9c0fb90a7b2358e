# Top level with the four slices as hardened blocks
include = ["signoff/amq.limits.toml", "constraints/amq.ports.toml"]
design = "design.json"

# The locked planned size is twice the specification's estimate of 17,000 cells, so the
# ratio is tightened to hold synthesis to 1.5 times that estimate.
[limits]
size_ratio = 0.75

[files]
synth = "build/amq/1_synth.v"
odb = "build/amq/6_final.odb"
gds = "build/amq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amq.sdc"]

# staging register files, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# segment SRAMs inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "amq_slice"
lef = "build/amq_slice/views/amq_slice.lef"
gds = "build/amq_slice/6_final.gds"
lib = { slow = "build/amq_slice/views/amq_slice_slow.lib", fast = "build/amq_slice/views/amq_slice_fast.lib", typical = "build/amq_slice/views/amq_slice_typical.lib" }
report = "build/signoff/amq_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the flow after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the reset synchronizer"
