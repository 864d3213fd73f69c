# Aplite-DSP cluster

Aplite-DSP is a four-slot partitioned-SIMD VLIW execution cluster for the
baseband DSP of a LEO terminal modem, hardened on IHP SG13G2 as an arrayable
macro in two speed grades on one layout: 150 MHz and 166 MHz. Each slot
(`aplite_slot`, a hardened partition placed four times) executes one 48-bit
operation per cycle on a 16 x 64-bit register file and four 40-bit
accumulators: packed 16- and 8-bit MACs, one complex MAC, packed ALU
operations, shifts, saturation and a byte shuffle. The top (`aplite_cluster`)
holds the dispatch queue, four modulo address generators, four 64-bit banks of
eight 256 x 32 two-port SRAMs with their crossbar, the sample cascade, the
configuration ring and the result collector. Clusters stack north to south and
abut.

![Routed cluster: four slots in the corners, the SRAM column in the middle band](runs/pictures/cluster_routed.png)
![Routed slot](runs/pictures/slot_routed.png)
![Routed two-cluster test top](runs/pictures/pair_routed.png)

The pictures are drawn by `make pictures` (`scripts/layout_picture.py`) from
the final GDS of each level of the release run of commit `959e4fb`. Blue
marks the slot partitions and orange the 256 x 32 two-port SRAMs; green over
beige is the density of logic cells among the filler cells; red, yellow and
violet lines are the supply stripes on Metal5, Metal4 and TopMetal1, grey
lines the test top's TopMetal2 straps; black ticks are the signal pins. In
the test top, magenta frames are the two abutted clusters.

## Status

Release 1.3 is commit `959e4fb`: the 166 MHz speed grade, a drop-in part on
the outline, pins and abstract of release 1.2, with the 150 MHz grade signed
off on the same layout. Its release run (`make signoff` from a clean
checkout, 79 minutes on 15 cores) gives **SIGNOFF PASS for `aplite_slot`,
`aplite_cluster`, `aplite_slot_166` and `aplite_cluster_166`** in the modes
func, shift and capture: 29 checks at each slot and 31 at each cluster,
each whole run in `runs/signoff/`. In the same run the project's own checks
pass, and the test top's sign-off run and own checks pass at both grades
(`runs/pair_signoff.txt`, `runs/pair_signoff_166.txt`): 17 checks of the
sign-off command pass and three items stay open under `tool:` rows of
`signoff/pending`, as in release 1.2, for which own checks stand in.
`make handoff` wrote 33 files, the constraints of each grade and mode
among them, with `MANIFEST.txt` naming each file's grade.

The work of the grade is recorded in `runs/grade_166.rst`: the release 1.2
layouts timed at 6.0 ns before any change (`runs/grade_166/`, review row
G3), the flow aimed at the 166 MHz constraints, which closed every listed
family without an RTL change, an antenna miss found by the whole run and
its fix, and the release run in `runs/release_1_3.rst`. The plan (Section
11.3) gives the grade's specification and the cascade's derivation (review
row G1), and the integration notes (Section 11) which constraints a chip
uses. The RTL and the testbench are those of release 1.2; the testbench is
locked for this work. A trial of CI (`.ci/run` on a clean clone of
`959e4fb`, empty home) passed in 43 minutes on 15 cores, beside a
first release run that ran out of memory and was started again
(`runs/release_1_3.rst`); later commits change documents, run records and
the figures in one reason of `signoff/pending`.
Every figure below comes from the release run unless its row names another
run.

