# Fitness trial of the spare cells on a copy of the final database, not
# part of a release: make spare-trial runs `signoff run --only
# frozen,routing,drc` with this file. Corners, modes and macros repeat those
# of signoff/barberry_exc.toml; the files and the frozen table are the trial's.
include = ["signoff/barberry_exc.limits.toml", "signoff/power_$variant.toml", "signoff/crossings.toml"]
name = "barberry_exc_spare_trial-$variant"
design = "design.json"
patience = 6

[vars]
variant = "func"
# the specification's targets are at the slow corner; the typical one is kept for the record
power_corner = "slow_1p08V_125C"

[files]
synth = "build/flow/synth.v"
odb = "build/spare_trial/final.odb"
gds = "build/spare_trial/final.gds"

# The base: release 2.0's final database. The trial joins one spare NAND2
# and one spare flop to nets beside their cluster in metal only, so every
# cell, its place and the fill stay as they were.

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the spare cells are wired, nothing is added, moved or resized"

# corners: kit cells plus the pad library at the matching core supply

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# layout decks
# Over 10,000 cells a release runs the kit's main rules without the extra
# ones, and so does every run here: the extra front-end rules ran for over an
# hour flat on the whole die without finishing.
[decks]
extra_rules = false
