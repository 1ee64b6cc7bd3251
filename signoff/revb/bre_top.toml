include = "signoff/bre_top.limits.toml"
name = "bre_top-revb"
design = "designs/revb/bre_top.json"

[files]
synth = "build/revb/bre_top/synth.v"
odb = "build/revb/bre_top/final.odb"
gds = "build/revb/bre_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bre_top_shift.sdc"]

[[timing.port]]
name = "snap_ready"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "axil_phase"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[power]
# BUMP FEED POINTS
# The power grid is frozen, so these are the base's points. The bump script
# (scripts/bump_sources.tcl) writes signoff/bre_top.toml only, so its points
# are copied here after every change to the bump plan.
sources.VDD = [
  ["M9", 18.528, 9.480],
  ["M9", 18.528, 12.680],
  ["M9", 18.528, 15.880],
  ["M9", 18.528, 19.080],
  ["M9", 18.528, 22.280],
  ["M9", 18.528, 59.480],
  ["M9", 18.528, 62.680],
  ["M9", 18.528, 65.880],
  ["M9", 18.528, 69.080],
  ["M9", 18.528, 72.280],
  ["M9", 18.528, 109.480],
  ["M9", 18.528, 112.680],
  ["M9", 18.528, 115.880],
  ["M9", 18.528, 119.080],
  ["M9", 18.528, 122.280],
  ["M9", 29.328, 9.480],
  ["M9", 29.328, 12.680],
  ["M9", 29.328, 15.880],
  ["M9", 29.328, 19.080],
  ["M9", 29.328, 22.280],
  ["M9", 29.328, 59.480],
  ["M9", 29.328, 62.680],
  ["M9", 29.328, 65.880],
  ["M9", 29.328, 69.080],
  ["M9", 29.328, 72.280],
  ["M9", 29.328, 109.480],
  ["M9", 29.328, 112.680],
  ["M9", 29.328, 115.880],
  ["M9", 29.328, 119.080],
  ["M9", 29.328, 122.280],
  ["M9", 72.528, 9.480],
  ["M9", 72.528, 12.680],
  ["M9", 72.528, 15.880],
  ["M9", 72.528, 19.080],
  ["M9", 72.528, 22.280],
  ["M9", 72.528, 59.480],
  ["M9", 72.528, 62.680],
  ["M9", 72.528, 65.880],
  ["M9", 72.528, 69.080],
  ["M9", 72.528, 72.280],
  ["M9", 72.528, 109.480],
  ["M9", 72.528, 112.680],
  ["M9", 72.528, 115.880],
  ["M9", 72.528, 119.080],
  ["M9", 72.528, 122.280],
  ["M9", 126.528, 9.480],
  ["M9", 126.528, 12.680],
  ["M9", 126.528, 15.880],
  ["M9", 126.528, 19.080],
  ["M9", 126.528, 22.280],
  ["M9", 126.528, 59.480],
  ["M9", 126.528, 62.680],
  ["M9", 126.528, 65.880],
  ["M9", 126.528, 69.080],
  ["M9", 126.528, 72.280],
  ["M9", 126.528, 109.480],
  ["M9", 126.528, 112.680],
  ["M9", 126.528, 115.880],
  ["M9", 126.528, 119.080],
  ["M9", 126.528, 122.280],
  ["M9", 169.728, 9.480],
  ["M9", 169.728, 12.680],
  ["M9", 169.728, 15.880],
  ["M9", 169.728, 19.080],
  ["M9", 169.728, 22.280],
  ["M9", 169.728, 59.480],
  ["M9", 169.728, 62.680],
  ["M9", 169.728, 65.880],
  ["M9", 169.728, 69.080],
  ["M9", 169.728, 72.280],
  ["M9", 169.728, 109.480],
  ["M9", 169.728, 112.680],
  ["M9", 169.728, 115.880],
  ["M9", 169.728, 119.080],
  ["M9", 169.728, 122.280],
  ["M9", 180.528, 9.480],
  ["M9", 180.528, 12.680],
  ["M9", 180.528, 15.880],
  ["M9", 180.528, 19.080],
  ["M9", 180.528, 22.280],
  ["M9", 180.528, 59.480],
  ["M9", 180.528, 62.680],
  ["M9", 180.528, 65.880],
  ["M9", 180.528, 69.080],
  ["M9", 180.528, 72.280],
  ["M9", 180.528, 109.480],
  ["M9", 180.528, 112.680],
  ["M9", 180.528, 115.880],
  ["M9", 180.528, 119.080],
  ["M9", 180.528, 122.280],
  ["M9", 223.728, 9.480],
  ["M9", 223.728, 12.680],
  ["M9", 223.728, 15.880],
  ["M9", 223.728, 19.080],
  ["M9", 223.728, 22.280],
  ["M9", 223.728, 59.480],
  ["M9", 223.728, 62.680],
  ["M9", 223.728, 65.880],
  ["M9", 223.728, 69.080],
  ["M9", 223.728, 72.280],
  ["M9", 223.728, 109.480],
  ["M9", 223.728, 112.680],
  ["M9", 223.728, 115.880],
  ["M9", 223.728, 119.080],
  ["M9", 223.728, 122.280],
  ["M9", 277.728, 9.480],
  ["M9", 277.728, 12.680],
  ["M9", 277.728, 15.880],
  ["M9", 277.728, 19.080],
  ["M9", 277.728, 22.280],
  ["M9", 277.728, 59.480],
  ["M9", 277.728, 62.680],
  ["M9", 277.728, 65.880],
  ["M9", 277.728, 69.080],
  ["M9", 277.728, 72.280],
  ["M9", 277.728, 109.480],
  ["M9", 277.728, 112.680],
  ["M9", 277.728, 115.880],
  ["M9", 277.728, 119.080],
  ["M9", 277.728, 122.280],
  ["M9", 320.928, 9.480],
  ["M9", 320.928, 12.680],
  ["M9", 320.928, 15.880],
  ["M9", 320.928, 19.080],
  ["M9", 320.928, 22.280],
  ["M9", 320.928, 59.480],
  ["M9", 320.928, 62.680],
  ["M9", 320.928, 65.880],
  ["M9", 320.928, 69.080],
  ["M9", 320.928, 72.280],
  ["M9", 320.928, 109.480],
  ["M9", 320.928, 112.680],
  ["M9", 320.928, 115.880],
  ["M9", 320.928, 119.080],
  ["M9", 320.928, 122.280],
  ["M9", 331.728, 9.480],
  ["M9", 331.728, 12.680],
  ["M9", 331.728, 15.880],
  ["M9", 331.728, 19.080],
  ["M9", 331.728, 22.280],
  ["M9", 331.728, 59.480],
  ["M9", 331.728, 62.680],
  ["M9", 331.728, 65.880],
  ["M9", 331.728, 69.080],
  ["M9", 331.728, 72.280],
  ["M9", 331.728, 109.480],
  ["M9", 331.728, 112.680],
  ["M9", 331.728, 115.880],
  ["M9", 331.728, 119.080],
  ["M9", 331.728, 122.280],
  ["M9", 374.928, 9.480],
  ["M9", 374.928, 12.680],
  ["M9", 374.928, 15.880],
  ["M9", 374.928, 19.080],
  ["M9", 374.928, 22.280],
  ["M9", 374.928, 59.480],
  ["M9", 374.928, 62.680],
  ["M9", 374.928, 65.880],
  ["M9", 374.928, 69.080],
  ["M9", 374.928, 72.280],
  ["M9", 374.928, 109.480],
  ["M9", 374.928, 112.680],
  ["M9", 374.928, 115.880],
  ["M9", 374.928, 119.080],
  ["M9", 374.928, 122.280],
  ["M9", 418.128, 9.480],
  ["M9", 418.128, 12.680],
  ["M9", 418.128, 15.880],
  ["M9", 418.128, 19.080],
  ["M9", 418.128, 22.280],
  ["M9", 418.128, 59.480],
  ["M9", 418.128, 62.680],
  ["M9", 418.128, 65.880],
  ["M9", 418.128, 69.080],
  ["M9", 418.128, 72.280],
  ["M9", 418.128, 109.480],
  ["M9", 418.128, 112.680],
  ["M9", 418.128, 115.880],
  ["M9", 418.128, 119.080],
  ["M9", 418.128, 122.280],
  ["M9", 428.928, 9.480],
  ["M9", 428.928, 12.680],
  ["M9", 428.928, 15.880],
  ["M9", 428.928, 19.080],
  ["M9", 428.928, 22.280],
  ["M9", 428.928, 59.480],
  ["M9", 428.928, 62.680],
  ["M9", 428.928, 65.880],
  ["M9", 428.928, 69.080],
  ["M9", 428.928, 72.280],
  ["M9", 428.928, 109.480],
  ["M9", 428.928, 112.680],
  ["M9", 428.928, 115.880],
  ["M9", 428.928, 119.080],
  ["M9", 428.928, 122.280],
  ["M9", 472.128, 9.480],
  ["M9", 472.128, 12.680],
  ["M9", 472.128, 15.880],
  ["M9", 472.128, 19.080],
  ["M9", 472.128, 22.280],
  ["M9", 472.128, 59.480],
  ["M9", 472.128, 62.680],
  ["M9", 472.128, 65.880],
  ["M9", 472.128, 69.080],
  ["M9", 472.128, 72.280],
  ["M9", 472.128, 109.480],
  ["M9", 472.128, 112.680],
  ["M9", 472.128, 115.880],
  ["M9", 472.128, 119.080],
  ["M9", 472.128, 122.280],
  ["M9", 482.928, 9.480],
  ["M9", 482.928, 12.680],
  ["M9", 482.928, 15.880],
  ["M9", 482.928, 19.080],
  ["M9", 482.928, 22.280],
  ["M9", 482.928, 59.480],
  ["M9", 482.928, 62.680],
  ["M9", 482.928, 65.880],
  ["M9", 482.928, 69.080],
  ["M9", 482.928, 72.280],
  ["M9", 482.928, 109.480],
  ["M9", 482.928, 112.680],
  ["M9", 482.928, 115.880],
  ["M9", 482.928, 119.080],
  ["M9", 482.928, 122.280],
  ["M9", 526.128, 9.480],
  ["M9", 526.128, 12.680],
  ["M9", 526.128, 15.880],
  ["M9", 526.128, 19.080],
  ["M9", 526.128, 22.280],
  ["M9", 526.128, 59.480],
  ["M9", 526.128, 62.680],
  ["M9", 526.128, 65.880],
  ["M9", 526.128, 69.080],
  ["M9", 526.128, 72.280],
  ["M9", 526.128, 109.480],
  ["M9", 526.128, 112.680],
  ["M9", 526.128, 115.880],
  ["M9", 526.128, 119.080],
  ["M9", 526.128, 122.280],
  ["M9", 569.328, 9.480],
  ["M9", 569.328, 12.680],
  ["M9", 569.328, 15.880],
  ["M9", 569.328, 19.080],
  ["M9", 569.328, 22.280],
  ["M9", 569.328, 59.480],
  ["M9", 569.328, 62.680],
  ["M9", 569.328, 65.880],
  ["M9", 569.328, 69.080],
  ["M9", 569.328, 72.280],
  ["M9", 569.328, 109.480],
  ["M9", 569.328, 112.680],
  ["M9", 569.328, 115.880],
  ["M9", 569.328, 119.080],
  ["M9", 569.328, 122.280],
  ["M9", 580.128, 9.480],
  ["M9", 580.128, 12.680],
  ["M9", 580.128, 15.880],
  ["M9", 580.128, 19.080],
  ["M9", 580.128, 22.280],
  ["M9", 580.128, 59.480],
  ["M9", 580.128, 62.680],
  ["M9", 580.128, 65.880],
  ["M9", 580.128, 69.080],
  ["M9", 580.128, 72.280],
  ["M9", 580.128, 109.480],
  ["M9", 580.128, 112.680],
  ["M9", 580.128, 115.880],
  ["M9", 580.128, 119.080],
  ["M9", 580.128, 122.280],
  ["M9", 623.328, 9.480],
  ["M9", 623.328, 12.680],
  ["M9", 623.328, 15.880],
  ["M9", 623.328, 19.080],
  ["M9", 623.328, 22.280],
  ["M9", 623.328, 59.480],
  ["M9", 623.328, 62.680],
  ["M9", 623.328, 65.880],
  ["M9", 623.328, 69.080],
  ["M9", 623.328, 72.280],
  ["M9", 623.328, 109.480],
  ["M9", 623.328, 112.680],
  ["M9", 623.328, 115.880],
  ["M9", 623.328, 119.080],
  ["M9", 623.328, 122.280],
  ["M9", 677.328, 9.480],
  ["M9", 677.328, 12.680],
  ["M9", 677.328, 15.880],
  ["M9", 677.328, 19.080],
  ["M9", 677.328, 22.280],
  ["M9", 677.328, 59.480],
  ["M9", 677.328, 62.680],
  ["M9", 677.328, 65.880],
  ["M9", 677.328, 69.080],
  ["M9", 677.328, 72.280],
  ["M9", 677.328, 109.480],
  ["M9", 677.328, 112.680],
  ["M9", 677.328, 115.880],
  ["M9", 677.328, 119.080],
  ["M9", 677.328, 122.280],
  ["M9", 720.528, 9.480],
  ["M9", 720.528, 12.680],
  ["M9", 720.528, 15.880],
  ["M9", 720.528, 19.080],
  ["M9", 720.528, 22.280],
  ["M9", 720.528, 59.480],
  ["M9", 720.528, 62.680],
  ["M9", 720.528, 65.880],
  ["M9", 720.528, 69.080],
  ["M9", 720.528, 72.280],
  ["M9", 720.528, 109.480],
  ["M9", 720.528, 112.680],
  ["M9", 720.528, 115.880],
  ["M9", 720.528, 119.080],
  ["M9", 720.528, 122.280],
  ["M9", 731.328, 9.480],
  ["M9", 731.328, 12.680],
  ["M9", 731.328, 15.880],
  ["M9", 731.328, 19.080],
  ["M9", 731.328, 22.280],
  ["M9", 731.328, 59.480],
  ["M9", 731.328, 62.680],
  ["M9", 731.328, 65.880],
  ["M9", 731.328, 69.080],
  ["M9", 731.328, 72.280],
  ["M9", 731.328, 109.480],
  ["M9", 731.328, 112.680],
  ["M9", 731.328, 115.880],
  ["M9", 731.328, 119.080],
  ["M9", 731.328, 122.280],
  ["M9", 774.528, 9.480],
  ["M9", 774.528, 12.680],
  ["M9", 774.528, 15.880],
  ["M9", 774.528, 19.080],
  ["M9", 774.528, 22.280],
  ["M9", 774.528, 59.480],
  ["M9", 774.528, 62.680],
  ["M9", 774.528, 65.880],
  ["M9", 774.528, 69.080],
  ["M9", 774.528, 72.280],
  ["M9", 774.528, 109.480],
  ["M9", 774.528, 112.680],
  ["M9", 774.528, 115.880],
  ["M9", 774.528, 119.080],
  ["M9", 774.528, 122.280],
]
sources.VSS = [
  ["M9", 5.728, 9.480],
  ["M9", 5.728, 12.680],
  ["M9", 5.728, 15.880],
  ["M9", 5.728, 19.080],
  ["M9", 5.728, 22.280],
  ["M9", 5.728, 59.480],
  ["M9", 5.728, 62.680],
  ["M9", 5.728, 65.880],
  ["M9", 5.728, 69.080],
  ["M9", 5.728, 72.280],
  ["M9", 5.728, 109.480],
  ["M9", 5.728, 112.680],
  ["M9", 5.728, 115.880],
  ["M9", 5.728, 119.080],
  ["M9", 5.728, 122.280],
  ["M9", 48.928, 9.480],
  ["M9", 48.928, 12.680],
  ["M9", 48.928, 15.880],
  ["M9", 48.928, 19.080],
  ["M9", 48.928, 22.280],
  ["M9", 48.928, 59.480],
  ["M9", 48.928, 62.680],
  ["M9", 48.928, 65.880],
  ["M9", 48.928, 69.080],
  ["M9", 48.928, 72.280],
  ["M9", 48.928, 109.480],
  ["M9", 48.928, 112.680],
  ["M9", 48.928, 115.880],
  ["M9", 48.928, 119.080],
  ["M9", 48.928, 122.280],
  ["M9", 92.128, 9.480],
  ["M9", 92.128, 12.680],
  ["M9", 92.128, 15.880],
  ["M9", 92.128, 19.080],
  ["M9", 92.128, 22.280],
  ["M9", 92.128, 59.480],
  ["M9", 92.128, 62.680],
  ["M9", 92.128, 65.880],
  ["M9", 92.128, 69.080],
  ["M9", 92.128, 72.280],
  ["M9", 92.128, 109.480],
  ["M9", 92.128, 112.680],
  ["M9", 92.128, 115.880],
  ["M9", 92.128, 119.080],
  ["M9", 92.128, 122.280],
  ["M9", 102.928, 9.480],
  ["M9", 102.928, 12.680],
  ["M9", 102.928, 15.880],
  ["M9", 102.928, 19.080],
  ["M9", 102.928, 22.280],
  ["M9", 102.928, 59.480],
  ["M9", 102.928, 62.680],
  ["M9", 102.928, 65.880],
  ["M9", 102.928, 69.080],
  ["M9", 102.928, 72.280],
  ["M9", 102.928, 109.480],
  ["M9", 102.928, 112.680],
  ["M9", 102.928, 115.880],
  ["M9", 102.928, 119.080],
  ["M9", 102.928, 122.280],
  ["M9", 146.128, 9.480],
  ["M9", 146.128, 12.680],
  ["M9", 146.128, 15.880],
  ["M9", 146.128, 19.080],
  ["M9", 146.128, 22.280],
  ["M9", 146.128, 59.480],
  ["M9", 146.128, 62.680],
  ["M9", 146.128, 65.880],
  ["M9", 146.128, 69.080],
  ["M9", 146.128, 72.280],
  ["M9", 146.128, 109.480],
  ["M9", 146.128, 112.680],
  ["M9", 146.128, 115.880],
  ["M9", 146.128, 119.080],
  ["M9", 146.128, 122.280],
  ["M9", 156.928, 9.480],
  ["M9", 156.928, 12.680],
  ["M9", 156.928, 15.880],
  ["M9", 156.928, 19.080],
  ["M9", 156.928, 22.280],
  ["M9", 156.928, 59.480],
  ["M9", 156.928, 62.680],
  ["M9", 156.928, 65.880],
  ["M9", 156.928, 69.080],
  ["M9", 156.928, 72.280],
  ["M9", 156.928, 109.480],
  ["M9", 156.928, 112.680],
  ["M9", 156.928, 115.880],
  ["M9", 156.928, 119.080],
  ["M9", 156.928, 122.280],
  ["M9", 200.128, 9.480],
  ["M9", 200.128, 12.680],
  ["M9", 200.128, 15.880],
  ["M9", 200.128, 19.080],
  ["M9", 200.128, 22.280],
  ["M9", 200.128, 59.480],
  ["M9", 200.128, 62.680],
  ["M9", 200.128, 65.880],
  ["M9", 200.128, 69.080],
  ["M9", 200.128, 72.280],
  ["M9", 200.128, 109.480],
  ["M9", 200.128, 112.680],
  ["M9", 200.128, 115.880],
  ["M9", 200.128, 119.080],
  ["M9", 200.128, 122.280],
  ["M9", 243.328, 9.480],
  ["M9", 243.328, 12.680],
  ["M9", 243.328, 15.880],
  ["M9", 243.328, 19.080],
  ["M9", 243.328, 22.280],
  ["M9", 243.328, 59.480],
  ["M9", 243.328, 62.680],
  ["M9", 243.328, 65.880],
  ["M9", 243.328, 69.080],
  ["M9", 243.328, 72.280],
  ["M9", 243.328, 109.480],
  ["M9", 243.328, 112.680],
  ["M9", 243.328, 115.880],
  ["M9", 243.328, 119.080],
  ["M9", 243.328, 122.280],
  ["M9", 254.128, 9.480],
  ["M9", 254.128, 12.680],
  ["M9", 254.128, 15.880],
  ["M9", 254.128, 19.080],
  ["M9", 254.128, 22.280],
  ["M9", 254.128, 59.480],
  ["M9", 254.128, 62.680],
  ["M9", 254.128, 65.880],
  ["M9", 254.128, 69.080],
  ["M9", 254.128, 72.280],
  ["M9", 254.128, 109.480],
  ["M9", 254.128, 112.680],
  ["M9", 254.128, 115.880],
  ["M9", 254.128, 119.080],
  ["M9", 254.128, 122.280],
  ["M9", 297.328, 9.480],
  ["M9", 297.328, 12.680],
  ["M9", 297.328, 15.880],
  ["M9", 297.328, 19.080],
  ["M9", 297.328, 22.280],
  ["M9", 297.328, 59.480],
  ["M9", 297.328, 62.680],
  ["M9", 297.328, 65.880],
  ["M9", 297.328, 69.080],
  ["M9", 297.328, 72.280],
  ["M9", 297.328, 109.480],
  ["M9", 297.328, 112.680],
  ["M9", 297.328, 115.880],
  ["M9", 297.328, 119.080],
  ["M9", 297.328, 122.280],
  ["M9", 351.328, 9.480],
  ["M9", 351.328, 12.680],
  ["M9", 351.328, 15.880],
  ["M9", 351.328, 19.080],
  ["M9", 351.328, 22.280],
  ["M9", 351.328, 59.480],
  ["M9", 351.328, 62.680],
  ["M9", 351.328, 65.880],
  ["M9", 351.328, 69.080],
  ["M9", 351.328, 72.280],
  ["M9", 351.328, 109.480],
  ["M9", 351.328, 112.680],
  ["M9", 351.328, 115.880],
  ["M9", 351.328, 119.080],
  ["M9", 351.328, 122.280],
  ["M9", 394.528, 9.480],
  ["M9", 394.528, 12.680],
  ["M9", 394.528, 15.880],
  ["M9", 394.528, 19.080],
  ["M9", 394.528, 22.280],
  ["M9", 394.528, 59.480],
  ["M9", 394.528, 62.680],
  ["M9", 394.528, 65.880],
  ["M9", 394.528, 69.080],
  ["M9", 394.528, 72.280],
  ["M9", 394.528, 109.480],
  ["M9", 394.528, 112.680],
  ["M9", 394.528, 115.880],
  ["M9", 394.528, 119.080],
  ["M9", 394.528, 122.280],
  ["M9", 405.328, 9.480],
  ["M9", 405.328, 12.680],
  ["M9", 405.328, 15.880],
  ["M9", 405.328, 19.080],
  ["M9", 405.328, 22.280],
  ["M9", 405.328, 59.480],
  ["M9", 405.328, 62.680],
  ["M9", 405.328, 65.880],
  ["M9", 405.328, 69.080],
  ["M9", 405.328, 72.280],
  ["M9", 405.328, 109.480],
  ["M9", 405.328, 112.680],
  ["M9", 405.328, 115.880],
  ["M9", 405.328, 119.080],
  ["M9", 405.328, 122.280],
  ["M9", 448.528, 9.480],
  ["M9", 448.528, 12.680],
  ["M9", 448.528, 15.880],
  ["M9", 448.528, 19.080],
  ["M9", 448.528, 22.280],
  ["M9", 448.528, 59.480],
  ["M9", 448.528, 62.680],
  ["M9", 448.528, 65.880],
  ["M9", 448.528, 69.080],
  ["M9", 448.528, 72.280],
  ["M9", 448.528, 109.480],
  ["M9", 448.528, 112.680],
  ["M9", 448.528, 115.880],
  ["M9", 448.528, 119.080],
  ["M9", 448.528, 122.280],
  ["M9", 502.528, 9.480],
  ["M9", 502.528, 12.680],
  ["M9", 502.528, 15.880],
  ["M9", 502.528, 19.080],
  ["M9", 502.528, 22.280],
  ["M9", 502.528, 59.480],
  ["M9", 502.528, 62.680],
  ["M9", 502.528, 65.880],
  ["M9", 502.528, 69.080],
  ["M9", 502.528, 72.280],
  ["M9", 502.528, 109.480],
  ["M9", 502.528, 112.680],
  ["M9", 502.528, 115.880],
  ["M9", 502.528, 119.080],
  ["M9", 502.528, 122.280],
  ["M9", 545.728, 9.480],
  ["M9", 545.728, 12.680],
  ["M9", 545.728, 15.880],
  ["M9", 545.728, 19.080],
  ["M9", 545.728, 22.280],
  ["M9", 545.728, 59.480],
  ["M9", 545.728, 62.680],
  ["M9", 545.728, 65.880],
  ["M9", 545.728, 69.080],
  ["M9", 545.728, 72.280],
  ["M9", 545.728, 109.480],
  ["M9", 545.728, 112.680],
  ["M9", 545.728, 115.880],
  ["M9", 545.728, 119.080],
  ["M9", 545.728, 122.280],
  ["M9", 556.528, 9.480],
  ["M9", 556.528, 12.680],
  ["M9", 556.528, 15.880],
  ["M9", 556.528, 19.080],
  ["M9", 556.528, 22.280],
  ["M9", 556.528, 59.480],
  ["M9", 556.528, 62.680],
  ["M9", 556.528, 65.880],
  ["M9", 556.528, 69.080],
  ["M9", 556.528, 72.280],
  ["M9", 556.528, 109.480],
  ["M9", 556.528, 112.680],
  ["M9", 556.528, 115.880],
  ["M9", 556.528, 119.080],
  ["M9", 556.528, 122.280],
  ["M9", 599.728, 9.480],
  ["M9", 599.728, 12.680],
  ["M9", 599.728, 15.880],
  ["M9", 599.728, 19.080],
  ["M9", 599.728, 22.280],
  ["M9", 599.728, 59.480],
  ["M9", 599.728, 62.680],
  ["M9", 599.728, 65.880],
  ["M9", 599.728, 69.080],
  ["M9", 599.728, 72.280],
  ["M9", 599.728, 109.480],
  ["M9", 599.728, 112.680],
  ["M9", 599.728, 115.880],
  ["M9", 599.728, 119.080],
  ["M9", 599.728, 122.280],
  ["M9", 642.928, 9.480],
  ["M9", 642.928, 12.680],
  ["M9", 642.928, 15.880],
  ["M9", 642.928, 19.080],
  ["M9", 642.928, 22.280],
  ["M9", 642.928, 59.480],
  ["M9", 642.928, 62.680],
  ["M9", 642.928, 65.880],
  ["M9", 642.928, 69.080],
  ["M9", 642.928, 72.280],
  ["M9", 642.928, 109.480],
  ["M9", 642.928, 112.680],
  ["M9", 642.928, 115.880],
  ["M9", 642.928, 119.080],
  ["M9", 642.928, 122.280],
  ["M9", 653.728, 9.480],
  ["M9", 653.728, 12.680],
  ["M9", 653.728, 15.880],
  ["M9", 653.728, 19.080],
  ["M9", 653.728, 22.280],
  ["M9", 653.728, 59.480],
  ["M9", 653.728, 62.680],
  ["M9", 653.728, 65.880],
  ["M9", 653.728, 69.080],
  ["M9", 653.728, 72.280],
  ["M9", 653.728, 109.480],
  ["M9", 653.728, 112.680],
  ["M9", 653.728, 115.880],
  ["M9", 653.728, 119.080],
  ["M9", 653.728, 122.280],
  ["M9", 696.928, 9.480],
  ["M9", 696.928, 12.680],
  ["M9", 696.928, 15.880],
  ["M9", 696.928, 19.080],
  ["M9", 696.928, 22.280],
  ["M9", 696.928, 59.480],
  ["M9", 696.928, 62.680],
  ["M9", 696.928, 65.880],
  ["M9", 696.928, 69.080],
  ["M9", 696.928, 72.280],
  ["M9", 696.928, 109.480],
  ["M9", 696.928, 112.680],
  ["M9", 696.928, 115.880],
  ["M9", 696.928, 119.080],
  ["M9", 696.928, 122.280],
  ["M9", 707.728, 9.480],
  ["M9", 707.728, 12.680],
  ["M9", 707.728, 15.880],
  ["M9", 707.728, 19.080],
  ["M9", 707.728, 22.280],
  ["M9", 707.728, 59.480],
  ["M9", 707.728, 62.680],
  ["M9", 707.728, 65.880],
  ["M9", 707.728, 69.080],
  ["M9", 707.728, 72.280],
  ["M9", 707.728, 109.480],
  ["M9", 707.728, 112.680],
  ["M9", 707.728, 115.880],
  ["M9", 707.728, 119.080],
  ["M9", 707.728, 122.280],
  ["M9", 750.928, 9.480],
  ["M9", 750.928, 12.680],
  ["M9", 750.928, 15.880],
  ["M9", 750.928, 19.080],
  ["M9", 750.928, 22.280],
  ["M9", 750.928, 59.480],
  ["M9", 750.928, 62.680],
  ["M9", 750.928, 65.880],
  ["M9", 750.928, 69.080],
  ["M9", 750.928, 72.280],
  ["M9", 750.928, 109.480],
  ["M9", 750.928, 112.680],
  ["M9", 750.928, 115.880],
  ["M9", 750.928, 119.080],
  ["M9", 750.928, 122.280],
]

# The top was placed and routed on the partitions' second abstract, which
# leaves M5 to the top's own routing obstructions. The hand-off abstract
# blocks M5 in full. The level check reads each partition's revision-B run.
[[macro]]
name = "bre_slice"
lef = "build/revb/bre_slice/bre_slice.top.lef"
gds = "build/revb/bre_slice/final.gds"
lib = { slow = "build/revb/bre_slice/bre_slice_slow.lib", typical = "build/revb/bre_slice/bre_slice_typical.lib", fast = "build/revb/bre_slice/bre_slice_fast.lib" }
report = "build/signoff/bre_slice-revb/report.json"

[[macro]]
name = "bre_search"
lef = "build/revb/bre_search/bre_search.top.lef"
gds = "build/revb/bre_search/final.gds"
lib = { slow = "build/revb/bre_search/bre_search_slow.lib", typical = "build/revb/bre_search/bre_search_typical.lib", fast = "build/revb/bre_search/bre_search_fast.lib" }
report = "build/signoff/bre_search-revb/report.json"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[1]", "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[7]",
         "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
         "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word-aligned, and CONTROL bits [0] and [6:4] in byte 0 are the only writable bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched during placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in test, and the tester drives both pins on scan_clk"

# The top's bench holds test_mode at 0. This bench runs the block in test
# mode with scan_en at 0, where both resets bypass their synchronizers and
# the divider passes clk straight through.
[[extra_bench]]
top = "bre_top_test_mode_tb"
files = ["build/revb/tests/bench/bre_top_test_mode_tb.sv"]
plusargs = ["+test=test_mode +cases=tests/revb_cases"]

[frozen]
start = "build/bre_top/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = []
reason = "hold repair and touchup on the partitions' revision-B views add delay cells and buffers, and size drivers off the clock network"
