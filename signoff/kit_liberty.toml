# Sign-off of the same layout with the standard cells' Liberty of the installed kit (revision 0.1.4) in place
# of the command's default copy (revision 0.1.3), to measure what the characterization revision moves.
# A measurement only (runs/extraction.rst): the release is signed off with signoff/tambourin.toml.
include = "signoff/tambourin.toml"
name = "tambourin-kit-liberty"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
