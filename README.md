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
the final GDS of each level of the release run of commit `81b1da3`. Blue
marks the slot partitions and orange the 256 x 32 two-port SRAMs; green over
beige is the density of logic cells among the filler cells; red, yellow and
violet lines are the supply stripes on Metal5, Metal4 and TopMetal1, grey
lines the test top's TopMetal2 straps; black ticks are the signal pins. In
the test top, magenta frames are the two abutted clusters.

## Status

Release 1.7 is commit `81b1da3`. It keeps the outline, pins, RTL and the
slot's layout of release 1.6 and closes the last open target of the
spares:

* Every spare group of the top now has its flop. A flop that no tree net
  with a free sink reaches within 120 um, the two of the die-edge port
  strips among them, gets a clock branch of its own in the first routed
  ECO round (review row F24). Every logic cell of the top stands within
  176.5 um of a spare of each type.
* In func the access address, space and word selects of the configuration
  reach its read word as three-cycle paths, which a formal proof backs
  (`make prove-read-select`, review row F23). Without them the routed ECO
  kept its setup margin on those paths with 1,029 to 1,222 buffers on the
  trial layouts, and the top routed at 63.10%.
* The bench's run `test=reset_windows` simulates the core reset windows of
  interface Section 8.1, and run `test=collide` writes a bank over the
  ring after the cascade's last write there, which catches the
  `cascade_write` survivor of release 1.5's draw; both have bad inputs in
  `make check-negative-bench`.

Its release run (`make signoff` from a clean checkout, `runs/release_1_7.rst`)
gives **SIGNOFF PASS for `aplite_slot`, `aplite_cluster`, `aplite_slot_166`
and `aplite_cluster_166`** in the modes func, shift and capture, each whole
run in `runs/signoff/`. The cluster's power at the workload is 115.8 mW at
150 MHz and 128.7 mW at 166 MHz against the budgets of 116.6 and 129.5 mW,
with setup at 6.0 ns of +0.112 ns at the cluster and +0.217 ns at the slot
against the goal of +0.10 ns. The top routes at 62.36%, under its check's
62.5%. The slot's trial metal-only change gives **SIGNOFF PASS for
`aplite_slot_change` and `aplite_slot_change_166`**; the cluster's trial
list names cells of release 1.5 and runs at commit `a98c341` only
(`eco/README.rst`). The test top's sign-off runs end at both grades with 17
checks passing and three open on `tool:` rows (setup +0.829 ns at 150 MHz
and +0.193 ns at 166 MHz, hold +0.156 ns); its comparison of model and flat
timing agrees within 6.6 ps, and its flat timing check passes in every mode
at both corners of both grades. Every figure below comes from the release
run unless its row names another run.

A CI trial (`.ci/run` on a clean clone of `81b1da3`, empty home) passed in
40.5 minutes beside the release run, and a trial of `647dce9` (the
release with the documents and the sign-off excerpts' header of the later
commits) passed in 31 minutes alone, just over the 30 minutes aimed at.
Later commits change documents only.

