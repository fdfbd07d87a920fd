include = "signoff/tlsrx_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tlsrx_engine/synth.v"
odb = "build/tlsrx_engine/final.odb"
gds = "build/tlsrx_engine/final.gds"

# The slices' timing views carry the slice's own 5% OCV in their arcs, so the
# engine's SDCs give the slice cells a late derate of 1.0 and the early
# derate that the views state, in place of the 5% on the rest.
[timing]
depth_derates = "the tlsrx_slice views hold the slice's own OCV in their arcs (late values, with an early derate of 0.845 that the views state), so a further 5% would count it twice"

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
reason = "the reset pin is asynchronous and enters a two-stage synchronizer, in mode shift too, where scan_en is not held"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan data for the slices' chains; with scan_en held low the first scan flop of each chain ignores it, and mode shift times these wires"

[[crossing]]
scheme = "static"
from = ["gen_slice[*].u_slice.egr_keep[0]"]
to = ["gen_column[*].u_column.merge_keep_out[0]"]
reason = "every egress beat carries its first byte, so the slice ties egr_keep[0] high and its timing view gives that pin no clock arc; it reaches bit 0 of its column's merge register alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains to scan_in and scan_out after synthesis"

# The supply enters at bumps above the M9 straps: a 50 um grid for each
# rail, the VSS grid 25 um off the VDD grid in both directions. A bump's pad
# covers 16 um of the two M9 straps under it, so each bump is a set of
# points on those straps. The SRAMs lie inside the slices, whose power comes
# from the slice's own run, so the top lists no macro power of its own.
[power]
# bump sources, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 28.080, 29.500], ["M9", 28.080, 33.500], ["M9", 28.080, 37.500], ["M9", 28.080, 41.500],
  ["M9", 28.080, 45.500], ["M9", 33.680, 29.500], ["M9", 33.680, 33.500], ["M9", 33.680, 37.500],
  ["M9", 33.680, 41.500], ["M9", 33.680, 45.500], ["M9", 28.080, 79.500], ["M9", 28.080, 83.500],
  ["M9", 28.080, 87.500], ["M9", 28.080, 91.500], ["M9", 28.080, 95.500], ["M9", 33.680, 79.500],
  ["M9", 33.680, 83.500], ["M9", 33.680, 87.500], ["M9", 33.680, 91.500], ["M9", 33.680, 95.500],
  ["M9", 28.080, 129.500], ["M9", 28.080, 133.500], ["M9", 28.080, 137.500], ["M9", 28.080, 141.500],
  ["M9", 28.080, 145.500], ["M9", 33.680, 129.500], ["M9", 33.680, 133.500], ["M9", 33.680, 137.500],
  ["M9", 33.680, 141.500], ["M9", 33.680, 145.500], ["M9", 28.080, 179.500], ["M9", 28.080, 183.500],
  ["M9", 28.080, 187.500], ["M9", 28.080, 191.500], ["M9", 28.080, 195.500], ["M9", 33.680, 179.500],
  ["M9", 33.680, 183.500], ["M9", 33.680, 187.500], ["M9", 33.680, 191.500], ["M9", 33.680, 195.500],
  ["M9", 28.080, 229.500], ["M9", 28.080, 233.500], ["M9", 28.080, 237.500], ["M9", 28.080, 241.500],
  ["M9", 28.080, 245.500], ["M9", 33.680, 229.500], ["M9", 33.680, 233.500], ["M9", 33.680, 237.500],
  ["M9", 33.680, 241.500], ["M9", 33.680, 245.500], ["M9", 28.080, 279.500], ["M9", 28.080, 283.500],
  ["M9", 28.080, 287.500], ["M9", 28.080, 291.500], ["M9", 28.080, 295.500], ["M9", 33.680, 279.500],
  ["M9", 33.680, 283.500], ["M9", 33.680, 287.500], ["M9", 33.680, 291.500], ["M9", 33.680, 295.500],
  ["M9", 78.080, 29.500], ["M9", 78.080, 33.500], ["M9", 78.080, 37.500], ["M9", 78.080, 41.500],
  ["M9", 78.080, 45.500], ["M9", 83.680, 29.500], ["M9", 83.680, 33.500], ["M9", 83.680, 37.500],
  ["M9", 83.680, 41.500], ["M9", 83.680, 45.500], ["M9", 78.080, 79.500], ["M9", 78.080, 83.500],
  ["M9", 78.080, 87.500], ["M9", 78.080, 91.500], ["M9", 78.080, 95.500], ["M9", 83.680, 79.500],
  ["M9", 83.680, 83.500], ["M9", 83.680, 87.500], ["M9", 83.680, 91.500], ["M9", 83.680, 95.500],
  ["M9", 78.080, 129.500], ["M9", 78.080, 133.500], ["M9", 78.080, 137.500], ["M9", 78.080, 141.500],
  ["M9", 78.080, 145.500], ["M9", 83.680, 129.500], ["M9", 83.680, 133.500], ["M9", 83.680, 137.500],
  ["M9", 83.680, 141.500], ["M9", 83.680, 145.500], ["M9", 78.080, 179.500], ["M9", 78.080, 183.500],
  ["M9", 78.080, 187.500], ["M9", 78.080, 191.500], ["M9", 78.080, 195.500], ["M9", 83.680, 179.500],
  ["M9", 83.680, 183.500], ["M9", 83.680, 187.500], ["M9", 83.680, 191.500], ["M9", 83.680, 195.500],
  ["M9", 78.080, 229.500], ["M9", 78.080, 233.500], ["M9", 78.080, 237.500], ["M9", 78.080, 241.500],
  ["M9", 78.080, 245.500], ["M9", 83.680, 229.500], ["M9", 83.680, 233.500], ["M9", 83.680, 237.500],
  ["M9", 83.680, 241.500], ["M9", 83.680, 245.500], ["M9", 78.080, 279.500], ["M9", 78.080, 283.500],
  ["M9", 78.080, 287.500], ["M9", 78.080, 291.500], ["M9", 78.080, 295.500], ["M9", 83.680, 279.500],
  ["M9", 83.680, 283.500], ["M9", 83.680, 287.500], ["M9", 83.680, 291.500], ["M9", 83.680, 295.500],
  ["M9", 128.080, 29.500], ["M9", 128.080, 33.500], ["M9", 128.080, 37.500], ["M9", 128.080, 41.500],
  ["M9", 128.080, 45.500], ["M9", 133.680, 29.500], ["M9", 133.680, 33.500], ["M9", 133.680, 37.500],
  ["M9", 133.680, 41.500], ["M9", 133.680, 45.500], ["M9", 128.080, 79.500], ["M9", 128.080, 83.500],
  ["M9", 128.080, 87.500], ["M9", 128.080, 91.500], ["M9", 128.080, 95.500], ["M9", 133.680, 79.500],
  ["M9", 133.680, 83.500], ["M9", 133.680, 87.500], ["M9", 133.680, 91.500], ["M9", 133.680, 95.500],
  ["M9", 128.080, 129.500], ["M9", 128.080, 133.500], ["M9", 128.080, 137.500], ["M9", 128.080, 141.500],
  ["M9", 128.080, 145.500], ["M9", 133.680, 129.500], ["M9", 133.680, 133.500], ["M9", 133.680, 137.500],
  ["M9", 133.680, 141.500], ["M9", 133.680, 145.500], ["M9", 128.080, 179.500], ["M9", 128.080, 183.500],
  ["M9", 128.080, 187.500], ["M9", 128.080, 191.500], ["M9", 128.080, 195.500], ["M9", 133.680, 179.500],
  ["M9", 133.680, 183.500], ["M9", 133.680, 187.500], ["M9", 133.680, 191.500], ["M9", 133.680, 195.500],
  ["M9", 128.080, 229.500], ["M9", 128.080, 233.500], ["M9", 128.080, 237.500], ["M9", 128.080, 241.500],
  ["M9", 128.080, 245.500], ["M9", 133.680, 229.500], ["M9", 133.680, 233.500], ["M9", 133.680, 237.500],
  ["M9", 133.680, 241.500], ["M9", 133.680, 245.500], ["M9", 128.080, 279.500], ["M9", 128.080, 283.500],
  ["M9", 128.080, 287.500], ["M9", 128.080, 291.500], ["M9", 128.080, 295.500], ["M9", 133.680, 279.500],
  ["M9", 133.680, 283.500], ["M9", 133.680, 287.500], ["M9", 133.680, 291.500], ["M9", 133.680, 295.500],
  ["M9", 178.080, 29.500], ["M9", 178.080, 33.500], ["M9", 178.080, 37.500], ["M9", 178.080, 41.500],
  ["M9", 178.080, 45.500], ["M9", 183.680, 29.500], ["M9", 183.680, 33.500], ["M9", 183.680, 37.500],
  ["M9", 183.680, 41.500], ["M9", 183.680, 45.500], ["M9", 178.080, 79.500], ["M9", 178.080, 83.500],
  ["M9", 178.080, 87.500], ["M9", 178.080, 91.500], ["M9", 178.080, 95.500], ["M9", 183.680, 79.500],
  ["M9", 183.680, 83.500], ["M9", 183.680, 87.500], ["M9", 183.680, 91.500], ["M9", 183.680, 95.500],
  ["M9", 178.080, 129.500], ["M9", 178.080, 133.500], ["M9", 178.080, 137.500], ["M9", 178.080, 141.500],
  ["M9", 178.080, 145.500], ["M9", 183.680, 129.500], ["M9", 183.680, 133.500], ["M9", 183.680, 137.500],
  ["M9", 183.680, 141.500], ["M9", 183.680, 145.500], ["M9", 178.080, 179.500], ["M9", 178.080, 183.500],
  ["M9", 178.080, 187.500], ["M9", 178.080, 191.500], ["M9", 178.080, 195.500], ["M9", 183.680, 179.500],
  ["M9", 183.680, 183.500], ["M9", 183.680, 187.500], ["M9", 183.680, 191.500], ["M9", 183.680, 195.500],
  ["M9", 178.080, 229.500], ["M9", 178.080, 233.500], ["M9", 178.080, 237.500], ["M9", 178.080, 241.500],
  ["M9", 178.080, 245.500], ["M9", 183.680, 229.500], ["M9", 183.680, 233.500], ["M9", 183.680, 237.500],
  ["M9", 183.680, 241.500], ["M9", 183.680, 245.500], ["M9", 178.080, 279.500], ["M9", 178.080, 283.500],
  ["M9", 178.080, 287.500], ["M9", 178.080, 291.500], ["M9", 178.080, 295.500], ["M9", 183.680, 279.500],
  ["M9", 183.680, 283.500], ["M9", 183.680, 287.500], ["M9", 183.680, 291.500], ["M9", 183.680, 295.500],
  ["M9", 228.080, 29.500], ["M9", 228.080, 33.500], ["M9", 228.080, 37.500], ["M9", 228.080, 41.500],
  ["M9", 228.080, 45.500], ["M9", 233.680, 29.500], ["M9", 233.680, 33.500], ["M9", 233.680, 37.500],
  ["M9", 233.680, 41.500], ["M9", 233.680, 45.500], ["M9", 228.080, 79.500], ["M9", 228.080, 83.500],
  ["M9", 228.080, 87.500], ["M9", 228.080, 91.500], ["M9", 228.080, 95.500], ["M9", 233.680, 79.500],
  ["M9", 233.680, 83.500], ["M9", 233.680, 87.500], ["M9", 233.680, 91.500], ["M9", 233.680, 95.500],
  ["M9", 228.080, 129.500], ["M9", 228.080, 133.500], ["M9", 228.080, 137.500], ["M9", 228.080, 141.500],
  ["M9", 228.080, 145.500], ["M9", 233.680, 129.500], ["M9", 233.680, 133.500], ["M9", 233.680, 137.500],
  ["M9", 233.680, 141.500], ["M9", 233.680, 145.500], ["M9", 228.080, 179.500], ["M9", 228.080, 183.500],
  ["M9", 228.080, 187.500], ["M9", 228.080, 191.500], ["M9", 228.080, 195.500], ["M9", 233.680, 179.500],
  ["M9", 233.680, 183.500], ["M9", 233.680, 187.500], ["M9", 233.680, 191.500], ["M9", 233.680, 195.500],
  ["M9", 228.080, 229.500], ["M9", 228.080, 233.500], ["M9", 228.080, 237.500], ["M9", 228.080, 241.500],
  ["M9", 228.080, 245.500], ["M9", 233.680, 229.500], ["M9", 233.680, 233.500], ["M9", 233.680, 237.500],
  ["M9", 233.680, 241.500], ["M9", 233.680, 245.500], ["M9", 228.080, 279.500], ["M9", 228.080, 283.500],
  ["M9", 228.080, 287.500], ["M9", 228.080, 291.500], ["M9", 228.080, 295.500], ["M9", 233.680, 279.500],
  ["M9", 233.680, 283.500], ["M9", 233.680, 287.500], ["M9", 233.680, 291.500], ["M9", 233.680, 295.500],
  ["M9", 278.080, 29.500], ["M9", 278.080, 33.500], ["M9", 278.080, 37.500], ["M9", 278.080, 41.500],
  ["M9", 278.080, 45.500], ["M9", 283.680, 29.500], ["M9", 283.680, 33.500], ["M9", 283.680, 37.500],
  ["M9", 283.680, 41.500], ["M9", 283.680, 45.500], ["M9", 278.080, 79.500], ["M9", 278.080, 83.500],
  ["M9", 278.080, 87.500], ["M9", 278.080, 91.500], ["M9", 278.080, 95.500], ["M9", 283.680, 79.500],
  ["M9", 283.680, 83.500], ["M9", 283.680, 87.500], ["M9", 283.680, 91.500], ["M9", 283.680, 95.500],
  ["M9", 278.080, 129.500], ["M9", 278.080, 133.500], ["M9", 278.080, 137.500], ["M9", 278.080, 141.500],
  ["M9", 278.080, 145.500], ["M9", 283.680, 129.500], ["M9", 283.680, 133.500], ["M9", 283.680, 137.500],
  ["M9", 283.680, 141.500], ["M9", 283.680, 145.500], ["M9", 278.080, 179.500], ["M9", 278.080, 183.500],
  ["M9", 278.080, 187.500], ["M9", 278.080, 191.500], ["M9", 278.080, 195.500], ["M9", 283.680, 179.500],
  ["M9", 283.680, 183.500], ["M9", 283.680, 187.500], ["M9", 283.680, 191.500], ["M9", 283.680, 195.500],
  ["M9", 278.080, 229.500], ["M9", 278.080, 233.500], ["M9", 278.080, 237.500], ["M9", 278.080, 241.500],
  ["M9", 278.080, 245.500], ["M9", 283.680, 229.500], ["M9", 283.680, 233.500], ["M9", 283.680, 237.500],
  ["M9", 283.680, 241.500], ["M9", 283.680, 245.500], ["M9", 278.080, 279.500], ["M9", 278.080, 283.500],
  ["M9", 278.080, 287.500], ["M9", 278.080, 291.500], ["M9", 278.080, 295.500], ["M9", 283.680, 279.500],
  ["M9", 283.680, 283.500], ["M9", 283.680, 287.500], ["M9", 283.680, 291.500], ["M9", 283.680, 295.500],
  ["M9", 328.080, 29.500], ["M9", 328.080, 33.500], ["M9", 328.080, 37.500], ["M9", 328.080, 41.500],
  ["M9", 328.080, 45.500], ["M9", 333.680, 29.500], ["M9", 333.680, 33.500], ["M9", 333.680, 37.500],
  ["M9", 333.680, 41.500], ["M9", 333.680, 45.500], ["M9", 328.080, 79.500], ["M9", 328.080, 83.500],
  ["M9", 328.080, 87.500], ["M9", 328.080, 91.500], ["M9", 328.080, 95.500], ["M9", 333.680, 79.500],
  ["M9", 333.680, 83.500], ["M9", 333.680, 87.500], ["M9", 333.680, 91.500], ["M9", 333.680, 95.500],
  ["M9", 328.080, 129.500], ["M9", 328.080, 133.500], ["M9", 328.080, 137.500], ["M9", 328.080, 141.500],
  ["M9", 328.080, 145.500], ["M9", 333.680, 129.500], ["M9", 333.680, 133.500], ["M9", 333.680, 137.500],
  ["M9", 333.680, 141.500], ["M9", 333.680, 145.500], ["M9", 328.080, 179.500], ["M9", 328.080, 183.500],
  ["M9", 328.080, 187.500], ["M9", 328.080, 191.500], ["M9", 328.080, 195.500], ["M9", 333.680, 179.500],
  ["M9", 333.680, 183.500], ["M9", 333.680, 187.500], ["M9", 333.680, 191.500], ["M9", 333.680, 195.500],
  ["M9", 328.080, 229.500], ["M9", 328.080, 233.500], ["M9", 328.080, 237.500], ["M9", 328.080, 241.500],
  ["M9", 328.080, 245.500], ["M9", 333.680, 229.500], ["M9", 333.680, 233.500], ["M9", 333.680, 237.500],
  ["M9", 333.680, 241.500], ["M9", 333.680, 245.500], ["M9", 328.080, 279.500], ["M9", 328.080, 283.500],
  ["M9", 328.080, 287.500], ["M9", 328.080, 291.500], ["M9", 328.080, 295.500], ["M9", 333.680, 279.500],
  ["M9", 333.680, 283.500], ["M9", 333.680, 287.500], ["M9", 333.680, 291.500], ["M9", 333.680, 295.500],
  ["M9", 378.080, 29.500], ["M9", 378.080, 33.500], ["M9", 378.080, 37.500], ["M9", 378.080, 41.500],
  ["M9", 378.080, 45.500], ["M9", 383.680, 29.500], ["M9", 383.680, 33.500], ["M9", 383.680, 37.500],
  ["M9", 383.680, 41.500], ["M9", 383.680, 45.500], ["M9", 378.080, 79.500], ["M9", 378.080, 83.500],
  ["M9", 378.080, 87.500], ["M9", 378.080, 91.500], ["M9", 378.080, 95.500], ["M9", 383.680, 79.500],
  ["M9", 383.680, 83.500], ["M9", 383.680, 87.500], ["M9", 383.680, 91.500], ["M9", 383.680, 95.500],
  ["M9", 378.080, 129.500], ["M9", 378.080, 133.500], ["M9", 378.080, 137.500], ["M9", 378.080, 141.500],
  ["M9", 378.080, 145.500], ["M9", 383.680, 129.500], ["M9", 383.680, 133.500], ["M9", 383.680, 137.500],
  ["M9", 383.680, 141.500], ["M9", 383.680, 145.500], ["M9", 378.080, 179.500], ["M9", 378.080, 183.500],
  ["M9", 378.080, 187.500], ["M9", 378.080, 191.500], ["M9", 378.080, 195.500], ["M9", 383.680, 179.500],
  ["M9", 383.680, 183.500], ["M9", 383.680, 187.500], ["M9", 383.680, 191.500], ["M9", 383.680, 195.500],
  ["M9", 378.080, 229.500], ["M9", 378.080, 233.500], ["M9", 378.080, 237.500], ["M9", 378.080, 241.500],
  ["M9", 378.080, 245.500], ["M9", 383.680, 229.500], ["M9", 383.680, 233.500], ["M9", 383.680, 237.500],
  ["M9", 383.680, 241.500], ["M9", 383.680, 245.500], ["M9", 378.080, 279.500], ["M9", 378.080, 283.500],
  ["M9", 378.080, 287.500], ["M9", 378.080, 291.500], ["M9", 378.080, 295.500], ["M9", 383.680, 279.500],
  ["M9", 383.680, 283.500], ["M9", 383.680, 287.500], ["M9", 383.680, 291.500], ["M9", 383.680, 295.500],
  ["M9", 428.080, 29.500], ["M9", 428.080, 33.500], ["M9", 428.080, 37.500], ["M9", 428.080, 41.500],
  ["M9", 428.080, 45.500], ["M9", 433.680, 29.500], ["M9", 433.680, 33.500], ["M9", 433.680, 37.500],
  ["M9", 433.680, 41.500], ["M9", 433.680, 45.500], ["M9", 428.080, 79.500], ["M9", 428.080, 83.500],
  ["M9", 428.080, 87.500], ["M9", 428.080, 91.500], ["M9", 428.080, 95.500], ["M9", 433.680, 79.500],
  ["M9", 433.680, 83.500], ["M9", 433.680, 87.500], ["M9", 433.680, 91.500], ["M9", 433.680, 95.500],
  ["M9", 428.080, 129.500], ["M9", 428.080, 133.500], ["M9", 428.080, 137.500], ["M9", 428.080, 141.500],
  ["M9", 428.080, 145.500], ["M9", 433.680, 129.500], ["M9", 433.680, 133.500], ["M9", 433.680, 137.500],
  ["M9", 433.680, 141.500], ["M9", 433.680, 145.500], ["M9", 428.080, 179.500], ["M9", 428.080, 183.500],
  ["M9", 428.080, 187.500], ["M9", 428.080, 191.500], ["M9", 428.080, 195.500], ["M9", 433.680, 179.500],
  ["M9", 433.680, 183.500], ["M9", 433.680, 187.500], ["M9", 433.680, 191.500], ["M9", 433.680, 195.500],
  ["M9", 428.080, 229.500], ["M9", 428.080, 233.500], ["M9", 428.080, 237.500], ["M9", 428.080, 241.500],
  ["M9", 428.080, 245.500], ["M9", 433.680, 229.500], ["M9", 433.680, 233.500], ["M9", 433.680, 237.500],
  ["M9", 433.680, 241.500], ["M9", 433.680, 245.500], ["M9", 428.080, 279.500], ["M9", 428.080, 283.500],
  ["M9", 428.080, 287.500], ["M9", 428.080, 291.500], ["M9", 428.080, 295.500], ["M9", 433.680, 279.500],
  ["M9", 433.680, 283.500], ["M9", 433.680, 287.500], ["M9", 433.680, 291.500], ["M9", 433.680, 295.500],
  ["M9", 478.080, 29.500], ["M9", 478.080, 33.500], ["M9", 478.080, 37.500], ["M9", 478.080, 41.500],
  ["M9", 478.080, 45.500], ["M9", 483.680, 29.500], ["M9", 483.680, 33.500], ["M9", 483.680, 37.500],
  ["M9", 483.680, 41.500], ["M9", 483.680, 45.500], ["M9", 478.080, 79.500], ["M9", 478.080, 83.500],
  ["M9", 478.080, 87.500], ["M9", 478.080, 91.500], ["M9", 478.080, 95.500], ["M9", 483.680, 79.500],
  ["M9", 483.680, 83.500], ["M9", 483.680, 87.500], ["M9", 483.680, 91.500], ["M9", 483.680, 95.500],
  ["M9", 478.080, 129.500], ["M9", 478.080, 133.500], ["M9", 478.080, 137.500], ["M9", 478.080, 141.500],
  ["M9", 478.080, 145.500], ["M9", 483.680, 129.500], ["M9", 483.680, 133.500], ["M9", 483.680, 137.500],
  ["M9", 483.680, 141.500], ["M9", 483.680, 145.500], ["M9", 478.080, 179.500], ["M9", 478.080, 183.500],
  ["M9", 478.080, 187.500], ["M9", 478.080, 191.500], ["M9", 478.080, 195.500], ["M9", 483.680, 179.500],
  ["M9", 483.680, 183.500], ["M9", 483.680, 187.500], ["M9", 483.680, 191.500], ["M9", 483.680, 195.500],
  ["M9", 478.080, 229.500], ["M9", 478.080, 233.500], ["M9", 478.080, 237.500], ["M9", 478.080, 241.500],
  ["M9", 478.080, 245.500], ["M9", 483.680, 229.500], ["M9", 483.680, 233.500], ["M9", 483.680, 237.500],
  ["M9", 483.680, 241.500], ["M9", 483.680, 245.500], ["M9", 478.080, 279.500], ["M9", 478.080, 283.500],
  ["M9", 478.080, 287.500], ["M9", 478.080, 291.500], ["M9", 478.080, 295.500], ["M9", 483.680, 279.500],
  ["M9", 483.680, 283.500], ["M9", 483.680, 287.500], ["M9", 483.680, 291.500], ["M9", 483.680, 295.500],
  ["M9", 528.080, 29.500], ["M9", 528.080, 33.500], ["M9", 528.080, 37.500], ["M9", 528.080, 41.500],
  ["M9", 528.080, 45.500], ["M9", 533.680, 29.500], ["M9", 533.680, 33.500], ["M9", 533.680, 37.500],
  ["M9", 533.680, 41.500], ["M9", 533.680, 45.500], ["M9", 528.080, 79.500], ["M9", 528.080, 83.500],
  ["M9", 528.080, 87.500], ["M9", 528.080, 91.500], ["M9", 528.080, 95.500], ["M9", 533.680, 79.500],
  ["M9", 533.680, 83.500], ["M9", 533.680, 87.500], ["M9", 533.680, 91.500], ["M9", 533.680, 95.500],
  ["M9", 528.080, 129.500], ["M9", 528.080, 133.500], ["M9", 528.080, 137.500], ["M9", 528.080, 141.500],
  ["M9", 528.080, 145.500], ["M9", 533.680, 129.500], ["M9", 533.680, 133.500], ["M9", 533.680, 137.500],
  ["M9", 533.680, 141.500], ["M9", 533.680, 145.500], ["M9", 528.080, 179.500], ["M9", 528.080, 183.500],
  ["M9", 528.080, 187.500], ["M9", 528.080, 191.500], ["M9", 528.080, 195.500], ["M9", 533.680, 179.500],
  ["M9", 533.680, 183.500], ["M9", 533.680, 187.500], ["M9", 533.680, 191.500], ["M9", 533.680, 195.500],
  ["M9", 528.080, 229.500], ["M9", 528.080, 233.500], ["M9", 528.080, 237.500], ["M9", 528.080, 241.500],
  ["M9", 528.080, 245.500], ["M9", 533.680, 229.500], ["M9", 533.680, 233.500], ["M9", 533.680, 237.500],
  ["M9", 533.680, 241.500], ["M9", 533.680, 245.500], ["M9", 528.080, 279.500], ["M9", 528.080, 283.500],
  ["M9", 528.080, 287.500], ["M9", 528.080, 291.500], ["M9", 528.080, 295.500], ["M9", 533.680, 279.500],
  ["M9", 533.680, 283.500], ["M9", 533.680, 287.500], ["M9", 533.680, 291.500], ["M9", 533.680, 295.500],
  ["M9", 578.080, 29.500], ["M9", 578.080, 33.500], ["M9", 578.080, 37.500], ["M9", 578.080, 41.500],
  ["M9", 578.080, 45.500], ["M9", 583.680, 29.500], ["M9", 583.680, 33.500], ["M9", 583.680, 37.500],
  ["M9", 583.680, 41.500], ["M9", 583.680, 45.500], ["M9", 578.080, 79.500], ["M9", 578.080, 83.500],
  ["M9", 578.080, 87.500], ["M9", 578.080, 91.500], ["M9", 578.080, 95.500], ["M9", 583.680, 79.500],
  ["M9", 583.680, 83.500], ["M9", 583.680, 87.500], ["M9", 583.680, 91.500], ["M9", 583.680, 95.500],
  ["M9", 578.080, 129.500], ["M9", 578.080, 133.500], ["M9", 578.080, 137.500], ["M9", 578.080, 141.500],
  ["M9", 578.080, 145.500], ["M9", 583.680, 129.500], ["M9", 583.680, 133.500], ["M9", 583.680, 137.500],
  ["M9", 583.680, 141.500], ["M9", 583.680, 145.500], ["M9", 578.080, 179.500], ["M9", 578.080, 183.500],
  ["M9", 578.080, 187.500], ["M9", 578.080, 191.500], ["M9", 578.080, 195.500], ["M9", 583.680, 179.500],
  ["M9", 583.680, 183.500], ["M9", 583.680, 187.500], ["M9", 583.680, 191.500], ["M9", 583.680, 195.500],
  ["M9", 578.080, 229.500], ["M9", 578.080, 233.500], ["M9", 578.080, 237.500], ["M9", 578.080, 241.500],
  ["M9", 578.080, 245.500], ["M9", 583.680, 229.500], ["M9", 583.680, 233.500], ["M9", 583.680, 237.500],
  ["M9", 583.680, 241.500], ["M9", 583.680, 245.500], ["M9", 578.080, 279.500], ["M9", 578.080, 283.500],
  ["M9", 578.080, 287.500], ["M9", 578.080, 291.500], ["M9", 578.080, 295.500], ["M9", 583.680, 279.500],
  ["M9", 583.680, 283.500], ["M9", 583.680, 287.500], ["M9", 583.680, 291.500], ["M9", 583.680, 295.500],
  ["M9", 628.080, 29.500], ["M9", 628.080, 33.500], ["M9", 628.080, 37.500], ["M9", 628.080, 41.500],
  ["M9", 628.080, 45.500], ["M9", 633.680, 29.500], ["M9", 633.680, 33.500], ["M9", 633.680, 37.500],
  ["M9", 633.680, 41.500], ["M9", 633.680, 45.500], ["M9", 628.080, 79.500], ["M9", 628.080, 83.500],
  ["M9", 628.080, 87.500], ["M9", 628.080, 91.500], ["M9", 628.080, 95.500], ["M9", 633.680, 79.500],
  ["M9", 633.680, 83.500], ["M9", 633.680, 87.500], ["M9", 633.680, 91.500], ["M9", 633.680, 95.500],
  ["M9", 628.080, 129.500], ["M9", 628.080, 133.500], ["M9", 628.080, 137.500], ["M9", 628.080, 141.500],
  ["M9", 628.080, 145.500], ["M9", 633.680, 129.500], ["M9", 633.680, 133.500], ["M9", 633.680, 137.500],
  ["M9", 633.680, 141.500], ["M9", 633.680, 145.500], ["M9", 628.080, 179.500], ["M9", 628.080, 183.500],
  ["M9", 628.080, 187.500], ["M9", 628.080, 191.500], ["M9", 628.080, 195.500], ["M9", 633.680, 179.500],
  ["M9", 633.680, 183.500], ["M9", 633.680, 187.500], ["M9", 633.680, 191.500], ["M9", 633.680, 195.500],
  ["M9", 628.080, 229.500], ["M9", 628.080, 233.500], ["M9", 628.080, 237.500], ["M9", 628.080, 241.500],
  ["M9", 628.080, 245.500], ["M9", 633.680, 229.500], ["M9", 633.680, 233.500], ["M9", 633.680, 237.500],
  ["M9", 633.680, 241.500], ["M9", 633.680, 245.500], ["M9", 628.080, 279.500], ["M9", 628.080, 283.500],
  ["M9", 628.080, 287.500], ["M9", 628.080, 291.500], ["M9", 628.080, 295.500], ["M9", 633.680, 279.500],
  ["M9", 633.680, 283.500], ["M9", 633.680, 287.500], ["M9", 633.680, 291.500], ["M9", 633.680, 295.500]
]
sources.VSS = [
  ["M9", 3.080, 4.500], ["M9", 3.080, 8.500], ["M9", 3.080, 12.500], ["M9", 3.080, 16.500],
  ["M9", 3.080, 20.500], ["M9", 8.680, 4.500], ["M9", 8.680, 8.500], ["M9", 8.680, 12.500],
  ["M9", 8.680, 16.500], ["M9", 8.680, 20.500], ["M9", 3.080, 54.500], ["M9", 3.080, 58.500],
  ["M9", 3.080, 62.500], ["M9", 3.080, 66.500], ["M9", 3.080, 70.500], ["M9", 8.680, 54.500],
  ["M9", 8.680, 58.500], ["M9", 8.680, 62.500], ["M9", 8.680, 66.500], ["M9", 8.680, 70.500],
  ["M9", 3.080, 104.500], ["M9", 3.080, 108.500], ["M9", 3.080, 112.500], ["M9", 3.080, 116.500],
  ["M9", 3.080, 120.500], ["M9", 8.680, 104.500], ["M9", 8.680, 108.500], ["M9", 8.680, 112.500],
  ["M9", 8.680, 116.500], ["M9", 8.680, 120.500], ["M9", 3.080, 154.500], ["M9", 3.080, 158.500],
  ["M9", 3.080, 162.500], ["M9", 3.080, 166.500], ["M9", 3.080, 170.500], ["M9", 8.680, 154.500],
  ["M9", 8.680, 158.500], ["M9", 8.680, 162.500], ["M9", 8.680, 166.500], ["M9", 8.680, 170.500],
  ["M9", 3.080, 204.500], ["M9", 3.080, 208.500], ["M9", 3.080, 212.500], ["M9", 3.080, 216.500],
  ["M9", 3.080, 220.500], ["M9", 8.680, 204.500], ["M9", 8.680, 208.500], ["M9", 8.680, 212.500],
  ["M9", 8.680, 216.500], ["M9", 8.680, 220.500], ["M9", 3.080, 254.500], ["M9", 3.080, 258.500],
  ["M9", 3.080, 262.500], ["M9", 3.080, 266.500], ["M9", 3.080, 270.500], ["M9", 8.680, 254.500],
  ["M9", 8.680, 258.500], ["M9", 8.680, 262.500], ["M9", 8.680, 266.500], ["M9", 8.680, 270.500],
  ["M9", 3.080, 304.500], ["M9", 3.080, 308.500], ["M9", 3.080, 312.500], ["M9", 3.080, 316.500],
  ["M9", 3.080, 320.500], ["M9", 8.680, 304.500], ["M9", 8.680, 308.500], ["M9", 8.680, 312.500],
  ["M9", 8.680, 316.500], ["M9", 8.680, 320.500], ["M9", 53.080, 4.500], ["M9", 53.080, 8.500],
  ["M9", 53.080, 12.500], ["M9", 53.080, 16.500], ["M9", 53.080, 20.500], ["M9", 58.680, 4.500],
  ["M9", 58.680, 8.500], ["M9", 58.680, 12.500], ["M9", 58.680, 16.500], ["M9", 58.680, 20.500],
  ["M9", 53.080, 54.500], ["M9", 53.080, 58.500], ["M9", 53.080, 62.500], ["M9", 53.080, 66.500],
  ["M9", 53.080, 70.500], ["M9", 58.680, 54.500], ["M9", 58.680, 58.500], ["M9", 58.680, 62.500],
  ["M9", 58.680, 66.500], ["M9", 58.680, 70.500], ["M9", 53.080, 104.500], ["M9", 53.080, 108.500],
  ["M9", 53.080, 112.500], ["M9", 53.080, 116.500], ["M9", 53.080, 120.500], ["M9", 58.680, 104.500],
  ["M9", 58.680, 108.500], ["M9", 58.680, 112.500], ["M9", 58.680, 116.500], ["M9", 58.680, 120.500],
  ["M9", 53.080, 154.500], ["M9", 53.080, 158.500], ["M9", 53.080, 162.500], ["M9", 53.080, 166.500],
  ["M9", 53.080, 170.500], ["M9", 58.680, 154.500], ["M9", 58.680, 158.500], ["M9", 58.680, 162.500],
  ["M9", 58.680, 166.500], ["M9", 58.680, 170.500], ["M9", 53.080, 204.500], ["M9", 53.080, 208.500],
  ["M9", 53.080, 212.500], ["M9", 53.080, 216.500], ["M9", 53.080, 220.500], ["M9", 58.680, 204.500],
  ["M9", 58.680, 208.500], ["M9", 58.680, 212.500], ["M9", 58.680, 216.500], ["M9", 58.680, 220.500],
  ["M9", 53.080, 254.500], ["M9", 53.080, 258.500], ["M9", 53.080, 262.500], ["M9", 53.080, 266.500],
  ["M9", 53.080, 270.500], ["M9", 58.680, 254.500], ["M9", 58.680, 258.500], ["M9", 58.680, 262.500],
  ["M9", 58.680, 266.500], ["M9", 58.680, 270.500], ["M9", 53.080, 304.500], ["M9", 53.080, 308.500],
  ["M9", 53.080, 312.500], ["M9", 53.080, 316.500], ["M9", 53.080, 320.500], ["M9", 58.680, 304.500],
  ["M9", 58.680, 308.500], ["M9", 58.680, 312.500], ["M9", 58.680, 316.500], ["M9", 58.680, 320.500],
  ["M9", 103.080, 4.500], ["M9", 103.080, 8.500], ["M9", 103.080, 12.500], ["M9", 103.080, 16.500],
  ["M9", 103.080, 20.500], ["M9", 108.680, 4.500], ["M9", 108.680, 8.500], ["M9", 108.680, 12.500],
  ["M9", 108.680, 16.500], ["M9", 108.680, 20.500], ["M9", 103.080, 54.500], ["M9", 103.080, 58.500],
  ["M9", 103.080, 62.500], ["M9", 103.080, 66.500], ["M9", 103.080, 70.500], ["M9", 108.680, 54.500],
  ["M9", 108.680, 58.500], ["M9", 108.680, 62.500], ["M9", 108.680, 66.500], ["M9", 108.680, 70.500],
  ["M9", 103.080, 104.500], ["M9", 103.080, 108.500], ["M9", 103.080, 112.500], ["M9", 103.080, 116.500],
  ["M9", 103.080, 120.500], ["M9", 108.680, 104.500], ["M9", 108.680, 108.500], ["M9", 108.680, 112.500],
  ["M9", 108.680, 116.500], ["M9", 108.680, 120.500], ["M9", 103.080, 154.500], ["M9", 103.080, 158.500],
  ["M9", 103.080, 162.500], ["M9", 103.080, 166.500], ["M9", 103.080, 170.500], ["M9", 108.680, 154.500],
  ["M9", 108.680, 158.500], ["M9", 108.680, 162.500], ["M9", 108.680, 166.500], ["M9", 108.680, 170.500],
  ["M9", 103.080, 204.500], ["M9", 103.080, 208.500], ["M9", 103.080, 212.500], ["M9", 103.080, 216.500],
  ["M9", 103.080, 220.500], ["M9", 108.680, 204.500], ["M9", 108.680, 208.500], ["M9", 108.680, 212.500],
  ["M9", 108.680, 216.500], ["M9", 108.680, 220.500], ["M9", 103.080, 254.500], ["M9", 103.080, 258.500],
  ["M9", 103.080, 262.500], ["M9", 103.080, 266.500], ["M9", 103.080, 270.500], ["M9", 108.680, 254.500],
  ["M9", 108.680, 258.500], ["M9", 108.680, 262.500], ["M9", 108.680, 266.500], ["M9", 108.680, 270.500],
  ["M9", 103.080, 304.500], ["M9", 103.080, 308.500], ["M9", 103.080, 312.500], ["M9", 103.080, 316.500],
  ["M9", 103.080, 320.500], ["M9", 108.680, 304.500], ["M9", 108.680, 308.500], ["M9", 108.680, 312.500],
  ["M9", 108.680, 316.500], ["M9", 108.680, 320.500], ["M9", 153.080, 4.500], ["M9", 153.080, 8.500],
  ["M9", 153.080, 12.500], ["M9", 153.080, 16.500], ["M9", 153.080, 20.500], ["M9", 158.680, 4.500],
  ["M9", 158.680, 8.500], ["M9", 158.680, 12.500], ["M9", 158.680, 16.500], ["M9", 158.680, 20.500],
  ["M9", 153.080, 54.500], ["M9", 153.080, 58.500], ["M9", 153.080, 62.500], ["M9", 153.080, 66.500],
  ["M9", 153.080, 70.500], ["M9", 158.680, 54.500], ["M9", 158.680, 58.500], ["M9", 158.680, 62.500],
  ["M9", 158.680, 66.500], ["M9", 158.680, 70.500], ["M9", 153.080, 104.500], ["M9", 153.080, 108.500],
  ["M9", 153.080, 112.500], ["M9", 153.080, 116.500], ["M9", 153.080, 120.500], ["M9", 158.680, 104.500],
  ["M9", 158.680, 108.500], ["M9", 158.680, 112.500], ["M9", 158.680, 116.500], ["M9", 158.680, 120.500],
  ["M9", 153.080, 154.500], ["M9", 153.080, 158.500], ["M9", 153.080, 162.500], ["M9", 153.080, 166.500],
  ["M9", 153.080, 170.500], ["M9", 158.680, 154.500], ["M9", 158.680, 158.500], ["M9", 158.680, 162.500],
  ["M9", 158.680, 166.500], ["M9", 158.680, 170.500], ["M9", 153.080, 204.500], ["M9", 153.080, 208.500],
  ["M9", 153.080, 212.500], ["M9", 153.080, 216.500], ["M9", 153.080, 220.500], ["M9", 158.680, 204.500],
  ["M9", 158.680, 208.500], ["M9", 158.680, 212.500], ["M9", 158.680, 216.500], ["M9", 158.680, 220.500],
  ["M9", 153.080, 254.500], ["M9", 153.080, 258.500], ["M9", 153.080, 262.500], ["M9", 153.080, 266.500],
  ["M9", 153.080, 270.500], ["M9", 158.680, 254.500], ["M9", 158.680, 258.500], ["M9", 158.680, 262.500],
  ["M9", 158.680, 266.500], ["M9", 158.680, 270.500], ["M9", 153.080, 304.500], ["M9", 153.080, 308.500],
  ["M9", 153.080, 312.500], ["M9", 153.080, 316.500], ["M9", 153.080, 320.500], ["M9", 158.680, 304.500],
  ["M9", 158.680, 308.500], ["M9", 158.680, 312.500], ["M9", 158.680, 316.500], ["M9", 158.680, 320.500],
  ["M9", 203.080, 4.500], ["M9", 203.080, 8.500], ["M9", 203.080, 12.500], ["M9", 203.080, 16.500],
  ["M9", 203.080, 20.500], ["M9", 208.680, 4.500], ["M9", 208.680, 8.500], ["M9", 208.680, 12.500],
  ["M9", 208.680, 16.500], ["M9", 208.680, 20.500], ["M9", 203.080, 54.500], ["M9", 203.080, 58.500],
  ["M9", 203.080, 62.500], ["M9", 203.080, 66.500], ["M9", 203.080, 70.500], ["M9", 208.680, 54.500],
  ["M9", 208.680, 58.500], ["M9", 208.680, 62.500], ["M9", 208.680, 66.500], ["M9", 208.680, 70.500],
  ["M9", 203.080, 104.500], ["M9", 203.080, 108.500], ["M9", 203.080, 112.500], ["M9", 203.080, 116.500],
  ["M9", 203.080, 120.500], ["M9", 208.680, 104.500], ["M9", 208.680, 108.500], ["M9", 208.680, 112.500],
  ["M9", 208.680, 116.500], ["M9", 208.680, 120.500], ["M9", 203.080, 154.500], ["M9", 203.080, 158.500],
  ["M9", 203.080, 162.500], ["M9", 203.080, 166.500], ["M9", 203.080, 170.500], ["M9", 208.680, 154.500],
  ["M9", 208.680, 158.500], ["M9", 208.680, 162.500], ["M9", 208.680, 166.500], ["M9", 208.680, 170.500],
  ["M9", 203.080, 204.500], ["M9", 203.080, 208.500], ["M9", 203.080, 212.500], ["M9", 203.080, 216.500],
  ["M9", 203.080, 220.500], ["M9", 208.680, 204.500], ["M9", 208.680, 208.500], ["M9", 208.680, 212.500],
  ["M9", 208.680, 216.500], ["M9", 208.680, 220.500], ["M9", 203.080, 254.500], ["M9", 203.080, 258.500],
  ["M9", 203.080, 262.500], ["M9", 203.080, 266.500], ["M9", 203.080, 270.500], ["M9", 208.680, 254.500],
  ["M9", 208.680, 258.500], ["M9", 208.680, 262.500], ["M9", 208.680, 266.500], ["M9", 208.680, 270.500],
  ["M9", 203.080, 304.500], ["M9", 203.080, 308.500], ["M9", 203.080, 312.500], ["M9", 203.080, 316.500],
  ["M9", 203.080, 320.500], ["M9", 208.680, 304.500], ["M9", 208.680, 308.500], ["M9", 208.680, 312.500],
  ["M9", 208.680, 316.500], ["M9", 208.680, 320.500], ["M9", 253.080, 4.500], ["M9", 253.080, 8.500],
  ["M9", 253.080, 12.500], ["M9", 253.080, 16.500], ["M9", 253.080, 20.500], ["M9", 258.680, 4.500],
  ["M9", 258.680, 8.500], ["M9", 258.680, 12.500], ["M9", 258.680, 16.500], ["M9", 258.680, 20.500],
  ["M9", 253.080, 54.500], ["M9", 253.080, 58.500], ["M9", 253.080, 62.500], ["M9", 253.080, 66.500],
  ["M9", 253.080, 70.500], ["M9", 258.680, 54.500], ["M9", 258.680, 58.500], ["M9", 258.680, 62.500],
  ["M9", 258.680, 66.500], ["M9", 258.680, 70.500], ["M9", 253.080, 104.500], ["M9", 253.080, 108.500],
  ["M9", 253.080, 112.500], ["M9", 253.080, 116.500], ["M9", 253.080, 120.500], ["M9", 258.680, 104.500],
  ["M9", 258.680, 108.500], ["M9", 258.680, 112.500], ["M9", 258.680, 116.500], ["M9", 258.680, 120.500],
  ["M9", 253.080, 154.500], ["M9", 253.080, 158.500], ["M9", 253.080, 162.500], ["M9", 253.080, 166.500],
  ["M9", 253.080, 170.500], ["M9", 258.680, 154.500], ["M9", 258.680, 158.500], ["M9", 258.680, 162.500],
  ["M9", 258.680, 166.500], ["M9", 258.680, 170.500], ["M9", 253.080, 204.500], ["M9", 253.080, 208.500],
  ["M9", 253.080, 212.500], ["M9", 253.080, 216.500], ["M9", 253.080, 220.500], ["M9", 258.680, 204.500],
  ["M9", 258.680, 208.500], ["M9", 258.680, 212.500], ["M9", 258.680, 216.500], ["M9", 258.680, 220.500],
  ["M9", 253.080, 254.500], ["M9", 253.080, 258.500], ["M9", 253.080, 262.500], ["M9", 253.080, 266.500],
  ["M9", 253.080, 270.500], ["M9", 258.680, 254.500], ["M9", 258.680, 258.500], ["M9", 258.680, 262.500],
  ["M9", 258.680, 266.500], ["M9", 258.680, 270.500], ["M9", 253.080, 304.500], ["M9", 253.080, 308.500],
  ["M9", 253.080, 312.500], ["M9", 253.080, 316.500], ["M9", 253.080, 320.500], ["M9", 258.680, 304.500],
  ["M9", 258.680, 308.500], ["M9", 258.680, 312.500], ["M9", 258.680, 316.500], ["M9", 258.680, 320.500],
  ["M9", 303.080, 4.500], ["M9", 303.080, 8.500], ["M9", 303.080, 12.500], ["M9", 303.080, 16.500],
  ["M9", 303.080, 20.500], ["M9", 308.680, 4.500], ["M9", 308.680, 8.500], ["M9", 308.680, 12.500],
  ["M9", 308.680, 16.500], ["M9", 308.680, 20.500], ["M9", 303.080, 54.500], ["M9", 303.080, 58.500],
  ["M9", 303.080, 62.500], ["M9", 303.080, 66.500], ["M9", 303.080, 70.500], ["M9", 308.680, 54.500],
  ["M9", 308.680, 58.500], ["M9", 308.680, 62.500], ["M9", 308.680, 66.500], ["M9", 308.680, 70.500],
  ["M9", 303.080, 104.500], ["M9", 303.080, 108.500], ["M9", 303.080, 112.500], ["M9", 303.080, 116.500],
  ["M9", 303.080, 120.500], ["M9", 308.680, 104.500], ["M9", 308.680, 108.500], ["M9", 308.680, 112.500],
  ["M9", 308.680, 116.500], ["M9", 308.680, 120.500], ["M9", 303.080, 154.500], ["M9", 303.080, 158.500],
  ["M9", 303.080, 162.500], ["M9", 303.080, 166.500], ["M9", 303.080, 170.500], ["M9", 308.680, 154.500],
  ["M9", 308.680, 158.500], ["M9", 308.680, 162.500], ["M9", 308.680, 166.500], ["M9", 308.680, 170.500],
  ["M9", 303.080, 204.500], ["M9", 303.080, 208.500], ["M9", 303.080, 212.500], ["M9", 303.080, 216.500],
  ["M9", 303.080, 220.500], ["M9", 308.680, 204.500], ["M9", 308.680, 208.500], ["M9", 308.680, 212.500],
  ["M9", 308.680, 216.500], ["M9", 308.680, 220.500], ["M9", 303.080, 254.500], ["M9", 303.080, 258.500],
  ["M9", 303.080, 262.500], ["M9", 303.080, 266.500], ["M9", 303.080, 270.500], ["M9", 308.680, 254.500],
  ["M9", 308.680, 258.500], ["M9", 308.680, 262.500], ["M9", 308.680, 266.500], ["M9", 308.680, 270.500],
  ["M9", 303.080, 304.500], ["M9", 303.080, 308.500], ["M9", 303.080, 312.500], ["M9", 303.080, 316.500],
  ["M9", 303.080, 320.500], ["M9", 308.680, 304.500], ["M9", 308.680, 308.500], ["M9", 308.680, 312.500],
  ["M9", 308.680, 316.500], ["M9", 308.680, 320.500], ["M9", 353.080, 4.500], ["M9", 353.080, 8.500],
  ["M9", 353.080, 12.500], ["M9", 353.080, 16.500], ["M9", 353.080, 20.500], ["M9", 358.680, 4.500],
  ["M9", 358.680, 8.500], ["M9", 358.680, 12.500], ["M9", 358.680, 16.500], ["M9", 358.680, 20.500],
  ["M9", 353.080, 54.500], ["M9", 353.080, 58.500], ["M9", 353.080, 62.500], ["M9", 353.080, 66.500],
  ["M9", 353.080, 70.500], ["M9", 358.680, 54.500], ["M9", 358.680, 58.500], ["M9", 358.680, 62.500],
  ["M9", 358.680, 66.500], ["M9", 358.680, 70.500], ["M9", 353.080, 104.500], ["M9", 353.080, 108.500],
  ["M9", 353.080, 112.500], ["M9", 353.080, 116.500], ["M9", 353.080, 120.500], ["M9", 358.680, 104.500],
  ["M9", 358.680, 108.500], ["M9", 358.680, 112.500], ["M9", 358.680, 116.500], ["M9", 358.680, 120.500],
  ["M9", 353.080, 154.500], ["M9", 353.080, 158.500], ["M9", 353.080, 162.500], ["M9", 353.080, 166.500],
  ["M9", 353.080, 170.500], ["M9", 358.680, 154.500], ["M9", 358.680, 158.500], ["M9", 358.680, 162.500],
  ["M9", 358.680, 166.500], ["M9", 358.680, 170.500], ["M9", 353.080, 204.500], ["M9", 353.080, 208.500],
  ["M9", 353.080, 212.500], ["M9", 353.080, 216.500], ["M9", 353.080, 220.500], ["M9", 358.680, 204.500],
  ["M9", 358.680, 208.500], ["M9", 358.680, 212.500], ["M9", 358.680, 216.500], ["M9", 358.680, 220.500],
  ["M9", 353.080, 254.500], ["M9", 353.080, 258.500], ["M9", 353.080, 262.500], ["M9", 353.080, 266.500],
  ["M9", 353.080, 270.500], ["M9", 358.680, 254.500], ["M9", 358.680, 258.500], ["M9", 358.680, 262.500],
  ["M9", 358.680, 266.500], ["M9", 358.680, 270.500], ["M9", 353.080, 304.500], ["M9", 353.080, 308.500],
  ["M9", 353.080, 312.500], ["M9", 353.080, 316.500], ["M9", 353.080, 320.500], ["M9", 358.680, 304.500],
  ["M9", 358.680, 308.500], ["M9", 358.680, 312.500], ["M9", 358.680, 316.500], ["M9", 358.680, 320.500],
  ["M9", 403.080, 4.500], ["M9", 403.080, 8.500], ["M9", 403.080, 12.500], ["M9", 403.080, 16.500],
  ["M9", 403.080, 20.500], ["M9", 408.680, 4.500], ["M9", 408.680, 8.500], ["M9", 408.680, 12.500],
  ["M9", 408.680, 16.500], ["M9", 408.680, 20.500], ["M9", 403.080, 54.500], ["M9", 403.080, 58.500],
  ["M9", 403.080, 62.500], ["M9", 403.080, 66.500], ["M9", 403.080, 70.500], ["M9", 408.680, 54.500],
  ["M9", 408.680, 58.500], ["M9", 408.680, 62.500], ["M9", 408.680, 66.500], ["M9", 408.680, 70.500],
  ["M9", 403.080, 104.500], ["M9", 403.080, 108.500], ["M9", 403.080, 112.500], ["M9", 403.080, 116.500],
  ["M9", 403.080, 120.500], ["M9", 408.680, 104.500], ["M9", 408.680, 108.500], ["M9", 408.680, 112.500],
  ["M9", 408.680, 116.500], ["M9", 408.680, 120.500], ["M9", 403.080, 154.500], ["M9", 403.080, 158.500],
  ["M9", 403.080, 162.500], ["M9", 403.080, 166.500], ["M9", 403.080, 170.500], ["M9", 408.680, 154.500],
  ["M9", 408.680, 158.500], ["M9", 408.680, 162.500], ["M9", 408.680, 166.500], ["M9", 408.680, 170.500],
  ["M9", 403.080, 204.500], ["M9", 403.080, 208.500], ["M9", 403.080, 212.500], ["M9", 403.080, 216.500],
  ["M9", 403.080, 220.500], ["M9", 408.680, 204.500], ["M9", 408.680, 208.500], ["M9", 408.680, 212.500],
  ["M9", 408.680, 216.500], ["M9", 408.680, 220.500], ["M9", 403.080, 254.500], ["M9", 403.080, 258.500],
  ["M9", 403.080, 262.500], ["M9", 403.080, 266.500], ["M9", 403.080, 270.500], ["M9", 408.680, 254.500],
  ["M9", 408.680, 258.500], ["M9", 408.680, 262.500], ["M9", 408.680, 266.500], ["M9", 408.680, 270.500],
  ["M9", 403.080, 304.500], ["M9", 403.080, 308.500], ["M9", 403.080, 312.500], ["M9", 403.080, 316.500],
  ["M9", 403.080, 320.500], ["M9", 408.680, 304.500], ["M9", 408.680, 308.500], ["M9", 408.680, 312.500],
  ["M9", 408.680, 316.500], ["M9", 408.680, 320.500], ["M9", 453.080, 4.500], ["M9", 453.080, 8.500],
  ["M9", 453.080, 12.500], ["M9", 453.080, 16.500], ["M9", 453.080, 20.500], ["M9", 458.680, 4.500],
  ["M9", 458.680, 8.500], ["M9", 458.680, 12.500], ["M9", 458.680, 16.500], ["M9", 458.680, 20.500],
  ["M9", 453.080, 54.500], ["M9", 453.080, 58.500], ["M9", 453.080, 62.500], ["M9", 453.080, 66.500],
  ["M9", 453.080, 70.500], ["M9", 458.680, 54.500], ["M9", 458.680, 58.500], ["M9", 458.680, 62.500],
  ["M9", 458.680, 66.500], ["M9", 458.680, 70.500], ["M9", 453.080, 104.500], ["M9", 453.080, 108.500],
  ["M9", 453.080, 112.500], ["M9", 453.080, 116.500], ["M9", 453.080, 120.500], ["M9", 458.680, 104.500],
  ["M9", 458.680, 108.500], ["M9", 458.680, 112.500], ["M9", 458.680, 116.500], ["M9", 458.680, 120.500],
  ["M9", 453.080, 154.500], ["M9", 453.080, 158.500], ["M9", 453.080, 162.500], ["M9", 453.080, 166.500],
  ["M9", 453.080, 170.500], ["M9", 458.680, 154.500], ["M9", 458.680, 158.500], ["M9", 458.680, 162.500],
  ["M9", 458.680, 166.500], ["M9", 458.680, 170.500], ["M9", 453.080, 204.500], ["M9", 453.080, 208.500],
  ["M9", 453.080, 212.500], ["M9", 453.080, 216.500], ["M9", 453.080, 220.500], ["M9", 458.680, 204.500],
  ["M9", 458.680, 208.500], ["M9", 458.680, 212.500], ["M9", 458.680, 216.500], ["M9", 458.680, 220.500],
  ["M9", 453.080, 254.500], ["M9", 453.080, 258.500], ["M9", 453.080, 262.500], ["M9", 453.080, 266.500],
  ["M9", 453.080, 270.500], ["M9", 458.680, 254.500], ["M9", 458.680, 258.500], ["M9", 458.680, 262.500],
  ["M9", 458.680, 266.500], ["M9", 458.680, 270.500], ["M9", 453.080, 304.500], ["M9", 453.080, 308.500],
  ["M9", 453.080, 312.500], ["M9", 453.080, 316.500], ["M9", 453.080, 320.500], ["M9", 458.680, 304.500],
  ["M9", 458.680, 308.500], ["M9", 458.680, 312.500], ["M9", 458.680, 316.500], ["M9", 458.680, 320.500],
  ["M9", 503.080, 4.500], ["M9", 503.080, 8.500], ["M9", 503.080, 12.500], ["M9", 503.080, 16.500],
  ["M9", 503.080, 20.500], ["M9", 508.680, 4.500], ["M9", 508.680, 8.500], ["M9", 508.680, 12.500],
  ["M9", 508.680, 16.500], ["M9", 508.680, 20.500], ["M9", 503.080, 54.500], ["M9", 503.080, 58.500],
  ["M9", 503.080, 62.500], ["M9", 503.080, 66.500], ["M9", 503.080, 70.500], ["M9", 508.680, 54.500],
  ["M9", 508.680, 58.500], ["M9", 508.680, 62.500], ["M9", 508.680, 66.500], ["M9", 508.680, 70.500],
  ["M9", 503.080, 104.500], ["M9", 503.080, 108.500], ["M9", 503.080, 112.500], ["M9", 503.080, 116.500],
  ["M9", 503.080, 120.500], ["M9", 508.680, 104.500], ["M9", 508.680, 108.500], ["M9", 508.680, 112.500],
  ["M9", 508.680, 116.500], ["M9", 508.680, 120.500], ["M9", 503.080, 154.500], ["M9", 503.080, 158.500],
  ["M9", 503.080, 162.500], ["M9", 503.080, 166.500], ["M9", 503.080, 170.500], ["M9", 508.680, 154.500],
  ["M9", 508.680, 158.500], ["M9", 508.680, 162.500], ["M9", 508.680, 166.500], ["M9", 508.680, 170.500],
  ["M9", 503.080, 204.500], ["M9", 503.080, 208.500], ["M9", 503.080, 212.500], ["M9", 503.080, 216.500],
  ["M9", 503.080, 220.500], ["M9", 508.680, 204.500], ["M9", 508.680, 208.500], ["M9", 508.680, 212.500],
  ["M9", 508.680, 216.500], ["M9", 508.680, 220.500], ["M9", 503.080, 254.500], ["M9", 503.080, 258.500],
  ["M9", 503.080, 262.500], ["M9", 503.080, 266.500], ["M9", 503.080, 270.500], ["M9", 508.680, 254.500],
  ["M9", 508.680, 258.500], ["M9", 508.680, 262.500], ["M9", 508.680, 266.500], ["M9", 508.680, 270.500],
  ["M9", 503.080, 304.500], ["M9", 503.080, 308.500], ["M9", 503.080, 312.500], ["M9", 503.080, 316.500],
  ["M9", 503.080, 320.500], ["M9", 508.680, 304.500], ["M9", 508.680, 308.500], ["M9", 508.680, 312.500],
  ["M9", 508.680, 316.500], ["M9", 508.680, 320.500], ["M9", 553.080, 4.500], ["M9", 553.080, 8.500],
  ["M9", 553.080, 12.500], ["M9", 553.080, 16.500], ["M9", 553.080, 20.500], ["M9", 558.680, 4.500],
  ["M9", 558.680, 8.500], ["M9", 558.680, 12.500], ["M9", 558.680, 16.500], ["M9", 558.680, 20.500],
  ["M9", 553.080, 54.500], ["M9", 553.080, 58.500], ["M9", 553.080, 62.500], ["M9", 553.080, 66.500],
  ["M9", 553.080, 70.500], ["M9", 558.680, 54.500], ["M9", 558.680, 58.500], ["M9", 558.680, 62.500],
  ["M9", 558.680, 66.500], ["M9", 558.680, 70.500], ["M9", 553.080, 104.500], ["M9", 553.080, 108.500],
  ["M9", 553.080, 112.500], ["M9", 553.080, 116.500], ["M9", 553.080, 120.500], ["M9", 558.680, 104.500],
  ["M9", 558.680, 108.500], ["M9", 558.680, 112.500], ["M9", 558.680, 116.500], ["M9", 558.680, 120.500],
  ["M9", 553.080, 154.500], ["M9", 553.080, 158.500], ["M9", 553.080, 162.500], ["M9", 553.080, 166.500],
  ["M9", 553.080, 170.500], ["M9", 558.680, 154.500], ["M9", 558.680, 158.500], ["M9", 558.680, 162.500],
  ["M9", 558.680, 166.500], ["M9", 558.680, 170.500], ["M9", 553.080, 204.500], ["M9", 553.080, 208.500],
  ["M9", 553.080, 212.500], ["M9", 553.080, 216.500], ["M9", 553.080, 220.500], ["M9", 558.680, 204.500],
  ["M9", 558.680, 208.500], ["M9", 558.680, 212.500], ["M9", 558.680, 216.500], ["M9", 558.680, 220.500],
  ["M9", 553.080, 254.500], ["M9", 553.080, 258.500], ["M9", 553.080, 262.500], ["M9", 553.080, 266.500],
  ["M9", 553.080, 270.500], ["M9", 558.680, 254.500], ["M9", 558.680, 258.500], ["M9", 558.680, 262.500],
  ["M9", 558.680, 266.500], ["M9", 558.680, 270.500], ["M9", 553.080, 304.500], ["M9", 553.080, 308.500],
  ["M9", 553.080, 312.500], ["M9", 553.080, 316.500], ["M9", 553.080, 320.500], ["M9", 558.680, 304.500],
  ["M9", 558.680, 308.500], ["M9", 558.680, 312.500], ["M9", 558.680, 316.500], ["M9", 558.680, 320.500],
  ["M9", 603.080, 4.500], ["M9", 603.080, 8.500], ["M9", 603.080, 12.500], ["M9", 603.080, 16.500],
  ["M9", 603.080, 20.500], ["M9", 608.680, 4.500], ["M9", 608.680, 8.500], ["M9", 608.680, 12.500],
  ["M9", 608.680, 16.500], ["M9", 608.680, 20.500], ["M9", 603.080, 54.500], ["M9", 603.080, 58.500],
  ["M9", 603.080, 62.500], ["M9", 603.080, 66.500], ["M9", 603.080, 70.500], ["M9", 608.680, 54.500],
  ["M9", 608.680, 58.500], ["M9", 608.680, 62.500], ["M9", 608.680, 66.500], ["M9", 608.680, 70.500],
  ["M9", 603.080, 104.500], ["M9", 603.080, 108.500], ["M9", 603.080, 112.500], ["M9", 603.080, 116.500],
  ["M9", 603.080, 120.500], ["M9", 608.680, 104.500], ["M9", 608.680, 108.500], ["M9", 608.680, 112.500],
  ["M9", 608.680, 116.500], ["M9", 608.680, 120.500], ["M9", 603.080, 154.500], ["M9", 603.080, 158.500],
  ["M9", 603.080, 162.500], ["M9", 603.080, 166.500], ["M9", 603.080, 170.500], ["M9", 608.680, 154.500],
  ["M9", 608.680, 158.500], ["M9", 608.680, 162.500], ["M9", 608.680, 166.500], ["M9", 608.680, 170.500],
  ["M9", 603.080, 204.500], ["M9", 603.080, 208.500], ["M9", 603.080, 212.500], ["M9", 603.080, 216.500],
  ["M9", 603.080, 220.500], ["M9", 608.680, 204.500], ["M9", 608.680, 208.500], ["M9", 608.680, 212.500],
  ["M9", 608.680, 216.500], ["M9", 608.680, 220.500], ["M9", 603.080, 254.500], ["M9", 603.080, 258.500],
  ["M9", 603.080, 262.500], ["M9", 603.080, 266.500], ["M9", 603.080, 270.500], ["M9", 608.680, 254.500],
  ["M9", 608.680, 258.500], ["M9", 608.680, 262.500], ["M9", 608.680, 266.500], ["M9", 608.680, 270.500],
  ["M9", 603.080, 304.500], ["M9", 603.080, 308.500], ["M9", 603.080, 312.500], ["M9", 603.080, 316.500],
  ["M9", 603.080, 320.500], ["M9", 608.680, 304.500], ["M9", 608.680, 308.500], ["M9", 608.680, 312.500],
  ["M9", 608.680, 316.500], ["M9", 608.680, 320.500], ["M9", 653.080, 4.500], ["M9", 653.080, 8.500],
  ["M9", 653.080, 12.500], ["M9", 653.080, 16.500], ["M9", 653.080, 20.500], ["M9", 658.680, 4.500],
  ["M9", 658.680, 8.500], ["M9", 658.680, 12.500], ["M9", 658.680, 16.500], ["M9", 658.680, 20.500],
  ["M9", 653.080, 54.500], ["M9", 653.080, 58.500], ["M9", 653.080, 62.500], ["M9", 653.080, 66.500],
  ["M9", 653.080, 70.500], ["M9", 658.680, 54.500], ["M9", 658.680, 58.500], ["M9", 658.680, 62.500],
  ["M9", 658.680, 66.500], ["M9", 658.680, 70.500], ["M9", 653.080, 104.500], ["M9", 653.080, 108.500],
  ["M9", 653.080, 112.500], ["M9", 653.080, 116.500], ["M9", 653.080, 120.500], ["M9", 658.680, 104.500],
  ["M9", 658.680, 108.500], ["M9", 658.680, 112.500], ["M9", 658.680, 116.500], ["M9", 658.680, 120.500],
  ["M9", 653.080, 154.500], ["M9", 653.080, 158.500], ["M9", 653.080, 162.500], ["M9", 653.080, 166.500],
  ["M9", 653.080, 170.500], ["M9", 658.680, 154.500], ["M9", 658.680, 158.500], ["M9", 658.680, 162.500],
  ["M9", 658.680, 166.500], ["M9", 658.680, 170.500], ["M9", 653.080, 204.500], ["M9", 653.080, 208.500],
  ["M9", 653.080, 212.500], ["M9", 653.080, 216.500], ["M9", 653.080, 220.500], ["M9", 658.680, 204.500],
  ["M9", 658.680, 208.500], ["M9", 658.680, 212.500], ["M9", 658.680, 216.500], ["M9", 658.680, 220.500],
  ["M9", 653.080, 254.500], ["M9", 653.080, 258.500], ["M9", 653.080, 262.500], ["M9", 653.080, 266.500],
  ["M9", 653.080, 270.500], ["M9", 658.680, 254.500], ["M9", 658.680, 258.500], ["M9", 658.680, 262.500],
  ["M9", 658.680, 266.500], ["M9", 658.680, 270.500], ["M9", 653.080, 304.500], ["M9", 653.080, 308.500],
  ["M9", 653.080, 312.500], ["M9", 653.080, 316.500], ["M9", 653.080, 320.500], ["M9", 658.680, 304.500],
  ["M9", 658.680, 308.500], ["M9", 658.680, 312.500], ["M9", 658.680, 316.500], ["M9", 658.680, 320.500]
]
# end of bump sources
