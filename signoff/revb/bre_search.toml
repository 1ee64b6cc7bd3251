include = "signoff/bre_search.limits.toml"
name = "bre_search-revb"
design = "designs/revb/bre_search.json"

[files]
synth = "build/revb/bre_search/synth.v"
odb = "build/revb/bre_search/final.odb"
gds = "build/revb/bre_search/final.gds"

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

# The peak rule is a functional ECO on the base's routed database. Placement
# holds the SRAMs and every base cell in its place, except the cells that the
# ECO removes with its sweep, among them the flag's tie cell.
[frozen]
start = "build/bre_search/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["u_peaks.compare_bit*", "u_peaks.compare_weaker*", "peak_decided*",
          "u_flag_tie", "place2234", "_20567_", "_21798_", "_22010_", "_22071_", "_22462_"]
reason = "the peak rule adds seven registers on existing clock leaves and scan chains, and removes the logic that only the tied flag and the old header write enable read"
