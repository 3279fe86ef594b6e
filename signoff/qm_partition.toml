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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "QUEUE_LIMIT and RESERVE take 13 bits and PARITY_INJECT one, so write data bits 13 to 31 are read by no register of the partition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Goals of release 1.4, the power and area recovery release, against release 1.3's sign-off run:
# 45,519 cells after synthesis less the 897 that the chase reads nobody asks for held, and the
# standard-cell power of the workload run (35.65 mW less 25.81 mW of register files). Idle power
# is held by the project's idle power check.
[[goal]]
figure = "synth_cells"
max = 44622

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.834
