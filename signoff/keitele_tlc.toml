include = ["signoff/keitele_tlc.limits.toml", "signoff/keitele_tlc.shared.toml"]
design = "design.json"

# modes at 117.5 MHz
[[mode]]
name = "func"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.51" }

[[mode]]
name = "capture"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.51" }

[[mode]]
name = "bist"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.51" }

[[mode]]
name = "jtag"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.51" }