| Target (specification) | Limit | Measured, 150 MHz | Measured, 166 MHz | Run |
|---|---|---|---|---|
| Core clock period, func | 6.666 / 6.0 ns | 6.666 ns | 6.0 ns | sign-off `sdc` of each grade |
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 13 of 13 | 13 of 13 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 (2 and 1 more proved equivalent) | 28 of 30, 17 of 20 (the same draw) | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.3% | the same | whole sign-off `coverage` of each level |
| Slot cells at synthesis | about 26,000 (ceiling 52,000) | 22,374 | (one netlist) | `make synth-slot` |
| Top's own cells at synthesis | about 24,000 (ceiling 48,000) | 16,912 | (one netlist) | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +1.100 / +0.071 ns | +0.434 / +0.071 ns | slot whole sign-off |
| Cluster setup / hold, worst mode and corner | 0 / 0 | +0.827 / +0.092 ns | +0.161 / +0.092 ns | cluster whole sign-off |
| Capture setup / hold, slot / cluster, worst corner | 0 / 0 | slot +24.583 / +0.071 ns, cluster +4.737 / +0.092 ns | slot +24.583 / +0.071 ns, cluster +4.137 / +0.092 ns | whole sign-off `slack` |
| Load, slew and fanout limits, both levels | none over | none over | none over | whole sign-off `electrical` |
| Port registers' clock arrival against the mean, cluster, func | at most 0.5 ns | 0.223 / 0.109 / 0.049 ns slow / typical / fast | the same (one tree) | cluster whole sign-off `clocks` |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 2.788 / 1.186 ns | (one tree) | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.362 / 0.123 ns | (one tree) | `make flat-clock` |
| SRAM clock lead over the bank registers, slow | 0.8 ns (plan) | 0.79 to 1.10 ns (bank 1's upper SRAM 0.787 ns, 13 ps under the plan) | (one tree) | `make flat-clock` |
| Outline | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um (aspect 2.999), 4.50 mm2; slot 592.32 x 1013.04 um | the same | `make check-floorplan-cluster`, sign-off `goals` |
| Channels between the slot columns | at most 40 um | 39.84 um | the same | `make check-floorplan-cluster` |
| Slot utilization, routed | 68% at freeze | 67.65% | the same | `make utilization-slot` |
| Top utilization, routed | 62% at freeze | 62.32% | the same | `make utilization-cluster` |
| DRC, LVS, antennas, both levels | clean | clean | clean | whole sign-off of each level |
| Static IR drop, slot / cluster, worse rail | 1.5% a level (3% in all) | 0.076% / 0.229% (ideal supplies) | 0.084% / 0.255% (ideal supplies) | whole sign-off `ir` |
| Power, workload | none set | slot 19.2 mW, cluster 129.6 mW (slots included) | slot 21.3 mW, cluster 143.9 mW | whole sign-off `power` |
| Two-cluster test top, DRC and antennas | clean | sign-off `drc` and `antenna` pass (clusters as black boxes that their own run passed); kit deck 0 markers in the shared-edge window | the same layout | test top sign-off, `make pair-layout-drc` |
| Two-cluster test top, LVS and routing | clean | sign-off `lvs` on the merged GDS and `routing` pass; 225 nets joined by abutment | the same layout | test top sign-off, `make pair-abutment` |
| Two-cluster test top, setup / hold, worst corner | 0 / 0 | func +1.091 / +0.115 ns, shift and capture +16.265 / +0.115 ns | func +0.412 / +0.115 ns, shift and capture +16.265 / +0.115 ns | test top sign-off `slack` of each grade |
| Cascade across the shared edge, setup / hold | 0 / 0 | +2.970 / +0.523 ns | +2.304 / +0.523 ns | test top sign-off `slack` at slow / fast |
| Model port timing against flat timing of the test top | within 50 ps | within 8.1 ps in every group; clock at the clusters' registers 21.4 to 42.2 ps later than the constraints take | the same | `make pair-compare` of each grade |

## Open items

* Nine mutants survive in the release run's draws, within the bars; each
  level drew the same mutants in both grades. In the cluster's draws
  `u_mac.s5_replace` and `u_config.u_sync_request.stage1` never reset,
  `u_ring.shake_state[1]` inverted, `s1_load` stuck at 1, and the term
  `alu_write | (|pair_write)` of the operand gate's enable `s1_operands`
  stuck at 1 (drawn again this time, as at release 1.1, and still caught by
  no test); in the slot's draws `s0_rd`, `s1_pair` and `s3_saturated` never
  reset, and the `u_mac.u_s3_gate` enable stuck at 1. The never-reset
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
* Global route ends over the adjusted capacity on 242 tracks at the cluster
  (2 at the slot); detailed routing ends with no violation at both levels.
* Static IR drop is computed with ideal supplies over every top pin shape,
  not from the chip's bumps, so the figures are low bounds. The slots' power
  in the cluster's figure is taken from the slot's own sign-off run.
* `NUM_SLOTS` stays 4 (plan, Section 11.1): the cluster has 4 x 22,374 +
  16,912 = 106,408 cells at synthesis (at the 166 MHz constraints) against
  the estimate of about 128,000. A fifth slot would need a fifth address generator, and its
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
  comes 36 to 42 ps later at the slow corner than the constraints assume
  (`make pair-compare`, limit 50 ps), which makes the input budgets that
  much easier. The views carry no removal arc for the reset pins, so removal
  in capture rests on the cluster's own run.
* The pitch of the chip's TopMetal2 straps that the IR-drop analysis assumes
  is to be agreed with the chip team.
* The 166 MHz grade was closed by aiming the flow at its constraints, with
  no RTL change. The changes that its plan expected (the accumulate loop's
  prefix structure, more SRAM clock lead, a pipelined result select, reset
  release registered by region) were not made, since no path family needed
  them (`runs/grade_166.rst`); the SRAM clock lead stays at 0.8 ns. The
  worst setup at 6.0 ns is +0.161 ns at the cluster, in the load path into
  the slot ports.
* The synthesis now maps to the 166 MHz constraints: the slot has 22,374
  cells and the top 16,912 (22,528 and 16,880 at release 1.2); plan Table 11
  still gives the release 1.2 counts.
* The slot input buffers and the SRAM output buffers of
  `flow/scripts/pre_grt_cluster.tcl` share seven lines of placement code
  (the duplicates tool), left as they are.

## Build and test

The test command, which CI runs (`.ci/run`), is

    make test

It runs the reference model's tests, holds the generated cases in
`tests/cases/` and the 166 MHz grade's design descriptions in `designs/` to
their generators, runs the sign-off command's `lock`, `design`, `bench`,
`mutants` and `coverage` checks at both levels in both grades (four runs
side by side), the flow at full size to GDS at both levels, closed at the
166 MHz constraints, the equivalence proof of each level's last netlist, the
sign-off command's early checks on each placed DEF and its routed checks in
both grades (`sdc`, `constrained`, `macros`, `grid`, `routing`, `slack`,
`electrical`, failing on any miss that `signoff/pending` does not list), and
the project's own checks: floorplan and scan targets, scan shift through
every chain, the four-state reset check, the two-cluster column with the
north core reset (`make check-pair-reset`, review row R6), flat clock
insertion and skew, utilization and the outline, each against its bad
inputs. The cluster's
flow includes its routed ECO (`make eco-cluster`), which reads the sign-off
command's parasitics of the final layout.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each level in each grade (the slot first in each grade,
the two grades side by side), and beside them the project's own checks; then
the test top's sign-off run and its own checks in each grade
(`make pair-signoff`, summaries in `runs/pair_signoff.txt` and
`runs/pair_signoff_166.txt`). `make handoff` collects the GDS, LEF, Liberty
views, netlist and SPEF, and the SDC of each grade and mode (func, shift,
capture) for chip integration, with manifests (`MANIFEST.txt` names each
file's grade). The grade of the flow is `FLOW_GRADE` (166); the constraints
read `APLITE_GRADE`.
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
| `constraints/` | SDC of every level, speed grades 150 and 166 MHz, modes `func`, `shift` and `capture` |
| `flow/` | layout settings and scripts of every level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of each grade (a shared file and one per grade), locked limits, open items |
| `designs/` | design descriptions for sign-off; the 166 MHz ones written by `scripts/grade_designs.py` |
| `tools/` | synthesis script, make include, hooks and notes on the design tools |
| `runs/` | run table, run records, pictures and sign-off excerpts |
