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

![Routed cluster: four slots in the corners, the SRAM column in the middle band](runs/pictures/cluster_routed.png)

The picture is the routed cluster of commit `900ae88` (`make picture-cluster`).

## Status

The design is **not signed off**. The slot passes its whole sign-off run
(SIGNOFF PASS). The cluster is routed to GDS with no router violation, and
its whole sign-off run ends SIGNOFF OPEN: 27 checks pass, and slack,
electrical and antenna fail only on the items listed in `signoff/pending`.
The RTL is frozen at commit `33e7f42`. Both whole runs were made on the
layouts of commit `900ae88` with the configuration of commit `ce1c9d4` (the
slot's files are unchanged since `7a2feda`); their reports are in
`runs/signoff/`. The other figures below name their run, on the same
layouts.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 13 of 13 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.3% | whole sign-off `coverage` of each level |
| Slot cells at first synthesis | about 26,000 (ceiling 52,000) | 22,528 | `make synth-slot` |
| Top's own cells | about 24,000 (ceiling 48,000) | 16,842 | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +0.569 / +0.070 ns | slot whole sign-off, PASS |
| Cluster setup / hold, worst mode and corner | 0 / 0 | **-0.124** / +0.071 ns (8 endpoints, pending) | cluster whole sign-off |
| Cluster load limits | none over | **6 SRAM outputs** up to 73.8 fF against 64 fF (pending) | cluster whole sign-off |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 2.831 / 1.254 ns | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.352 / 0.142 ns | `make flat-clock` |
| Slot utilization, routed | 68% at freeze | 49.9% (trial outline) | `make utilization-slot` |
| Top utilization, routed | 62% at freeze | 61.0% (trial outline) | `make utilization-cluster` |
| Outline at the targets | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um, 4.50 mm2, slot 592.32 x 1013.04 um (not yet laid out) | `make utilization-outline` |
| Trial outline | 3:1, at most 7 mm2 | 1342.08 x 4021.92 um, 5.40 mm2 | flow settings |
| Slot power, workload | none set | 20.0 mW | slot whole sign-off |
| Slot DRC, LVS, antennas, IR drop | clean, 1.5% | pass | slot whole sign-off |
| Cluster DRC, LVS, IR drop | clean, 1.5% | pass, pass, 0.098% | cluster whole sign-off |
| Cluster antennas | clean | **1 net** at a ratio of 210.8 against 200 (pending) | cluster whole sign-off |
| Cluster power, workload | none set | 128.3 mW (slots included) | cluster whole sign-off |
| Two-cluster test top, router violations | none, also at the shared edge | 0 | `make pair-drc` |
| Two-cluster test top, func setup / hold, slow | 0 / 0 | +0.490 / +0.439 ns | `make pair-slack` |
| Two-cluster test top, func setup / hold, fast | 0 / 0 | +2.418 / +0.141 ns | `make pair-slack` |
| Model port timing against flat timing of the test top | within 50 ps | **69.6 ps** at the north cascade and ring inputs, within 40 ps elsewhere | `make pair-compare` |

## Open items

* Cluster setup misses by 0.124 ns on the configuration read mux
  (`u_config.access_address` to `u_config.read_data`), which decodes and
  selects in one cycle. The flow's extraction reads these long wires up to
  0.4 ns faster than sign-off's, so the flow's own repair sees them as met.
* Six SRAM outputs exceed their 64 fF limit. Output registers fixed at the
  pins, buffers at the pins and a 40% load margin were tried
  (`runs/routing_first_pass.rst`); each missed, and the registers at the pins
  made the channels too crowded to route well.
* The outline at the utilization targets is derived and recorded in the plan,
  but both levels are still laid out on the trial outline.
* The SRAM clock lead is 0.64 to 0.75 ns at the slow corner against the
  0.8 ns planned (`make flat-clock`).
* The cluster's timing model differs from flat timing of the test top by up
  to 69.6 ps at the north cascade and ring inputs, against 50 ps. Each of
  those pins leads into about 1.2 mm of wire inside the cluster, which the
  model gives as one lumped load (0.38 pF at `casc_in_data[1]`). A buffer at
  each such pin would give the model a gate load instead. The flat run also
  has 78 drivers without parasitics (tie cells, and slot register outputs
  whose names differ between the written netlist and the flow's SPEF), none
  on a compared path. Shift mode is not timed on the test top.
* The cluster's whole sign-off fails its antenna check on one net (ratio
  210.8 against 200 at an SRAM address input).
* `NUM_SLOTS` stays 4. The total is 4 x 22,528 + 16,842 = 106,954 cells,
  and five slots would come nearer to 128,000 (129,482). Five slots would
  need a new floorplan and bank schedule, which were not reviewed, so the
  planned four are kept.
* Mutant survivors: in the cluster's draws `u_mac.s5_replace` and
  `u_config.u_sync_request.stage1` never reset, `u_ring.shake_state[1]`
  inverted and `s1_load` stuck at 1; in the slot's draws `s0_rd`,
  `s1_pair` and `s3_saturated` never reset, `u_mac.u_s3_gate` enable and
  `l_valid` stuck at 1. Each still needs a better test.
* Static IR drop is computed with ideal supplies over every top pin shape,
  not from the chip's bumps, so the figures are low bounds.
* The cluster's first whole run also failed `structure` (the reserved bits
  27 to 15 of the cluster operation, since listed under `[[allow]]`) and
  `levels` (the slot's run predated the last load path change). Both pass in
  the second run.

## Build and test

The test command, which CI runs (`.ci/run`), is

    make test

It runs the reference model's tests, holds the generated cases in
`tests/cases/` to their generators, runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks at both levels, the flow
at full size to GDS at both levels, the equivalence proof of each level's
last netlist, the sign-off command's early checks on each placed DEF and its
routed checks (`sdc`, `constrained`, `macros`, `grid`, `routing`, `slack`,
`electrical`, failing on any miss that `signoff/pending` does not list), and
the project's own checks: floorplan and scan targets, scan shift through
every chain, the four-state reset check, flat clock insertion and skew,
utilization and the outline, each against its bad inputs. A trial of CI
(`.ci/run` on a clean clone of commit `ce1c9d4`, empty home) passed in 23
minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each and the project's own checks. `make handoff` collects
the GDS, LEF, Liberty views, netlist, SPEF and SDC for chip integration.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts flow with the IHP SG13G2 kit, and the design tools that
`tools/README.rst` lists with their versions and steps.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, design review, integration notes |
| `rtl/` | slot, cluster, test top and wrapper RTL, file lists |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generators, a slot unit bench, generated cases and the bad inputs of the checks (`tests/cases/checks/`) |
| `tb/` | the cluster testbench |
| `constraints/` | SDC of every level, modes `func` and `shift` |
| `flow/` | layout settings and scripts of every level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | synthesis script, make include, hooks and notes on the design tools |
| `runs/` | run table, run records, pictures and sign-off excerpts |