| Target (specification) | Limit | Measured, 150 MHz | Measured, 166 MHz | Run |
|---|---|---|---|---|
| Core clock period, func | 6.666 / 6.0 ns | 6.666 ns | 6.0 ns | sign-off `sdc` of each grade |
| FIR throughput, `fir_cycles_per_output` | at most 64 | 64 | 64 | bench `test=workload`, sign-off `bench` |
| Testbench runs on the RTL | all pass | 12 runs, `bench` 16 of 16 | 12 runs, `bench` 16 of 16 | cluster whole sign-off `bench` |
| Mutants caught, cluster | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 (2 and 1 more proved equivalent) | 27 of 30, 17 of 20 (the same survivors) | cluster whole sign-off `mutants` |
| Mutants caught, slot | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | slot whole sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | slot 100% / 99.4%, cluster 99.6% / 98.4% | slot 100% / 99.4%, cluster 99.5% / 98.0% | whole sign-off `coverage` of each level |
| Slot cells at synthesis | about 26,000 (ceiling 52,000) | 22,374 | (one netlist) | `make synth-slot` |
| Top's own cells at synthesis | about 24,000 (ceiling 48,000) | 15,753 | (one netlist) | `make synth-cluster` |
| Slot setup / hold, worst mode and corner | 0 / 0 | +0.883 / +0.082 ns | +0.217 / +0.082 ns | slot whole sign-off |
| Cluster setup / hold, worst mode and corner | 0 / 0 | +0.778 / +0.093 ns | +0.112 / +0.093 ns | cluster whole sign-off |
| Capture setup / hold, slot / cluster, worst corner | 0 / 0 | slot +24.313 / +0.082 ns, cluster +4.239 / +0.093 ns | slot +24.313 / +0.082 ns, cluster +3.639 / +0.093 ns | whole sign-off `slack` |
| Load, slew and fanout limits, both levels | none over | none over | none over | whole sign-off `electrical` |
| Port registers' clock arrival against the mean, cluster, func | at most 0.5 ns | 0.165 / 0.084 / 0.052 ns slow / typical / fast | the same (one tree) | cluster whole sign-off `clocks` |
| Core clock insertion, flat, slow / fast | at most 4.6 ns | 3.185 / 1.377 ns | (one tree) | `make flat-clock` |
| Core clock skew, flat, slow / fast | at most 0.7 ns | 0.340 / 0.131 ns (functional flops; unused spare flops left out) | (one tree) | `make flat-clock` |
| SRAM clock lead over the bank registers, slow | 0.8 ns (plan) | 0.85 to 0.97 ns | (one tree) | `make flat-clock` |
| Outline | 3:1, at most 7 mm2 | 1224.96 x 3674.16 um (aspect 2.999), 4.50 mm2; slot 592.32 x 1013.04 um | the same | `make check-floorplan-cluster`, sign-off `goals` |
| Channels between the slot columns | at most 40 um | 39.84 um | the same | `make check-floorplan-cluster` |
| Slot utilization, routed | 68% at freeze (limit 68.5%) | 68.43% | the same | `make utilization-slot` |
| Top utilization, routed | 62% at freeze (limit 62.5%) | 62.36% | the same | `make utilization-cluster` |
| DRC, LVS, antennas, both levels | clean | clean | clean | whole sign-off of each level |
| Asynchronous reset paths into the SRAMs' port-B pins | none (interface, Section 8.1) | none from `core_rst_n` or `ring_rst_n` | (one netlist) | `make check-reset-macros` |
| Ring writes across a core reset edge | outcomes of interface Section 8.1 | as stated, no word written in part | the same | bench `test=reset_windows` |
| Read word selects held for their three-cycle paths | proof (constraints) | proved by k-induction from reset | (one RTL) | `make prove-read-select` |
| Static IR drop, slot / cluster, worse rail | 1.5% a level (3% in all) | 0.083% / 0.232% (ideal supplies) | 0.092% / 0.257% (ideal supplies) | whole sign-off `ir` |
| Power at the workload, cluster (slots included) | at most 116.6 / 129.5 mW | 115.8 mW | 128.7 mW | cluster whole sign-off `power`, `goals` |
| Power at the workload, slot | none set | 19.6 mW | 21.8 mW | slot whole sign-off `power` |
| Setup at 6.0 ns, slot / cluster | at least +0.10 ns | | +0.217 / +0.112 ns | whole sign-off `goals` at 166 MHz |
| Spare groups, slot / top | plan, Section 12: about 20 / 58 | 20 groups (360 cells) / 69 groups (1,242 cells, 69 flops, 9 of them on branches of their own) | (one layout) | `make spares-slot`, `make spares-cluster` |
| Largest distance from a logic cell to each spare type | at most 200 um | slot 197.0 um (`sg13g2_mux2_1`); top 176.5 um (`sg13g2_sdfrbpq_1`) | (one layout) | `make spares-slot`, `make spares-cluster` |
| Trial metal-only change, slot, each grade | SIGNOFF PASS, frozen base layers, pins, pin order, outline | PASS (29 checks, setup +0.897 ns, hold +0.080 ns); 12 nets rerouted, 0 cells changed | PASS (+0.231 ns) | whole sign-off of `aplite_slot_change*` |
| Two-cluster test top, DRC and antennas | clean | sign-off `drc` and `antenna` pass | the same | test top sign-off |
| Two-cluster test top, LVS and routing | clean | sign-off `lvs` on the merged GDS and `routing` pass | the same | test top sign-off |
| Two-cluster test top, setup / hold, worst corner | 0 / 0 | +0.829 / +0.156 ns, every mode | +0.193 / +0.156 ns | test top sign-off `slack` (each grade: 17 pass, 3 open on `tool:` rows) |
| Cascade across the shared edge, setup / hold | 0 / 0 | inside the test top's `slack` above; not listed apart in this release | the same | test top sign-off `slack` |
| Model port timing against flat timing of the test top | within 50 ps | paths within 6.6 ps in every group, the reset pins within 1.8 ps (func and capture); clock at the clusters' registers within 13.2 ps of the constraints' figure at slow, 10.5 ps at fast | the same | `make pair-compare` |
| Flat timing of the test top, worst over func, shift and capture, slow and fast corners | 0 / 0 | setup +0.799 ns, hold +0.106 ns | setup +0.133 ns, hold +0.106 ns | `make pair-flat` |

## Open items

