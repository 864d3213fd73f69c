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
the final GDS of each level of the release run of commit `86c9b1d`. Blue
marks the slot partitions and orange the 256 x 32 two-port SRAMs; green over
beige is the density of logic cells among the filler cells; red, yellow and
violet lines are the supply stripes on Metal5, Metal4 and TopMetal1, grey
lines the test top's TopMetal2 straps; black ticks are the signal pins. In
the test top, magenta frames are the two abutted clusters.

## Status

Release 1.2 is commit `86c9b1d`. Its release run (`make signoff` from a
clean checkout, 71 minutes on 15 cores) gives **SIGNOFF PASS at slot and
cluster level in the three modes func, shift and capture**: the slot passes
29 checks and the cluster 31, each with its whole run in `runs/signoff/`.
In the same run the project's own checks pass, and the test top's sign-off
run and own checks pass (`runs/pair_signoff.txt`): the sign-off command's
run on the two-cluster test top passes 17 checks (DRC, LVS, antennas,
routing, slack in all three modes at every corner, and the others that
apply) and leaves three items open under `tool:` rows of `signoff/pending`
(Open items), for which own checks stand in. `make handoff` wrote its 27
files, the capture constraints among them. Release 1.2 closes the gaps found
reading release 1.1 (`ed3444d`): scan capture is timed at every level, and
its one miss (removal of `ring_rst_n` at the ring reset synchronizer, -11 ps
at the fast corner) is repaired by the flow; the test top is judged by the
sign-off command; review rows R6, R8, R10 and F1 name their tests, and R6
has a two-cluster reset bench in CI; the slot port's rule for a lone
`ld_valid` is specified and tested; the pictures are drawn in colour
(`runs/release_1_2.rst`). The RTL was frozen at `33e7f42`; the
configuration register read was pipelined after freeze (`ce4aaf2`, plan
review row F13). Both levels lie on the outline fixed at RTL freeze. A
trial of CI (`.ci/run` on a clean clone of `86c9b1d` with the CI script of
the next commit, empty home) passed in 27 minutes on 15 cores, beside the
release run; later commits change documents and the CI script's package
list only.
Every figure below comes from the release run unless its row names another
run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 13 of 13 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 (2 and 1 more proved equivalent) | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.3% | whole sign-off `coverage` of each level |
| Slot cells at synthesis | about 26,000 (ceiling 52,000) | 22,528 | `make synth-slot` |
| Top's own cells at synthesis | about 24,000 (ceiling 48,000) | 16,880 | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +0.657 / +0.067 ns | slot whole sign-off |
| Cluster setup / hold, worst mode and corner | 0 / 0 | +0.126 / +0.104 ns | cluster whole sign-off |
| Capture setup / hold, slot / cluster, worst corner | 0 / 0 | slot +24.105 / +0.067 ns, cluster +4.536 / +0.104 ns | whole sign-off `slack` |
| Load, slew and fanout limits, both levels | none over | none over | whole sign-off `electrical` |
| Port registers' clock arrival against the mean, cluster | at most 0.5 ns (func) | 0.132 / 0.071 / 0.037 ns slow / typical / fast in func; 0.210 ns in capture (at most 1.2) | cluster whole sign-off `clocks` |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 3.177 / 1.391 ns | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.390 / 0.124 ns | `make flat-clock` |
| SRAM clock lead over the bank registers, slow | 0.8 ns (plan) | 0.80 to 1.09 ns | `make flat-clock` |
| Outline | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um (aspect 2.999), 4.50 mm2; slot 592.32 x 1013.04 um | `make check-floorplan-cluster`, sign-off `goals` |
| Channels between the slot columns | at most 40 um | 39.84 um | `make check-floorplan-cluster` |
| Slot utilization, routed | 68% at freeze | 67.73% | `make utilization-slot` |
| Top utilization, routed | 62% at freeze | 62.11% | `make utilization-cluster` |
| DRC, LVS, antennas, both levels | clean | clean | whole sign-off of each level |
| Static IR drop, slot / cluster, worse rail | 1.5% a level (3% in all) | 0.157% / 0.326% (ideal supplies) | whole sign-off `ir` |
| Power, workload | none set | slot 19.6 mW, cluster 130.3 mW (slots included) | whole sign-off `power` |
| Two-cluster test top, DRC and antennas | clean | sign-off `drc` and `antenna` pass (clusters as black boxes that their own run passed); kit deck 0 markers in the shared-edge window | test top sign-off, `make pair-layout-drc` |
| Two-cluster test top, LVS and routing | clean | sign-off `lvs` on the merged GDS and `routing` pass; 225 nets joined by abutment | test top sign-off, `make pair-abutment` |
| Two-cluster test top, setup / hold, worst corner | 0 / 0 | func +0.675 / +0.147 ns, shift and capture +14.858 / +0.147 ns | test top sign-off `slack` |
| Model port timing against flat timing of the test top | within 50 ps | within 6.7 ps in every group; clock at the clusters' registers 18.5 to 39.1 ps later than the constraints take | `make pair-compare` |

## Open items

* Eight mutants survive in the release run's draws, four at each level,
  within the bars. In the cluster's draws `u_mac.s5_replace` and
  `u_config.u_sync_request.stage1` never reset, `u_ring.shake_state[1]`
  inverted and `s1_load` stuck at 1 (the term `alu_write | (|pair_write)` of
  the operand gate's enable `s1_operands` stuck at 1, which survived release
  1.1's draw, was not drawn this time and is still not caught by any test);
  in the slot's draws `s0_rd`, `s1_pair` and `s3_saturated`
  never reset, and the `u_mac.u_s3_gate` enable stuck at 1. The never-reset
  and handshake survivors were studied at release 1.0: two reset tests were
  added (a core reset with every slot stage busy, and ring accesses from 2
  ring cycles before to 6 after the core reset release), and every bench
  run was repeated on each survivor from zero, all-ones and four random
  start states (486 runs) without a catch. Each leaves the ports unchanged
  in use as specified: the never-reset registers take their cleared value
  at the first clock edge after reset from registers that are held in
  reset, `s0_rd` acts only with `s0_valid`, the ring node withdraws its
  request within three ring cycles of a core reset, and the inverted
  handshake bit only moves the ring cycle in which a word is fetched.
  The slot's `l_valid` stuck at 1 is caught since the interface
  specification (Section 2.6) gives the slot port's rule for a `ld_valid`
  without a load operation and a load operation without `ld_valid`, and the
  `collide` run ends with a phase that drives a slot of the testbench's own
  through both cases. The cluster's top raises a slot's `ld_valid` exactly
  three cycles after each load operation, so `s1_load` stuck at 1 in a slot
  of the cluster changes no port. The two clock gate enables only add loads
  of registers whose readers are clocked only after a load of their own, so
  they save power only (read in the RTL, not proved). A bench assertion that
  each gated register group holds its value was asked for: the sign-off
  command's design check fails a testbench that reaches inside the design
  (`bench/inside`), and its mutant runs simulate the design without its
  internal names, so no such check can count. The only gated group that a
  port shows, the slot's result register, has its rule in the specification
  and an assertion in that phase. The command's draw of control mutants at
  the cluster was seen to differ between two runs of the same RTL (one of
  twenty), so a survivor can enter or leave the draw from run to run.
* Global route ends over the adjusted capacity on 97 tracks at the cluster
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
  sign-off command's antenna check on the test top, which passes, sees each
  such net only up to the cluster pin.
* The test top's sign-off run ends OPEN, not PASS, on three items under
  `tool:` rows of `signoff/pending`: parasitics of the 225 nets joined by
  abutment (no wire to extract), a port buffer at the 150 ports that lie on
  cluster pins (the buffers are inside the cluster), and the port delays of
  `sdc` (a top without registers of its own counts them from the clock at
  the reference pin). `make pair-abutment` and `make pair-compare` stand in.
* The cluster's views give the mean clock arrival at its registers with an
  ideal clock at the cluster pin; in the test top the clock at the registers
  comes 35 to 41 ps later at the slow corner than the constraints assume
  (`make pair-compare`, limit 50 ps), which makes the input budgets that
  much easier. The views carry no removal arc for the reset pins, so removal
  in capture rests on the cluster's own run.
* The pitch of the chip's TopMetal2 straps that the IR-drop analysis assumes
  is to be agreed with the chip team.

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
every chain, the four-state reset check, the two-cluster column with the
north core reset (`make check-pair-reset`, review row R6), flat clock
insertion and skew, utilization and the outline, each against its bad
inputs. The cluster's
flow includes its routed ECO (`make eco-cluster`), which reads the sign-off
command's parasitics of the final layout.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each (the slot first), and beside them the project's own
checks; then the test top's sign-off run and its own checks
(`make pair-signoff`, summary in `runs/pair_signoff.txt`). `make handoff`
collects the GDS, LEF, Liberty views, netlist, SPEF and SDC of each mode
(func, shift, capture) for chip integration, with a manifest.
`make pictures` draws the routed levels.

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
| `tb/` | the cluster testbench and the two-cluster reset bench |
| `constraints/` | SDC of every level, modes `func`, `shift` and `capture` |
| `flow/` | layout settings and scripts of every level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | synthesis script, make include, hooks and notes on the design tools |
| `runs/` | run table, run records, pictures and sign-off excerpts |
