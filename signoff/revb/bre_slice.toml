include = "signoff/bre_slice.limits.toml"
name = "bre_slice-revb"
design = "designs/revb/bre_slice.json"

[files]
synth = "build/revb/bre_slice/synth.v"
odb = "build/revb/bre_slice/final.odb"
gds = "build/revb/bre_slice/final.gds"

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

# The rounding is a functional ECO on the base's routed database. Placement
# holds the SRAMs and every base cell in its place, except 23 inverters on
# lane 0's held sum that only the truncating output register read. The ECO
# removes them with its sweep.
[frozen]
start = "build/bre_slice/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["_16418_", "_16419_", "_16420_", "_16421_", "_16422_", "_16423_", "_16424_", "_16425_",
          "_16426_", "_16427_", "_16428_", "_16429_", "_16430_", "_16431_", "_16432_", "_16433_",
          "_16434_", "_16435_", "_16436_", "_16437_", "_16438_", "_16439_", "_16440_"]
reason = "the ECO removes the logic that only the truncated partial sums read"

[[extra_bench]]
top = "bre_slice_port_tb"
files = ["build/revb/tests/bench/bre_slice_port_tb.sv"]
plusargs = ["+slice=0 +seed=1 +cases=tests/revb_cases", "+slice=1 +seed=2 +cases=tests/revb_cases",
            "+slice=2 +seed=3 +cases=tests/revb_cases", "+slice=3 +seed=4 +cases=tests/revb_cases"]
