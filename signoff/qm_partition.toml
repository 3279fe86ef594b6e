# Beid-QM partition: sign-off configuration
include = "signoff/qm_partition.limits.toml"
design = "designs/qm_partition.json"

# The final database and GDS come from the flow's last stage. Until it exists, an early run is
# pointed at build/qm_partition/synth/qm_partition.v or build/qm_partition/place/qm_partition.def.
[files]
synth = "build/qm_partition/synth/qm_partition.v"
def = "build/qm_partition/final/qm_partition.def"
gds = "build/qm_partition/final/qm_partition.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The partition is simulated where it stands in the top's testbench, which also holds the
# counter macros.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qm_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_partition/shift.sdc"]

# Port budgets of the partition, the project's own split of the cycle at the pin. The SDC of the
# flow derives them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
