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
  ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000],
  ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
  ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000],
  ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000],
  ["M9", 25.000, 219.000], ["M9", 25.000, 225.000], ["M9", 25.000, 231.000],
  ["M9", 25.000, 269.000], ["M9", 25.000, 272.740], ["M9", 25.000, 276.480],
  ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000],
  ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000],
  ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000],
  ["M9", 75.000, 169.000], ["M9", 75.000, 175.000], ["M9", 75.000, 181.000],
  ["M9", 75.000, 219.000], ["M9", 75.000, 225.000], ["M9", 75.000, 231.000],
  ["M9", 75.000, 269.000], ["M9", 75.000, 272.740], ["M9", 75.000, 276.480],
  ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000],
  ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000],
  ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000],
  ["M9", 125.000, 169.000], ["M9", 125.000, 175.000], ["M9", 125.000, 181.000],
  ["M9", 125.000, 219.000], ["M9", 125.000, 225.000], ["M9", 125.000, 231.000],
  ["M9", 125.000, 269.000], ["M9", 125.000, 272.740], ["M9", 125.000, 276.480],
  ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000],
  ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000],
  ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
  ["M9", 175.000, 169.000], ["M9", 175.000, 175.000], ["M9", 175.000, 181.000],
  ["M9", 175.000, 219.000], ["M9", 175.000, 225.000], ["M9", 175.000, 231.000],
  ["M9", 175.000, 269.000], ["M9", 175.000, 272.740], ["M9", 175.000, 276.480],
  ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000],
  ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000],
  ["M9", 225.000, 119.000], ["M9", 225.000, 125.000], ["M9", 225.000, 131.000],
  ["M9", 225.000, 169.000], ["M9", 225.000, 175.000], ["M9", 225.000, 181.000],
  ["M9", 225.000, 219.000], ["M9", 225.000, 225.000], ["M9", 225.000, 231.000],
  ["M9", 225.000, 269.000], ["M9", 225.000, 272.740], ["M9", 225.000, 276.480],
  ["M9", 275.000, 19.000], ["M9", 275.000, 25.000], ["M9", 275.000, 31.000],
  ["M9", 275.000, 69.000], ["M9", 275.000, 75.000], ["M9", 275.000, 81.000],
  ["M9", 275.000, 119.000], ["M9", 275.000, 125.000], ["M9", 275.000, 131.000],
  ["M9", 275.000, 169.000], ["M9", 275.000, 175.000], ["M9", 275.000, 181.000],
  ["M9", 275.000, 219.000], ["M9", 275.000, 225.000], ["M9", 275.000, 231.000],
  ["M9", 275.000, 269.000], ["M9", 275.000, 272.740], ["M9", 275.000, 276.480]
]
sources.VSS = [
  ["M9", 50.000, 19.000], ["M9", 50.000, 25.000], ["M9", 50.000, 31.000],
  ["M9", 50.000, 69.000], ["M9", 50.000, 75.000], ["M9", 50.000, 81.000],
  ["M9", 50.000, 119.000], ["M9", 50.000, 125.000], ["M9", 50.000, 131.000],
  ["M9", 50.000, 169.000], ["M9", 50.000, 175.000], ["M9", 50.000, 181.000],
  ["M9", 50.000, 219.000], ["M9", 50.000, 225.000], ["M9", 50.000, 231.000],
  ["M9", 50.000, 269.000], ["M9", 50.000, 272.740], ["M9", 50.000, 276.480],
  ["M9", 100.000, 19.000], ["M9", 100.000, 25.000], ["M9", 100.000, 31.000],
  ["M9", 100.000, 69.000], ["M9", 100.000, 75.000], ["M9", 100.000, 81.000],
  ["M9", 100.000, 119.000], ["M9", 100.000, 125.000], ["M9", 100.000, 131.000],
  ["M9", 100.000, 169.000], ["M9", 100.000, 175.000], ["M9", 100.000, 181.000],
  ["M9", 100.000, 219.000], ["M9", 100.000, 225.000], ["M9", 100.000, 231.000],
  ["M9", 100.000, 269.000], ["M9", 100.000, 272.740], ["M9", 100.000, 276.480],
  ["M9", 150.000, 19.000], ["M9", 150.000, 25.000], ["M9", 150.000, 31.000],
  ["M9", 150.000, 69.000], ["M9", 150.000, 75.000], ["M9", 150.000, 81.000],
  ["M9", 150.000, 119.000], ["M9", 150.000, 125.000], ["M9", 150.000, 131.000],
  ["M9", 150.000, 169.000], ["M9", 150.000, 175.000], ["M9", 150.000, 181.000],
  ["M9", 150.000, 219.000], ["M9", 150.000, 225.000], ["M9", 150.000, 231.000],
  ["M9", 150.000, 269.000], ["M9", 150.000, 272.740], ["M9", 150.000, 276.480],
  ["M9", 200.000, 19.000], ["M9", 200.000, 25.000], ["M9", 200.000, 31.000],
  ["M9", 200.000, 69.000], ["M9", 200.000, 75.000], ["M9", 200.000, 81.000],
  ["M9", 200.000, 119.000], ["M9", 200.000, 125.000], ["M9", 200.000, 131.000],
  ["M9", 200.000, 169.000], ["M9", 200.000, 175.000], ["M9", 200.000, 181.000],
  ["M9", 200.000, 219.000], ["M9", 200.000, 225.000], ["M9", 200.000, 231.000],
  ["M9", 200.000, 269.000], ["M9", 200.000, 272.740], ["M9", 200.000, 276.480],
  ["M9", 250.000, 19.000], ["M9", 250.000, 25.000], ["M9", 250.000, 31.000],
  ["M9", 250.000, 69.000], ["M9", 250.000, 75.000], ["M9", 250.000, 81.000],
  ["M9", 250.000, 119.000], ["M9", 250.000, 125.000], ["M9", 250.000, 131.000],
  ["M9", 250.000, 169.000], ["M9", 250.000, 175.000], ["M9", 250.000, 181.000],
  ["M9", 250.000, 219.000], ["M9", 250.000, 225.000], ["M9", 250.000, 231.000],
  ["M9", 250.000, 269.000], ["M9", 250.000, 272.740], ["M9", 250.000, 276.480]
]
