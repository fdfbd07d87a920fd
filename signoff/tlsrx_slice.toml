include = "signoff/tlsrx_slice.limits.toml"
design = "designs/tlsrx_slice.json"

[files]
synth = "build/tlsrx_slice/synth.v"
odb = "build/tlsrx_slice/final.odb"
gds = "build/tlsrx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_slice_shift.sdc"]

# Every port meets a register of the engine in the same spine column. The
# engine keeps 400 ps of the cycle for its clock-to-output, the hop and the
# skew between the levels; its partner register's clock-to-output is at
# least 15 ps.
[[timing.port]]
name = "*"
input_ns = [0.015, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["ing_keep"]
reason = "the keep of every ingress beat follows from the byte count in the packet's tail word, so the slice does not read ing_keep"

[[allow]]
what = "unread_input"
names = ["ing_tail[14]", "ing_tail[15]"]
reason = "packets are at most 16,383 bytes long, so the top two bits of the tail's 16-bit byte count are always zero"

[[allow]]
what = "constant_output"
names = ["egr_keep[0]"]
reason = "every egress beat holds at least its first byte, so its first keep bit is always set"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains to scan_in and scan_out after synthesis"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.5
