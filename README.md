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
![Routed slot](runs/pictures/slot_routed.png)
![Routed two-cluster test top](runs/pictures/pair_routed.png)

The pictures are drawn by `make pictures` (`scripts/layout_picture.py`) from
the final GDS of each level of the release run of commit `ed3444d`. Blue
marks the slot partitions and orange the 256 x 32 two-port SRAMs; green over
beige is the density of logic cells among the filler cells; red, yellow and
violet lines are the supply stripes on Metal5, Metal4 and TopMetal1, grey
lines the test top's TopMetal2 straps; black ticks are the signal pins. In
the test top, magenta frames are the two abutted clusters.

## Status

Release 1.1 is commit `ed3444d`. Its release run (`make signoff` from a
clean checkout) gives **SIGNOFF PASS at slot and cluster level**: the slot
passes 29 checks and the cluster 31, each with its whole run in
`runs/signoff/`. In the same run the project's own checks pass and every
check of the two-cluster test top passes (`runs/pair_signoff.txt`): router
and layout DRC, edge connectivity, LVS, setup and hold in both modes at both
corners, and the model's agreement with flat timing within 50 ps with every
driver annotated. `make handoff` wrote its 25 files from that run's layouts.
Release 1.0 (`93d2efe`) left the test top's LVS and model check open; the
fixes, and the two cluster misses that their new layouts showed (one
wide-metal spacing at a slot edge, the clock arrival at the port
registers), are in `runs/test_top_closure.rst`. The RTL was frozen at
`33e7f42`; the configuration register read was pipelined after freeze
(`ce4aaf2`, plan review row F13). Both levels lie on the outline fixed at
RTL freeze. A trial of CI (`.ci/run` on a clean clone, empty home) passed in
24 minutes on `680a57f` and in 22 minutes on `7a7814e`, on 15 cores;
`ed3444d` changes the sign-off record (`runs/signoff.csv`) only, and later
commits change documents only.
Every figure below comes from the release run unless its row names another
run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 13 of 13 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.3% | whole sign-off `coverage` of each level |
| Slot cells at synthesis | about 26,000 (ceiling 52,000) | 22,528 | `make synth-slot` |
| Top's own cells at synthesis | about 24,000 (ceiling 48,000) | 16,880 | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +0.657 / +0.067 ns | slot whole sign-off |
| Cluster setup / hold, worst mode and corner | 0 / 0 | +0.367 / +0.102 ns | cluster whole sign-off |
| Load, slew and fanout limits, both levels | none over | none over | whole sign-off `electrical` |
| Port registers' clock arrival against the mean, cluster | at most 0.5 ns | 0.145 / 0.077 / 0.044 ns slow / typical / fast | cluster whole sign-off `clocks` |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 3.205 / 1.415 ns | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.385 / 0.121 ns | `make flat-clock` |
| SRAM clock lead over the bank registers, slow | 0.8 ns (plan) | 0.79 to 1.07 ns | `make flat-clock` |
| Outline | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um (aspect 2.999), 4.50 mm2; slot 592.32 x 1013.04 um | `make check-floorplan-cluster`, sign-off `goals` |
| Channels between the slot columns | at most 40 um | 39.84 um | `make check-floorplan-cluster` |
| Slot utilization, routed | 68% at freeze | 67.73% | `make utilization-slot` |
| Top utilization, routed | 62% at freeze | 62.33% | `make utilization-cluster` |
| DRC, LVS, antennas, both levels | clean | clean | whole sign-off of each level |
| Static IR drop, slot / cluster, worse rail | 1.5% a level (3% in all) | 0.157% / 0.298% (ideal supplies) | whole sign-off `ir` |
| Power, workload | none set | slot 19.6 mW, cluster 130.3 mW (slots included) | whole sign-off `power` |
| Two-cluster test top, DRC across the shared edge | clean | router 0 violations, kit deck 0 markers in its windows | `make pair-drc`, `make pair-layout-drc` |
| Two-cluster test top, LVS | clean | clean (sign-off lvs on the merged GDS); edge connectivity 75 of 75 nets, rails one net | `make pair-lvs`, `make pair-connect` |
| Two-cluster test top, setup / hold, func and shift | 0 / 0 | func +0.729 / +0.151 ns, shift +14.906 / +0.151 ns (worst corner) | `make pair-slack` |
| Model port timing against flat timing of the test top | within 50 ps | within 6.7 ps in every group, 0 drivers without parasitics | `make pair-compare` |

## Open items

* Ten mutants survive in the release run's draws, five at each level,
  within the bars. In the cluster's draws `u_mac.s5_replace` and
  `u_config.u_sync_request.stage1` never reset, `u_ring.shake_state[1]`
  inverted, `s1_load` stuck at 1, and the term `alu_write | (|pair_write)`
  of the operand gate's enable `s1_operands` stuck at 1; in the slot's
  draws `s0_rd`, `s1_pair` and `s3_saturated` never reset, the
  `u_mac.u_s3_gate` enable and `l_valid` stuck at 1. The first nine also
  survived release 1.0's draws and were studied then: two reset tests were
  added (a core reset with every slot stage busy, and ring accesses from 2
  ring cycles before to 6 after the core reset release), and every bench
  run was repeated on each survivor from zero, all-ones and four random
  start states (486 runs) without a catch. Each leaves the ports unchanged
  in use as specified: the never-reset registers take their cleared value
  at the first clock edge after reset from registers that are held in
  reset, `s0_rd` acts only with `s0_valid`, the ring node withdraws its
  request within three ring cycles of a core reset, the inverted handshake
  bit only moves the ring cycle in which a word is fetched, the product gate
  only saves power, and the top marks load data valid exactly three cycles
  after each load operation. A bench of the slot alone could catch
  `l_valid` and `s1_load` only once the specification says what a lone
  `ld_valid` does. The tenth was read in the RTL, not run: each reader of
  the operand registers `s2_a` and `s2_b` (the ALU's result register, the
  MAC's first stage and the first stage of the register-result delay line)
  is clocked only in the cycle after an operation whose own term of the
  enable loads them, so the extra loads change no port and the gate saves
  power only. No test was added for it.
* Global route ends over the adjusted capacity on 84 tracks at the cluster
  (14 at the slot); detailed routing ends with no violation at both levels.
* Static IR drop is computed with ideal supplies over every top pin shape,
  not from the chip's bumps, so the figures are low bounds. The slots' power
  in the cluster's figure is taken from the slot's own sign-off run.
* `NUM_SLOTS` stays 4 (plan, Section 11.1): the cluster has 4 x 22,528 +
  16,880 = 106,992 cells at synthesis against the estimate of about
  128,000. A fifth slot would need a fifth address generator, and its
  sample load would fall in slot 0's bank on every sample load of the FIR.
  The design is neither padded nor cut.
* The wide-metal obstructions at the slot edges
  (`flow/scripts/wide_obstructions.tcl`) leave out 8 wide shapes that lie
  within 0.24 um of a slot pin, so that the pins keep their access; the
  router keeps only the minimum spacing from those. The sign-off drc of the
  cluster found no marker beside them in the release run. The test top's
  router gets no such obstructions at the cluster edges; the kit's deck
  found no marker in the test top's windows.
* The test top's LVS is the sign-off command's lvs check on the merged
  two-cluster GDS, with the cluster taken as right from its own whole run.
  The kit's LVS deck did not end its netlist purge on the slot's GDS alone
  within 36 minutes, nor on the test top within 113, and is not run.
* The test top carries no antenna diodes at the cluster pins, and the
  abstract gives no antenna figures for the wire inside the cluster, so the
  sign-off command's antenna check does not see such a net whole. A
  stricter copy of the kit's antenna deck, in which only a diode on the net
  itself excuses a gate, found no marker on the merged GDS of the cluster
  (21 minutes) or of the test top (27 minutes). It was run once by hand on
  the layouts of `680a57f` and is not part of `make signoff`.
* The pitch of the chip's TopMetal2 straps that the IR-drop analysis assumes
  is to be agreed with the chip team.
* Scan capture (`scan_en` = 0, `test_mode` = 1) is timed by neither mode.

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