* The spare flops of the top are not balanced with the tree. At the slow
  corner the port strips' flops, on branches of their own, see the clock
  0.65 ns after the mean arrival at the functional registers, and flops on
  branch nets of the tree up to 1.68 ns before it (one timing run of the
  release layout on the sign-off command's slow extraction, which no
  project check repeats); the flat clock figures leave them out. A change
  that uses one must time its paths (the change stage reports slack at the
  touched nets at both grades).
* The cluster meets the 166 MHz grade's setup goal of +0.10 ns at 6.0 ns
  with +0.112 ns. Its worst path is the cascade input `casc_in_data[38]`
  into `u_cascade.north_data[38]`, a millimetre from the north pin behind
  the 3.3 ns input delay, whose wire the routed ECO can only size round.
  The test top's flat run reads +0.133 ns at 166 MHz.
* The trial change lists name cells of the layout they were picked on. The
  slot's fits the release layout; the cluster's names cells of release 1.5
  and runs at commit `a98c341` only, so the cluster's change stage is not
  run in this release. A spare pin can lie under held wiring with no access
  point, and the stage then stops (`eco/README.rst`). A register under a
  timing exception must not be cloned, since the exception does not cover
  the clone.
* `duplicates` finds the clock trace of `flow/scripts/metal_change.tcl`
  repeating that of `flow/scripts/scan_stitch.tcl`, the driver lookup of
  `spare_cells.tcl` repeating it as well, and the design reading of
  `metal_final.tcl` and `metal_route.tcl`; these layout scripts are left as
  they are. The settings reading of the Tcl checks (now
  `scripts/check_inputs.tcl`), the bad-input steps of `scripts/pair.mk`,
  the model's bank word lookup and the testbench's response unpacking were
  folded in this release; the folded checks, run again on the release 1.6
  layouts, gave the same figures.
* The crossing check of the sign-off command ends its reset crossings at
  the reset synchronizers and does not judge reset-domain crossings, so the
  SRAMs' port-B inputs cannot be listed in the sign-off configuration's
  crossings (an entry that names the macros matches no crossing and
  fails). `make check-reset-macros` stands in: a timing search with the
  clear and preset arcs on finds no path from either reset pin to a port-B
  pin. A register whose input a core reset's assertion changes near a clock
  edge may still resolve either way, as any register may; port B then
  takes the whole word or none.
* The power budget is met at the top alone. The slot's operand isolation
  (review row P1) works and gains 0.69 mW a slot, but every changed slot
  netlist routed at 69.0 to 69.1% against the slot's 68.5%, because the
  clock tree builder grouped its registers differently; the slot is release
  1.3's (`runs/power_1_4.rst`, step 3).
* Ten mutants survive in the release run's draws, within the bars; each
  level drew the same mutants in both grades. In the cluster's draws
  `u_mac.s5_replace` and `u_config.u_sync_request.stage1` never reset,
  `u_ring.shake_state[1]` inverted, `s1_load` stuck at 1, the term
  `alu_write | (|pair_write)` of the operand gate's enable `s1_operands`
  stuck at 1 (still caught by no test), and the test enable of a clock gate
  stuck at 0 (generator 0's setting gate in this release's draw, a bank's
  port-B gate in release 1.4's), which acts only in test mode, where the bench never goes (the scan-shift check of the layout
  netlist shifts through those registers); in the slot's draws `s0_rd`,
  `s1_pair` and `s3_saturated` never reset, and the `u_mac.u_s3_gate`
  enable stuck at 1. The never-reset and handshake survivors were studied
  at release 1.0: two reset tests were added, and every bench run was
  repeated on each survivor from zero, all-ones and four random start
  states (486 runs) without a catch. Each leaves the ports unchanged in use
  as specified: the never-reset registers take their cleared value at the
  first clock edge after reset from registers that are held in reset,
  `s0_rd` acts only with `s0_valid`, the ring node withdraws its request
  within three ring cycles of a core reset, and the inverted handshake bit
  only moves the ring cycle in which a word is fetched. The cluster's top
  raises a slot's `ld_valid` exactly three cycles after each load
  operation, so `s1_load` stuck at 1 in a slot of the cluster changes no
  port. A clock gate's enable held open only adds loads of registers whose
  readers act only after a load of their own, so such a mutant saves power
  only; the sign-off command's design check fails a testbench that reaches
  inside the design, so no bench assertion on a gated group can count. The
  `cascade_write` stuck at 1 in a bank's cascade select that survived a
  trial draw of release 1.5's RTL now fails run `test=collide` in every
  bank.
* The cascade's output word holds its last valid word while
  `casc_out_valid` is 0. The interface leaves that value unspecified
  (Section 2.4), and the testbench compares valid words only, so no test
  checks the held word.
