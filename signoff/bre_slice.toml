include = "signoff/bre_slice.limits.toml"
design = "designs/bre_slice.json"

[files]
synth = "build/bre_slice/synth.v"
odb = "build/bre_slice/final.odb"
gds = "build/bre_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bre_slice_shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.025, 0.170]
output_ns = [-0.010, 0.130]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[power]
macro_mw.fakeram_256x128 = 0.02

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched during placement"

# The top's bench sees the slices only through powers, whose low bits the
# search drops. This bench checks every partial sum at the slice's pins, with
# random values on idle inputs.
[[extra_bench]]
top = "bre_slice_port_tb"
files = ["tests/bench/bre_slice_port_tb.sv"]
plusargs = ["+slice=0 +seed=1", "+slice=1 +seed=2", "+slice=2 +seed=3", "+slice=3 +seed=4"]
