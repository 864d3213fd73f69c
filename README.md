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

The picture is the routed cluster on the outline fixed at RTL freeze, the
layout of the release run of commit `93d2efe` (`make picture-cluster`).

## Status

Release 1.0 is commit `93d2efe`. Its release run (`make signoff` from a
clean checkout) gives **SIGNOFF PASS at slot and cluster level**: the slot
passes 29 checks and the cluster 31, each with its whole run in
`runs/signoff/`. The project's own checks pass in the same run. Of the
two-cluster test top's checks, the router and layout DRC, the edge
connectivity, setup and hold in both modes at both corners and the model's
agreement with flat timing within 50 ps pass, but the model check fails on 42
unloaded tie cells without parasitics, and the test top's LVS did not finish
(both in `signoff/pending`, see Open items). The test top's figures are those
of `runs/pair_signoff.txt`, made on the same layouts bit for bit. The RTL was
frozen at `33e7f42`; the configuration register read was pipelined after
freeze (`ce4aaf2`, plan review row F13). Both levels lie on the outline fixed
at RTL freeze. Trials of CI (`.ci/run` on clean clones, empty home) passed in
26 minutes on `93d2efe` and in 20 minutes on `39dc9e3`, on 15 cores; later
commits change documents and the run table only. Every figure below comes from the
release run unless its row names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 13 of 13 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.3% | whole sign-off `coverage` of each level |
| Slot cells at synthesis | about 26,000 (ceiling 52,000) | 22,528 | `make synth-slot` |
| Top's own cells at synthesis | about 24,000 (ceiling 48,000) | 16,880 | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +0.490 / +0.080 ns | slot whole sign-off |
| Cluster setup / hold, worst mode and corner | 0 / 0 | +0.085 / +0.103 ns | cluster whole sign-off |
| Load, slew and fanout limits, both levels | none over | none over | whole sign-off `electrical` |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 3.108 / 1.343 ns | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.520 / 0.184 ns | `make flat-clock` |
| SRAM clock lead over the bank registers, slow | 0.8 ns (plan) | 0.82 to 1.04 ns | `make flat-clock` |
| Outline | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um (aspect 2.999), 4.50 mm2; slot 592.32 x 1013.04 um | `make check-floorplan-cluster`, sign-off `goals` |
| Channels between the slot columns | at most 40 um | 39.84 um | `make check-floorplan-cluster` |
| Slot utilization, routed | 68% at freeze | 68.35% | `make utilization-slot` |
| Top utilization, routed | 62% at freeze | 62.20% | `make utilization-cluster` |
| DRC, LVS, antennas, both levels | clean | clean | whole sign-off of each level |
| Static IR drop, slot / cluster | 1.5% a level (3% in all) | 0.087% / 0.306% (ideal supplies) | whole sign-off `ir` |
| Power, workload | none set | slot 19.6 mW, cluster 130.6 mW (slots included) | whole sign-off `power` |
| Two-cluster test top, DRC across the shared edge | clean | router 0 violations, kit deck 0 markers in its windows | `make pair-drc`, `make pair-layout-drc` |
| Two-cluster test top, LVS | clean | **not finished** (pending); edge connectivity 75 of 75 nets, rails one net | `make pair-lvs` |
| Two-cluster test top, setup / hold, func and shift | 0 / 0 | func +0.462 / +0.165 ns, shift +14.937 / +0.165 ns (worst corner) | `make pair-slack` |
| Model port timing against flat timing of the test top | within 50 ps | within 26.0 ps in every group; **42 drivers without parasitics** (pending) | `make pair-compare` |

## Open items

* Nine mutants survive in the whole runs' draws, within the bars at both
  levels. In the cluster's draws `u_mac.s5_replace` and
  `u_config.u_sync_request.stage1` never reset, `u_ring.shake_state[1]`
  inverted and `s1_load` stuck at 1; in the slot's draws `s0_rd`, `s1_pair`
  and `s3_saturated` never reset, the `u_mac.u_s3_gate` enable and
  `l_valid` stuck at 1. Two reset tests were added (a core reset with every
  slot stage busy, and ring accesses from 2 ring cycles before to 6 after
  the core reset release), and every bench run was repeated on each
  survivor from zero, all-ones and four random start states (486 runs)
  without a catch. Each leaves the ports unchanged in use as specified: the
  never-reset registers take their cleared value at the first clock edge
  after reset from registers that are held in reset, `s0_rd` acts only with
  `s0_valid`, the ring node withdraws its request within three ring cycles
  of a core reset, the inverted handshake bit only moves the ring cycle in
  which a word is fetched, the product gate only saves power, and the top
  marks load data valid exactly three cycles after each load operation. A
  bench of the slot alone could catch `l_valid` and `s1_load` only once the
  specification says what a lone `ld_valid` does.
* Global route ends over the adjusted capacity on 138 tracks at the cluster
  (4 at the slot), each with free tracks left; detailed routing ends with no
  violation at both levels.
* Static IR drop is computed with ideal supplies over every top pin shape,
  not from the chip's bumps, so the figures are low bounds. The slots' power
  in the cluster's figure is taken from the slot's own sign-off run.
* `NUM_SLOTS` stays 4 (plan, Section 11.1): the cluster has 4 x 22,528 +
  16,880 = 106,992 cells at synthesis against the estimate of about
  128,000. A fifth slot would need a fifth address generator, and its
  sample load would fall in slot 0's bank on every sample load of the FIR.
  The design is neither padded nor cut.
* The flat clock check (`scripts/flat_clock.tcl`) runs in the layout tool
  only as written, and counts 37 clock-network drivers without parasitics
  in its flat run.
* `rtl/files_pair.f` repeats `rtl/files_cluster.f` and one line, since the
  synthesis script reads plain file lists only.
* The test top's model check (`make pair-compare`) agrees within 26.0 ps,
  but its flat run has 42 drivers without parasitics: tie cells that drive
  nothing, left where the scan stitching (`flow/scripts/scan_stitch.tcl`)
  replaced the constant buffer of each scan output (5 in each cluster and 4
  in each slot). Removing them needs new layouts of both levels.
* The test top's LVS (`make pair-lvs`, the kit's deck on the merged
  two-cluster GDS) had not finished after 113 minutes, nor within the
  release run; `make pair-connect` stands in for the shared edge. The
  release run's `make signoff` was still in that step when these figures
  were written, so the test top's slack and model checks were run in the
  release build by hand (`make pair-slack`, `make pair-compare`) while it
  ran; they gave the figures of `runs/pair_signoff.txt`.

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
utilization and the outline, each against its bad inputs. The cluster's
flow includes its routed ECO (`make eco-cluster`), which reads the sign-off
command's parasitics of the final layout.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each (the slot first), and beside them the project's own
checks and the test top's (`make pair-signoff`, summary in
`runs/pair_signoff.txt`). `make handoff` collects the GDS, LEF, Liberty views,
netlist, SPEF and SDC by mode for chip integration, with a manifest; it was
run in the release build and wrote 25 files.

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
