..
   ===========================================================================
   test_top_closure.rst : the open checks after release 1.0
   ===========================================================================

=========================================
Run record: open checks after release 1.0
=========================================

Release 1.0 left two of the test top's checks open: its model check counted
42 drivers without parasitics in the flat run, and its LVS had not finished.
The new layouts that their fixes needed then showed two misses in the
cluster's own sign-off: one rule of the kit's deck at a slot edge, and the
clock arrival at the port registers. This record gives the causes found, the
changes made and the runs that judged them. Slack is sign-off's (``signoff
run --only slack,electrical``) at the slow corner for setup and the fast
corner for hold, in nanoseconds, unless a row says otherwise.

1. Tie cells without a load
===========================

The 42 drivers were tie cells, 5 in each cluster and 4 in each slot. The scan
stitching (``flow/scripts/scan_stitch.tcl``) gives each scan output port a net
of its own. Before, it disconnected the cell that drove the port, which was a
buffer of the RTL's constant placeholder: the buffer was later removed, and
the tie cell that fed it stayed with no load and no parasitics. The stitching
now removes the old driver whatever its kind, and then each cell behind it
that is left driving nothing. A scan of both final layouts for cells whose
outputs drive nothing found 4 and 5 such cells in the release 1.0 layouts and
none in the new ones.

2. West and east port cells
===========================

On the new layouts the model check failed on one path: at ``op_bundle_south[33]``
the cluster's timing model was 53 ps slower than the flat netlist at the
slow corner (hold, model less flat +52.8 ps, against the limit of 50 ps). The
port's input buffer had been moved by placement towards its loads and made a
delay cell by hold repair, 650 µm from its pin, so the pin drove 837 µm of
wire, whose delay the model's tables take at a slew that the flat run does
not give. The north and south ports already had their buffers fixed at the
pins (release 1.0). ``flow/scripts/port_buffers.tcl`` now also places the
buffer of each west and east pin in the row nearest the pin, within
``PORT_BUFFER_DEPTH`` (20 µm) of the edge, fixed and kept from repair: 323
cells. The pins that keep their placement are the clocks, ``scan_en``,
``test_mode`` and the 13 unread operation bits. With this the model and the
flat run agree within 8.7 ps in every group at both corners.

3. Clock tree cells
===================

With the same settings, the new layouts' clock trees were built of buffers
alone: the tree builder reported that it kept to one family of cells so that
the ways from the clock to the registers were alike (CTS-0934), where the
release 1.0 trees mixed buffers and inverters. The slot's tree came 0.4 ns
later (1.97 to 2.07 ns against 1.56 to 1.63 ns), the cluster's core tree took
2,079 cells where 1,542 had served, and the cluster's routed utilization
rose to 62.61% against the project's limit of 62.5%. Both levels now name the
tree's cells (``CTS_BUF_LIST``, buffers and inverters). The slot's tree then
has 851 cells and a latency of 1.50 to 1.58 ns, the cluster's core tree
1,866 cells, and the routed utilizations are 67.73% and 62.04%.

4. Routed ECO mode
==================

The routed ECO (``make eco-cluster``) repaired the layout in the flow's merged
mode, which times ``scan_en`` against the core period, as no sign-off mode
does. On the layout of Section 3 it stopped at -0.215 ns on a path from
``scan_en`` into a slot, and sign-off then read -0.134 ns on a path that it
had not repaired (an address compare from ``u_generator.bank_address`` into
``u_load_path.cascade_hit_macro``, with 1 ns slews). The ECO now repairs
setup in func, with the level's constraints read again in that mode, and hold
in merged, which covers the shift paths. On the same layout and parasitics
sign-off read +0.054 ns after it (hold +0.103 ns).

5. Test top LVS
===============

The kit's LVS deck (``run_lvs.py``, deep mode) on the merged two-cluster GDS
had not finished after 113 minutes. Run on the slot's GDS alone, it reached
its netlist purge in 4 minutes and was still in it 36 minutes later, when it
was stopped; a stack sample showed the time in the netlist's purge of nets.
The test top's LVS is now the sign-off command's own lvs check, run with
``--only lvs`` on ``signoff/aplite_pair.toml``: it holds the merged GDS to the
test top's database and compares every pin of every instance with its net,
the clusters' supply, cascade and ring pins included, with the cluster taken
as right from its own whole run, in which drc and lvs passed on the same GDS.
On the release 1.0 layouts it passed in 181 s (154,732 instances, 1,618 nets
and 826 ports compared). ``make signoff`` runs it after the levels' runs.

6. Wide metal at the slot edges
===============================

