include = "signoff/bre_search.limits.toml"
design = "designs/bre_search.json"

[files]
synth = "build/bre_search/synth.v"
odb = "build/bre_search/final.odb"
gds = "build/bre_search/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bre_search_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bre_search_shift.sdc"]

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

