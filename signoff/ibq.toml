# Sign-off configuration of the block ibq (built flat). The specification's
# limits come from the included file; what follows the implementation is here.
include = "signoff/ibq.limits.toml"
design = "design.json"

[files]
synth = "build/ibq/synth.v"
odb = "build/ibq/final.odb"
gds = "build/ibq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibq_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.sv"]

# Scan is inserted after synthesis; functional mode holds the test inputs low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and are stitched into chains after placement"

# Configuration crossing between the ring clock and the core clock.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into a two-flop reset synchronizer of its own domain"

[power]
workload = "test=workload"

# Throughput bound of the chosen 36-byte window, 5 + 0.1875 x (36 - 24); the
# locked goal gives the 32-byte window's 6.5.
[[goal]]
figure = "bench_ipc"
min = 7.25