* The gated branches of the clock tree are balanced by the tree builder
  only roughly: from one netlist to the next the same paths moved by up to
  0.3 ns at 6.0 ns (`runs/power_1_4.rst`, step 4), and the routed ECO runs
  two rounds to bring the last of them back over the 0.10 ns goal.
* Global route ends over the adjusted capacity on 101 tracks at the cluster
  (2 at the slot), by the router's total in the release run; detailed
  routing ends with no violation at both levels. The routed ECO may call
  detailed routing up to six times while violations remain; in release 1.6
  its first round needed four calls (`runs/release_1_6.rst`), in this
  release one call a round.
* Static IR drop is computed with ideal supplies over every top pin shape,
  not from the chip's bumps, so the figures are low bounds. The slots' power
  in the cluster's figure is taken from the slot's own sign-off run.
* `NUM_SLOTS` stays 4 (plan, Section 11.1): the cluster has 4 x 22,374 +
  15,753 = 105,249 cells at synthesis (at the 166 MHz constraints) against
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
* The cluster's views give the mean clock arrival at its registers with
  each clock pin driven by an `sg13g2_buf_4`, as the cluster's constraints
  drive every input; in the test top the clock at the registers comes
  within 13.2 ps of that figure (`make pair-compare`, limit 50 ps). A chip
  whose clock driver gives a much slower edge at the pins moves the figure
  (about 0.6 ps per ps of slew at either pin, at the slow corner, by a sweep of the pin's slew on the release layout). The views carry no removal arc for the reset pins; removal
  in capture is timed in the test top's flat run (`make pair-flat`; +1.360
  ns at `core_rst_n` at slow in `make pair-compare`).
* The test top's sign-off takes one set of cluster views for every mode, the
  functional ones, in which the reset pins reach only the synchronizers.
  Its shift and capture checks therefore do not see the reset pins reach
  every register through the reset roots; `make pair-compare` in capture
  (on the test-mode views) and `make pair-flat` time those paths instead.
* The pitch of the chip's TopMetal2 straps that the IR-drop analysis assumes
  is to be agreed with the chip team.
* Run `test=reset_windows` sweeps ring writes across both edges of
  `core_rst_n`; reads around the edges are covered only by run
  `test=resets`. In the release run at 150 MHz, writes whose last byte
  came 133 ns or more before the assertion were performed and those from
  93 ns before it dropped (one, 106 ns before it in the core phase, both
  performed and counted as dropped, as Section 7.3 allows), and writes up
  to 27 ns after the release were dropped and those from 51 ns after it
  performed, all inside the interface's windows of five ring cycles before
  the assertion and three after the release.
* The slot input buffers and the SRAM output buffers of
  `flow/scripts/pre_grt_cluster.tcl` share seven lines of placement code
  (the duplicates tool), left as they are. The new clock gates repeat the
  wrapper's instance and the gated register's block in each unit, and the
  bad-input cases of the power breakdown repeat their three make lines; both
  are left as they are.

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
insertion and skew, utilization and the outline, the spare cell listing of
each level (`make spares-LEVEL`), the asynchronous reset path search into
the SRAMs' port B (`make check-reset-macros`), the formal proof behind the
read word's multicycle paths (`make prove-read-select`), each against its
bad inputs, the testbench's among them (`make check-negative-bench`). The
cluster's flow includes its routed ECO (`make eco-cluster`), which reads
the sign-off command's parasitics of the final layout and builds the clock
branches of the far spare flops in its first round.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each level in each grade (the slot first in each grade,
the two grades side by side), and beside them the project's own checks; then
the test top's sign-off run and its own checks in each grade
(`make pair-signoff`, with the comparison of model and flat timing and the
flat timing check `make pair-flat`, summaries in `runs/pair_signoff.txt`
and `runs/pair_signoff_166.txt`), and beside them the slot's trial
metal-only change with its refusal and scan checks and its two whole
sign-off runs (`make signoff-changes`). `make handoff` collects the GDS, LEF, Liberty
views (functional and test-mode), netlist and SPEF, and the SDC of each grade and mode (func, shift,
capture) for chip integration, with manifests (`MANIFEST.txt` names each
file's grade). The grade of the flow is `FLOW_GRADE` (166); the constraints
read `APLITE_GRADE`.
`make pictures` draws the routed levels.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts flow with the IHP SG13G2 kit, the formal prover `sby`
with the Yices solver, and the design tools that `tools/README.rst` lists
with their versions and steps.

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
| `formal/` | property module of the read word proof (`make prove-read-select`) |
| `signoff/` | sign-off configurations of each grade (a shared file and one per grade), locked limits, open items |
| `designs/` | design descriptions for sign-off; the 166 MHz ones written by `scripts/grade_designs.py` |
| `tools/` | synthesis script, make include, hooks and notes on the design tools |
| `runs/` | run table, run records, pictures and sign-off excerpts |
