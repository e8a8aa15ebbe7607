include = ["signoff/keitele_tlc_125.limits.toml", "signoff/keitele_tlc.shared.toml"]
# generated from design.json by scripts/grade_design.py (make grade-designs)
design = "build/grades/keitele_tlc_125/design.json"

# modes at 125 MHz
[[mode]]
name = "func"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "capture"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "bist"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "jtag"
sdc = ["constraints/keitele_tlc.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }
