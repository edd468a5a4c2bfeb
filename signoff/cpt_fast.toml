# Odiham-CPT sign-off configuration, 1.248 GHz grade
# The design file differs from design.json only in the core clock (801 ps), so that every bench run plays
# 801 ps first and the power run plays at 801 ps.
include = "signoff/cpt.common.toml"
design = "design_fast.json"

[files]
synth = "build/cpt/synth/cpt.v"
def = "build/cpt/final/cpt.def"
gds = "build/cpt/final/cpt.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/cpt.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD_PS = "801" }

# Scan shift from the tester
[[mode]]
name = "shift"
sdc = ["constraints/cpt.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD_PS = "801" }

# Core clock of the grade
[[goal]]
figure = "period_ns"
max = 0.801

# Power at the workload, release 1.2's goals scaled with the clock
# The same energy a cycle at 1.248 GHz gives 22.0 x 890 / 801 = 24.4 mW, and 9.1 mW outside the SRAMs.
[[goal]]
figure = "power_mw"
max = 24.4

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 9.1

# Sustained workload at the minimum fragment spacing, release 1.3's throughput
# The bench prints the rate of the workload case, whose samples come in 8 of 9 cycles, here at 801 ps: an
# unchanged rate shows that the cycle behaviour is the same at both grades. The fast grade's own input, in
# 4 of 5 cycles, sustains fewer samples a cycle at its longer minimum spacing (Odiham-CPT specification,
# speed grades).
[[goal]]
figure = "bench_sustained_samples_per_cycle"
min = 0.6808

# Fast case's throughput, measured
# The workload run plays four_in_five after the workload case in its part at 801 ps, and prints its rate and
# overruns. The specification derives 0.627 samples a cycle for the train at its minimum spacing
# (Odiham-CPT specification, speed grades).
[[goal]]
figure = "bench_fast_samples_per_cycle"
min = 0.627

[[goal]]
figure = "bench_fast_overruns"
max = 0

# Power from the grade's own input at 801 ps
# The run plays the four_in_five train at its minimum spacing, samples valid in 4 of 5 cycles, at this
# grade alone (+one_grade).
[power]
workload = "+test=short +case=four_in_five +one_grade"
