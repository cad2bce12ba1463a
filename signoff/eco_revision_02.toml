include = "signoff/tambourin.limits.toml"
design = "build/eco/revision_02/design.json"
patience = 3

# the base is the routed layout that the trial starts from; make passes it with -D base=FOLDER
[vars]
base = "build/layout"
trial = "build/eco/revision_02"

[files]
synth = "$trial/synth/tambourin.v"
def = "$trial/layout/final.def"
gds = "$trial/layout/final.gds"

# a metal-only change: the same cells in the same places, and new wires on the routing layers alone
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]

[[mode]]
name = "func"
sdc = ["constraints/func/tambourin.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/tambourin.sdc"]

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the scan outputs are tied low in the RTL"
