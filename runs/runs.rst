=========
Run table
=========

One line for each run that decided something. Slack is setup (worst and
total negative) and hold at the slow corner in mode ``func``, with placement
parasitics and ideal clocks; utilization is cells and SRAMs over the level's
own core (for the cluster, the core less the four slot outlines). Routing
figures (overflow, DRC) are empty until a level is routed.

=====  =======  ==================  =========  ========  =======  ========  ========  ====  ===========  ==========================
Run    Level    Stage reached       WNS (ns)   TNS (ns)  Hold     Overflow  DRC       Util  RTL commit   Record
=====  =======  ==================  =========  ========  =======  ========  ========  ====  ===========  ==========================
P1     slot     3_place             0.000      0.000     0.159    --        --        47.7  1350dc5      ``placement_first.rst``
P2     cluster  3_place             -1.943     -63.176   -0.372   --        --        59.1  1350dc5      ``placement_first.rst``
P3     slot     3_6 repaired place  0.000      0.000     0.154    --        --        47.6  1350dc5      ``placement_first.rst``
P4     cluster  3_6 repaired place  0.000      0.000     0.117    --        --        59.0  1350dc5      ``placement_first.rst``
=====  =======  ==================  =========  ========  =======  ========  ========  ====  ===========  ==========================