The cluster's whole sign-off run on the layout of ``431e6c7`` found one
marker of the kit's rule M4.e (0.24 µm beside a wide Metal4 line over a
parallel run of more than 1 µm): a cluster wire
0.215 µm from a 1 µm Metal4 stripe of a slot, 10 µm inside the slot's outline.
The slot's abstract then kept its real shapes 10 µm deep, and the router had
used that band. With the abstract detailed 2 µm deep (``58286aa``), the release
run of ``47dba86`` found one marker again, at (655.45, 1011.64) to (655.66,
1013.26) µm: a Metal4 wire of the cluster, 0.2 µm wide, reaching 1.36 µm into
the slot's band 0.21 µm beside a stripe of the slot, over a parallel run of
1.58 µm. The slot's abstract gives the stripe's piece in the band its true
width of 1 µm, but the router held its wire at the minimum spacing of
0.21 µm from it, as from every obstruction shape of a macro, whatever its
width. ``flow/scripts/wide_obstructions.tcl`` now puts a routing obstruction
of the cluster over each obstruction shape of the slot's band on Metal2 to
Metal5 that is at least 0.39 µm wide (the kit LEF's width for the 0.24 µm
spacing), 0.03 µm larger on every side, so that the router's 0.21 µm from it
is 0.24 µm from the stripe. Shapes whose grown copy would come within
0.24 µm of a slot pin on the same layer are left alone, so that no pin loses
its access: 796 obstructions were placed and 8 shapes left alone. The
cluster's drc in the release runs of ``680a57f`` and ``ed3444d`` found no
marker. The 8 shapes left alone keep only the router's minimum spacing.

7. Clock arrival at the port registers
======================================

Sign-off's clocks check holds every register on a port path within 0.5 ns of
the mean clock arrival at the registers, at every corner. The release run of
``47dba86`` failed it at the slow corner: ``u_dispatch.input_bundle[182]``
at 3.429 ns against a mean of 2.919 ns, 0.510 ns, with 10 of 439 port
registers over. The flow's own timing of that layout put 50 of the
operation port registers at 3.47 ns and the others at 2.9 to 3.0 ns. Their
branch of the tree passed through two ``sg13g2_buf_2`` stages of 0.376 and
0.358 ns, whose nets were the ones that the SRAM clock feeds of banks 0
and 1 had been hung on after the tree was built
(``flow/scripts/post_cts_cluster.tcl``); the feed buffer and its wire slowed
both stages, and every register behind them. Each trial of a feed now also
measures how much later the feed net's other loads arrive than without it,
and that push counts four times against the candidate, beside its miss of
the SRAM target. The feeds chosen push their nets' loads 0.021 to 0.066 ns.
On the new layout the port registers lie within 0.145 ns of the mean (slow
corner; 0.077 ns typical and 0.044 ns fast), the hold repair after the tree
started from -0.106 ns instead of -0.455 ns and inserted 178 buffers instead
of 258, and the flat clock check reads a skew of 0.385 ns at the slow corner,
against 0.667 ns before and the limit of 0.7 ns. The sign-off and flat
clock figures are those of the release run of ``ed3444d``; the hold repair
figures come from the log of the cluster's clock tree stage in the same
layout.

8. Flat run without the cluster's exceptions
============================================

The flat run of the test top on the release 1.1 layouts (release run of
``ed3444d``) took the test top's constraints only, without the cluster's
crossing bounds. Over all its paths it read -2.80 ns of setup slack at the
slow corner, from ``u_config.read_data`` (``core_clk``) to
``u_ring.word_data`` (``ring_clk``) inside each cluster, and -0.048 ns of
hold slack at the fast corner, from ``u_ring.request`` (``ring_clk``) into
the synchronizer ``u_config.u_sync_request.stage1`` (``core_clk``). The
cluster's constraints bound the first crossing with ``set_max_delay
-ignore_clock_latency`` and remove the hold check of the second. Both figures
were read from a flat run of those layouts with the whole path report added,
since the checks record only the worst slack. The flat run has since taken
the cluster's crossing bounds and the hold checks that they remove
(Integration Notes, Section 10).

9. Runs
=======

Table 1 gives the runs of this record, each on the layouts of both levels
from the commit named.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Commit
     - Change
     - Slot setup / hold
     - Cluster setup / hold
     - Cluster utilization
     - Model against flat
   * - ``686dfd3``
     - tie cells removed with the scan output's old driver
     - +0.607 / +0.064
     - +0.132 / +0.101
     - not run
     - 52.8 ps at ``op_bundle_south[33]`` (fails)
   * - ``bc56dce``
     - west and east port cells at their pins
     - as above
     - +0.068 / +0.111
     - 62.61% (fails)
     - within 8.7 ps
   * - ``2937098``
     - named clock tree cells
     - not run
     - -0.134 / +0.103
     - 62.03%
     - not run
   * - ``431e6c7``
     - routed ECO repairs setup in func
     - not run
     - +0.054 / +0.103
     - as above
     - not run
   * - ``58286aa``
     - slot abstract detailed 2 µm deep
     - +0.657 / +0.067
     - +0.060 / +0.101
     - 61.84%
     - within 6.7 ps
   * - ``47dba86``
     - release run (whole sign-off of both levels)
     - +0.657 / +0.067, PASS
     - +0.060 / +0.101, FAIL: drc (one M4.e marker), clocks (0.510 ns)
     - 61.84%
     - within 6.7 ps
   * - ``680a57f``
     - SRAM feeds judged by their push, wide-metal obstructions; release run
     - +0.657 / +0.067, PASS
     - +0.367 / +0.102, FAIL: record (the run table held +0.060 ns)
     - 62.33%
     - within 6.7 ps
   * - ``ed3444d``
     - run table renewed; release run
     - +0.657 / +0.067, PASS
     - +0.367 / +0.102, PASS
     - 62.33%
     - within 6.7 ps
