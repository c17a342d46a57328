# Cornwallite-RRU metal ECO trial: design and bench of the patched copy

include = "signoff/rru.limits.toml"
design = "$src/design.json"

# -D src=FOLDER points the checks at another copy, such as one with the bench patch alone.
[vars]
src = "build/eco_metal/src"

# memories, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
