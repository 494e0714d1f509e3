Run 05: hold repair with delay cells, chains by clock leaf
==========================================================

Run 04 missed one of the project's own targets, final utilization, at
55.04% against 53% with 1.5 points allowed. Placement ended at 53.4%, and
the growth came after the clock tree: 4,681 hold buffers (370 um2), 2,587
setup repair buffers (188 um2) and the tree itself (179 um2). The hold
buffers were read by their loads on the run 04 database:

======================  =========  ===========
Hold buffers ahead of   Buffers    Area (um2)
======================  =========  ===========
SI pins (shift paths)   1,706      131
D pins                  1,401      112
SRAM inputs             1,244      98
other logic             350        29
======================  =========  ===========

Three causes were found, and each had its own trial layout from the same
netlist, judged by ``make targets`` and by sign-off's timing checks.

* The platform bars every ``*xp*`` cell, the HB delay cells among them, so
  hold repair had only ``BUFx2`` and ``BUFx4``. The flow now bars the other
  ``xp`` cells by name and leaves the HB cells free, except for the clock
  tree, which the tree step bars them from. Repair took ``HB1xp67`` for
  most ends. Hold buffers fell to 266 um2 and utilization to 54.69%.
* Of the 8,690 chain links, 3,746 joined two flops on one leaf buffer of
  the tree and 13 of those needed a hold buffer. The 4,944 links between
  leaves needed 1,499. After the tree is built, ``flow/scan_reorder.tcl``
  now orders each chain leaf by leaf, which cut the links between leaves
  to 998 and the SI hold buffers to 272. The chains gained about 13,000 um
  of wire (3% of the total). Utilization went to 54.54%.
* Hold was repaired at the tree on placement estimates, and again at
  global routing, where the routed clock wires moved every hold slack by a
  few picoseconds. The second repair found 423 ends below the 10 ps margin
  and added 2,086 buffers. Hold is now repaired once, at global routing.
  Utilization went to 54.48%.

A fourth trial gave the spare setup slack back for area after global
routing (``repair_timing -recover_power``). It resized nothing, and the
hold repair that followed padded 843 ends that already met the margin, so
it was dropped.

``make signoff`` then ran from an empty build folder on commit
``16b42bb``. Its first sign-off run failed ``crossings`` on the entry for
register-port flops at ``scan_out``, because no chain ends on one now and
an entry must match. Without it (commit ``9dbd018``, same layout) the whole
run passed, and renewed ``runs/signoff.csv``::

   SIGNOFF PASS attr_decoder-dense: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================= ============== ==============
Figure (sign-off, extracted)      Run 04         Run 05
================================= ============== ==============
Setup slack, SS, func             +21.4 ps       +18.9 ps
Setup slack, SS, shift / capture  +2.31 ns       +2.35 ns
Hold slack, FF, func              +7.0 ps        +9.0 ps
Hold slack, FF, shift / capture   +6.6 ps        +6.6 ps
Clock skew / port skew            54.7 / 12.6 ps 62.0 / 14.6 ps
Router violations, DRC            0, 0           0, 0
Placed cells                      49,257         47,377
Cell area                         7,469 um2      7,278 um2
Utilization (final)               55.04%         54.48%
Hold buffers, share of cell area  4.95%          2.79%
Wire length                       366,581 um     377,170 um
Power, dense workload             39.5 mW        39.2 mW
Static IR drop, dense / shift     1.22% / 0.77%  0.99% / 0.58%
================================= ============== ==============

The shift variant's power and IR passed (9.9 mW, 0.58% or 3.66 mV), and
every own check of ``make signoff`` passed on the same database:

===================================  ==========================================
Own check (run 05 database)          Result
===================================  ==========================================
``make targets``                     utilization 54.48%, hold buffers 2.79%,
                                     SLVT 8.44%, skew 64.7 ps core and 22.9 to
                                     64.7 ps by group at SS; all pass
``make targets_test``                6 bad inputs fail as expected
``make scan_check_routed``           16 chains of 542 to 548 flops, pass
``make scan_sim_routed``             16 chains from 4 counter states, pass
``make bench-4state``                9 runs pass in four states
``make reset_xsim``,                 0 unknown control outputs in 602 samples,
``make reset_xsim_netlist``          RTL and synthesized netlist
===================================  ==========================================

The final utilization row is gone from ``signoff/pending``, which is now
empty, so this run is the block's sign-off. The skew of group 0 rose from
32.5 to 64.7 ps, since the chain order and the single hold repair changed
what the tree's own repair moved; it stays inside 80 ps. Not run here:
``make views`` and the CI entry, which ran separately on the same commit.
