include = "signoff/tlsrx_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tlsrx_engine/synth.v"
odb = "build/tlsrx_engine/final.odb"
gds = "build/tlsrx_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_engine_shift.sdc"]

# Port budgets that the specification leaves to the implementation: the
# stream ports keep their functional budgets while the chains shift, and the
# scan ports take those of the edge they sit on.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.470]

[[macro]]
name = "tlsrx_slice"
lef = "build/tlsrx_slice/tlsrx_slice.lef"
gds = "build/tlsrx_slice/final.gds"
lib = { slow = "build/tlsrx_slice/tlsrx_slice_slow.lib", typical = "build/tlsrx_slice/tlsrx_slice_typical.lib", fast = "build/tlsrx_slice/tlsrx_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset is held inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains to scan_in and scan_out after synthesis"

# The supply enters at bumps above the M9 straps: a 50 um grid for each
# rail, the VSS grid 25 um off the VDD grid in both directions. The SRAMs lie
# inside the slices, whose power comes from the slice's own run, so the top
# lists no macro power of its own.
[power]
sources.VDD = [
  ["M9", 28.080, 37.500], ["M9", 28.080, 87.500], ["M9", 28.080, 137.500], ["M9", 28.080, 187.500],
  ["M9", 28.080, 237.500], ["M9", 28.080, 287.500], ["M9", 78.080, 37.500], ["M9", 78.080, 87.500],
  ["M9", 78.080, 137.500], ["M9", 78.080, 187.500], ["M9", 78.080, 237.500], ["M9", 78.080, 287.500],
  ["M9", 128.080, 37.500], ["M9", 128.080, 87.500], ["M9", 128.080, 137.500], ["M9", 128.080, 187.500],
  ["M9", 128.080, 237.500], ["M9", 128.080, 287.500], ["M9", 178.080, 37.500], ["M9", 178.080, 87.500],
  ["M9", 178.080, 137.500], ["M9", 178.080, 187.500], ["M9", 178.080, 237.500], ["M9", 178.080, 287.500],
  ["M9", 228.080, 37.500], ["M9", 228.080, 87.500], ["M9", 228.080, 137.500], ["M9", 228.080, 187.500],
  ["M9", 228.080, 237.500], ["M9", 228.080, 287.500], ["M9", 278.080, 37.500], ["M9", 278.080, 87.500],
  ["M9", 278.080, 137.500], ["M9", 278.080, 187.500], ["M9", 278.080, 237.500], ["M9", 278.080, 287.500],
  ["M9", 328.080, 37.500], ["M9", 328.080, 87.500], ["M9", 328.080, 137.500], ["M9", 328.080, 187.500],
  ["M9", 328.080, 237.500], ["M9", 328.080, 287.500], ["M9", 378.080, 37.500], ["M9", 378.080, 87.500],
  ["M9", 378.080, 137.500], ["M9", 378.080, 187.500], ["M9", 378.080, 237.500], ["M9", 378.080, 287.500],
  ["M9", 428.080, 37.500], ["M9", 428.080, 87.500], ["M9", 428.080, 137.500], ["M9", 428.080, 187.500],
  ["M9", 428.080, 237.500], ["M9", 428.080, 287.500], ["M9", 478.080, 37.500], ["M9", 478.080, 87.500],
  ["M9", 478.080, 137.500], ["M9", 478.080, 187.500], ["M9", 478.080, 237.500], ["M9", 478.080, 287.500],
  ["M9", 528.080, 37.500], ["M9", 528.080, 87.500], ["M9", 528.080, 137.500], ["M9", 528.080, 187.500],
  ["M9", 528.080, 237.500], ["M9", 528.080, 287.500], ["M9", 578.080, 37.500], ["M9", 578.080, 87.500],
  ["M9", 578.080, 137.500], ["M9", 578.080, 187.500], ["M9", 578.080, 237.500], ["M9", 578.080, 287.500],
  ["M9", 628.080, 37.500], ["M9", 628.080, 87.500], ["M9", 628.080, 137.500], ["M9", 628.080, 187.500],
  ["M9", 628.080, 237.500], ["M9", 628.080, 287.500],
]
sources.VSS = [
  ["M9", 3.080, 12.500], ["M9", 3.080, 62.500], ["M9", 3.080, 112.500], ["M9", 3.080, 162.500],
  ["M9", 3.080, 212.500], ["M9", 3.080, 262.500], ["M9", 3.080, 312.500], ["M9", 53.080, 12.500],
  ["M9", 53.080, 62.500], ["M9", 53.080, 112.500], ["M9", 53.080, 162.500], ["M9", 53.080, 212.500],
  ["M9", 53.080, 262.500], ["M9", 53.080, 312.500], ["M9", 103.080, 12.500], ["M9", 103.080, 62.500],
  ["M9", 103.080, 112.500], ["M9", 103.080, 162.500], ["M9", 103.080, 212.500], ["M9", 103.080, 262.500],
  ["M9", 103.080, 312.500], ["M9", 153.080, 12.500], ["M9", 153.080, 62.500], ["M9", 153.080, 112.500],
  ["M9", 153.080, 162.500], ["M9", 153.080, 212.500], ["M9", 153.080, 262.500], ["M9", 153.080, 312.500],
  ["M9", 203.080, 12.500], ["M9", 203.080, 62.500], ["M9", 203.080, 112.500], ["M9", 203.080, 162.500],
  ["M9", 203.080, 212.500], ["M9", 203.080, 262.500], ["M9", 203.080, 312.500], ["M9", 253.080, 12.500],
  ["M9", 253.080, 62.500], ["M9", 253.080, 112.500], ["M9", 253.080, 162.500], ["M9", 253.080, 212.500],
  ["M9", 253.080, 262.500], ["M9", 253.080, 312.500], ["M9", 303.080, 12.500], ["M9", 303.080, 62.500],
  ["M9", 303.080, 112.500], ["M9", 303.080, 162.500], ["M9", 303.080, 212.500], ["M9", 303.080, 262.500],
  ["M9", 303.080, 312.500], ["M9", 353.080, 12.500], ["M9", 353.080, 62.500], ["M9", 353.080, 112.500],
  ["M9", 353.080, 162.500], ["M9", 353.080, 212.500], ["M9", 353.080, 262.500], ["M9", 353.080, 312.500],
  ["M9", 403.080, 12.500], ["M9", 403.080, 62.500], ["M9", 403.080, 112.500], ["M9", 403.080, 162.500],
  ["M9", 403.080, 212.500], ["M9", 403.080, 262.500], ["M9", 403.080, 312.500], ["M9", 453.080, 12.500],
  ["M9", 453.080, 62.500], ["M9", 453.080, 112.500], ["M9", 453.080, 162.500], ["M9", 453.080, 212.500],
  ["M9", 453.080, 262.500], ["M9", 453.080, 312.500], ["M9", 503.080, 12.500], ["M9", 503.080, 62.500],
  ["M9", 503.080, 112.500], ["M9", 503.080, 162.500], ["M9", 503.080, 212.500], ["M9", 503.080, 262.500],
  ["M9", 503.080, 312.500], ["M9", 553.080, 12.500], ["M9", 553.080, 62.500], ["M9", 553.080, 112.500],
  ["M9", 553.080, 162.500], ["M9", 553.080, 212.500], ["M9", 553.080, 262.500], ["M9", 553.080, 312.500],
  ["M9", 603.080, 12.500], ["M9", 603.080, 62.500], ["M9", 603.080, 112.500], ["M9", 603.080, 162.500],
  ["M9", 603.080, 212.500], ["M9", 603.080, 262.500], ["M9", 603.080, 312.500], ["M9", 653.080, 12.500],
  ["M9", 653.080, 62.500], ["M9", 653.080, 112.500], ["M9", 653.080, 162.500], ["M9", 653.080, 212.500],
  ["M9", 653.080, 262.500], ["M9", 653.080, 312.500],
]
