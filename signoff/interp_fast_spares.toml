include = ["signoff/interp_fast_spares.limits.toml", "signoff/interp_power.toml", "signoff/interp_common.toml"]
design = "build/mend/src/design.json"
patience = 4

# release 2.1: release 2.0 built again from the mended sources, with
# clusters of spare cells over the standard-cell area, for later fixes in
# metal only
[files]
synth = "build/fast_spares/1_synth.v"
odb = "build/fast_spares/6_final.odb"
gds = "build/fast_spares/6_final.gds"

# the outline, pins and ports of release 1.0.1 stay, so that the grade drops
# into the same place on the chip
[frozen]
start = "build/interp/6_final.odb"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.1 is built afresh, so cells, placement and the clock tree are its own; it keeps release 1.0.1's outline, pin shapes, layers and order and its ports"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the bench's clock at the grade's period for the workload that gives power;
# the bench takes the first +period_ns, ahead of the release's 0.889 ns
[power]
workload = "test=workload,cases=cases +period_ns=0.833"
