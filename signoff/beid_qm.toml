# Beid-QM top: sign-off configuration
include = "signoff/beid_qm.limits.toml"
design = "designs/beid_qm.json"

# An early run can time the partition by the views of its placed database, with
# -D part_views=build/qm_partition/views.
[vars]
part_views = "build/qm_partition/final"

# The final database and GDS come from the flow's last stage. Until it exists, an early run is
# pointed at build/beid_qm/synth/beid_qm.v.
[files]
synth = "build/beid_qm/synth/beid_qm.v"
def = "build/beid_qm/final/beid_qm.def"
gds = "build/beid_qm/final/beid_qm.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The hardened partition, placed four times. Its timing views are written one corner to a session.
[[macro]]
name = "qm_partition"
lef = "$part_views/qm_partition.lef"
gds = "build/qm_partition/final/qm_partition.gds"
lib = { slow = "$part_views/qm_partition_slow.lib", typical = "$part_views/qm_partition_typical.lib", fast = "$part_views/qm_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/beid_qm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beid_qm/shift.sdc"]

# crossings between clk and cfg_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously at the pin and released through the two-flop synchronizer of clk, behind which every flop resets synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "asserted asynchronously at the pin and released through the two-flop synchronizer of cfg_clk, behind which every flop resets synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req*"]
reason = "the register port's request level, four-phase, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_ack*"]
reason = "the register port's acknowledge level, four-phase, held until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we*", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*"]
reason = "held stable from before the request rises until the acknowledge is seen, and loaded in clk only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata*"]
reason = "written at the clk edge that raises the acknowledge and held until the request falls, and loaded in cfg_clk only by the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement, so the RTL ties the top's scan_out low"

# The top is fed at the chip's bumps, which we take at 50 um per net until the bump map is known:
# VDD bumps at x = 25 + 50i um, VSS bumps 25 um east of them, in rows at y = 25 + 50j um over the
# whole die. A bump's 16 um pad lands on the M9 strap of its own net, so each bump feeds three
# points 6 um apart along that strap rather than one, which the drop on thin M9 needs. The top's
# grid runs an M9 strap of each net under every bump column.
# The sources lists below are written by flow/beid_qm/sources_toml.py from the grid stage's feed points.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 272.7], ["M9", 25.0, 276.5],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 272.7], ["M9", 75.0, 276.5],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 272.7], ["M9", 125.0, 276.5],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 272.7], ["M9", 175.0, 276.5],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 272.7], ["M9", 225.0, 276.5],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 275.0, 269.0], ["M9", 275.0, 272.7], ["M9", 275.0, 276.5]
]
sources.VSS = [
  ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0],
  ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
  ["M9", 50.0, 119.0], ["M9", 50.0, 125.0], ["M9", 50.0, 131.0],
  ["M9", 50.0, 169.0], ["M9", 50.0, 175.0], ["M9", 50.0, 181.0],
  ["M9", 50.0, 219.0], ["M9", 50.0, 225.0], ["M9", 50.0, 231.0],
  ["M9", 50.0, 269.0], ["M9", 50.0, 272.7], ["M9", 50.0, 276.5],
  ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0],
  ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
  ["M9", 100.0, 119.0], ["M9", 100.0, 125.0], ["M9", 100.0, 131.0],
  ["M9", 100.0, 169.0], ["M9", 100.0, 175.0], ["M9", 100.0, 181.0],
  ["M9", 100.0, 219.0], ["M9", 100.0, 225.0], ["M9", 100.0, 231.0],
  ["M9", 100.0, 269.0], ["M9", 100.0, 272.7], ["M9", 100.0, 276.5],
  ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0],
  ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
  ["M9", 150.0, 119.0], ["M9", 150.0, 125.0], ["M9", 150.0, 131.0],
  ["M9", 150.0, 169.0], ["M9", 150.0, 175.0], ["M9", 150.0, 181.0],
  ["M9", 150.0, 219.0], ["M9", 150.0, 225.0], ["M9", 150.0, 231.0],
  ["M9", 150.0, 269.0], ["M9", 150.0, 272.7], ["M9", 150.0, 276.5],
  ["M9", 200.0, 19.0], ["M9", 200.0, 25.0], ["M9", 200.0, 31.0],
  ["M9", 200.0, 69.0], ["M9", 200.0, 75.0], ["M9", 200.0, 81.0],
  ["M9", 200.0, 119.0], ["M9", 200.0, 125.0], ["M9", 200.0, 131.0],
  ["M9", 200.0, 169.0], ["M9", 200.0, 175.0], ["M9", 200.0, 181.0],
  ["M9", 200.0, 219.0], ["M9", 200.0, 225.0], ["M9", 200.0, 231.0],
  ["M9", 200.0, 269.0], ["M9", 200.0, 272.7], ["M9", 200.0, 276.5],
  ["M9", 250.0, 19.0], ["M9", 250.0, 25.0], ["M9", 250.0, 31.0],
  ["M9", 250.0, 69.0], ["M9", 250.0, 75.0], ["M9", 250.0, 81.0],
  ["M9", 250.0, 119.0], ["M9", 250.0, 125.0], ["M9", 250.0, 131.0],
  ["M9", 250.0, 169.0], ["M9", 250.0, 175.0], ["M9", 250.0, 181.0],
  ["M9", 250.0, 219.0], ["M9", 250.0, 225.0], ["M9", 250.0, 231.0],
  ["M9", 250.0, 269.0], ["M9", 250.0, 272.7], ["M9", 250.0, 276.5]
]
