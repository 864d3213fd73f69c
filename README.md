# Aplite-DSP cluster

Aplite-DSP is a four-slot partitioned-SIMD VLIW execution cluster for the
baseband DSP of a LEO terminal modem, hardened on IHP SG13G2 at 150 MHz as an
arrayable macro. Each slot (`aplite_slot`, a hardened partition placed four
times) executes one 48-bit operation per cycle on a 16 x 64-bit register file
and four 40-bit accumulators: packed 16- and 8-bit MACs, one complex MAC,
packed ALU operations, shifts, saturation and a byte shuffle. The top
(`aplite_cluster`) holds the dispatch queue, four modulo address generators,
four 64-bit banks of eight 256 x 32 two-port SRAMs with their crossbar, the
sample cascade, the configuration ring and the result collector. Clusters
stack north to south and abut.

![Placed cluster: four slots in the corners, the SRAM column in the middle band](doc/pictures/cluster_placed.png)

The picture is the placed cluster of commit `efa4de0` (CI trial run of
`make test`); the slots are the hardened partition's outline.

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the
flow through placement exist at full size for both levels. Clock tree,
routing, GDS, views and the whole sign-off runs are not done yet. Figures
below come from a CI trial run of `make test` on a clean clone of commit
`222f08b`, with `make own-checks` repeated after the last commit of
`scripts/checks.mk`, except where a row names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 9 of 9 pass, 78 s in sign-off's `bench` | sign-off `--only bench` |
| Mutants caught (slot / cluster) | 85% of 30, 70% of 20 control | 96.7% and 80% / 86.7% and 85% | sign-off `--only mutants` |
| Coverage (lines / branches) | 90% / 90% | 99.6% / 97.5% (not in CI until RTL freeze) | sign-off `coverage` at commit `09cb15e` |
| Slot cells at first synthesis | about 26,000 (ceiling 52,000) | 22,528 | `make synth-slot` |
| Top cells at first synthesis (own) | about 24,000 (ceiling 48,000) | 16,809 | `make synth-cluster` |
| Slot placed setup slack, slow corner | 0 (-0.33 ns at placement) | +1.128 ns worst, WNS 0 (after placement repair) | `make report-slot` |
| Slot placed hold slack, slow / fast | 0 | +0.154 / +0.031 ns | `make report-slot` |
| Cluster placed setup slack, slow corner | 0 (-0.33 ns at placement) | +0.272 ns worst, WNS 0 after placement repair (-1.943 ns before it) | `make report-cluster` |
| Cluster placed hold slack, slow / fast | 0 | +0.117 / +0.078 ns (ideal clocks, no tree) | `make report-cluster` |
| Slot utilization | 68% | 47.6% placed | `make report-slot` |
| Top utilization | 62% | 59.0% placed | `make report-cluster` |
| Outline | 3:1, at most 7 mm2 | 1342.08 x 4021.92 um, 5.40 mm2, 1,064 rows | flow settings |
| Constraints, early checks (sdc, constrained, exceptions) | pass | pass at both levels | sign-off `--early` on the placed DEF |
| Floorplan and scan targets, scan shift of all 21 chains, four-state reset | pass | pass | `make own-checks` |
| Insertion delay, skew | 4.6 ns, 0.7 ns | not measured | no clock tree yet |
| IR drop | 1.5% per level | not measured | no routed layout yet |
| DRC, LVS, antennas | clean | not run | no GDS yet |
| Two-cluster test top | routes, meets 150 MHz | not built | |

## Open items

* Placement meets timing at both levels only with the flow's timing repair
  after placement. Before it the cluster is at -1.943 ns, from the read
  crossbar's forwarding select (`u_load_path.cascade_hit_output`) to the
  transport registers next to the far slots, about 1.5 mm away, and from the
  cascade capture (`u_cascade.write_bank`) into bank 3's port B. The select
  belongs in the crossbar stage so that the transport cycle carries wire
  only. All placement figures use ideal clocks.
* Clock tree, routing, GDS, the slot's views from a routed layout, the whole
  sign-off runs and the two-cluster test top are not done.
* `NUM_SLOTS` is 4. With the counts above the total is 4 x 22,528 + 16,809 =
  106,921 cells, and 5 slots would give about 130,000, nearer to 128,000. The
  counts still move with the synthesis setting that closes timing (a
  timing-driven slot synthesis gave 25,804 cells, which makes 4 slots nearer).
  The slot count is settled once the synthesis setting is fixed, and a change
  to 5 slots would need a reviewed floorplan and bank schedule.
* Mutant survivors: 5 in the slot's draw (`s0_rd` and `s1_pair` never reset,
  `u_mac.u_s3_gate.enable` and `l_valid` stuck at 1, `s3_saturated` never
  reset) and 7 in the cluster's (among them `u_ring_reset_sync.stage1` stuck at
  1, `u_config.u_sync_request.stage1` never reset and `u_ring.shake_state[1]`
  inverted). The cluster's score of 26 of 30 sits one mutant above its bar.
  Each survivor still needs a better test.
* Flat insertion and skew, and the equivalence proof of the flow's netlist,
  are not yet in `make test`.
* The throughput figure equals its limit of 64 exactly, with no margin.

## Build and test

The test command, which CI runs (`.ci/run`), is

    make test

It runs the reference model's tests, holds the committed cases in
`tests/cases/` to their generators, runs the sign-off command's `lock`,
`design`, `bench` and `mutants` checks at both levels, the flow at full size
through placement at both levels, the sign-off command's early checks on
each placed DEF, and the project's own checks (floorplan and scan targets,
scan shift through every chain, four-state reset, each against its bad
inputs). It took 19 minutes on 15 cores in the trial run.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts flow with the IHP SG13G2 kit, and the design tools that
`tools/README.rst` lists with their versions and steps. `make
synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL` and `final-LEVEL`
build one stage of the slot or the cluster into `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, design review, integration notes |
| `rtl/` | slot, cluster and wrapper RTL, file lists |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generators, generated cases, a slot unit bench |
| `tb/` | the cluster testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout settings and scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | synthesis script, make include and notes on the design tools |
| `runs/` | run table and run records |
