Run 06: clock branches, SRAM clock feed, hold on extracted wires, release 1.0
=============================================================================

Run 05 signed the block off with group 0's skew at 64.7 ps of the 80 ps
allowed, against 32.5 ps in run 04, and with hold at +6.6 ps in shift and
capture. This run found the cause of the skew in the clock tree, changed
the clock scripts and the routed-database ECO, narrowed the equivalence
exclusions, planted faults for the project's own checks, and is the
release run of the hand-off views.

Skew
----

On the run 05 database at SS in shift mode, 99% of group 0's 2,175
registers were clocked between 440 and 463 ps. The ends were these.

* Earliest, ``u_reg_port.rdata_q[4]`` at 434.1 ps, on the register port
  tree. Its clock passes the one test-mode delay buffer
  (``cfg_test_delay``), the register port mux and gate and two buffers.
* Latest, five registers of the LoD builder and the fetch unit
  (``u_lod_builder.read_base_q[2][3]`` at 498.8 ps) on leaf
  ``clkbuf_leaf_86``, behind three ``BUFx2`` in series. The first of them,
  ``clkbuf_6_14_0``, had an 84 ps output slope, because it also drove
  ``sram_clock_buffer_9``, the ``BUFx12`` that clocks position bank 2.

Group 2's late end had the same cause. A ``BUFx4f`` leaf drove three SRAM
clock buffers and a clock gate, and the 32 ``square2_q`` registers of lane
2 below that gate came 40 ps late. Group 3's spread came from a ``BUFx4``
that fed another SRAM clock buffer. No hold cell lies on a clock path, the
chain reorder moved no cell, and the register port's delay buffer sets the
early end, not the late one. The trial layout of run 05 that only freed
the HB delay cells already read 62.4 ps, so the rise came with that run's
new placement, on which the tree builder left small buffers at the nets
where ``flow/cts_post.tcl`` then hung the SRAM clock buffers. The tree
builder sizes its buffers before the SRAM buffers are added.

Two changes followed, both in the clock scripts. Each SRAM clock buffer
is now fed three levels above a nearby leaf instead of two, where the
tree's buffers are large (``flow/cts_post.tcl``). A trim step after the
tree (``flow/clock_trim.tcl``) upsizes the buffer with the slowest output
on any branch that ends more than 12 ps after its group's median, and keeps
a size only if the group's spread narrows. On this run it had one branch
left to mend, in group 3.

Each idea had a trial layout from the same netlist, judged by
``make targets`` and by sign-off's timing checks (``--only timing``).
Skews are the project's own figures at SS, slacks sign-off's worst, all
in ps.

===================================== ======= ====== ====== ===== ======= ====== =====
Trial                                 Group 0 Core   Setup  Hold  Util.   Hold   SLVT
                                      skew    skew   SS     FF            buf.
===================================== ======= ====== ====== ===== ======= ====== =====
Run 05                                64.7    64.7   +18.9  +6.6  54.48%  2.79%  8.44%
A: trim only                          30.3    39.4   +28.3  +8.5  54.50%  2.67%  8.87%
B: A, setup repaired to 0 ps          29.1    38.6   +22.9  +3.7  54.47%  2.57%  6.60%
C: A, SRAM feed three levels up       32.7    32.5   +26.3  +2.0  54.37%  2.21%  6.98%
D: C, ECO hold repair to 8 ps         32.7    32.5   (1)    (1)   54.48%  2.71%  6.88%
E: C, ECO hold repair to 5 ps (kept)  32.7    32.5   +26.3  +2.9  54.42%  2.44%  6.93%
===================================== ======= ====== ====== ===== ======= ====== =====

(1) Not timed by sign-off; the ECO's own extraction read +8.4 ps of hold.

Trial A met the skew but missed the final utilization target by a hair
(54.50% against 54.5%), because setup repair added area. Trial B gave the
area back by repairing setup to 0 ps instead of 5 ps, which sign-off
allowed (+22.9 ps), but hold at its ports fell to +3.7 ps, and it was
dropped. Trial C moved the SRAM clock buffers off the small tree buffers.
The SRAMs, now clocked about 40 ps ahead of their registers, needed 207
hold buffers at their inputs instead of about 630, which brought
utilization to 54.37%. Paths into the SRAMs lost that 40 ps of setup, and
every setup slack stayed positive at sign-off.

Hold
----

The five worst hold paths of each mode at FF, sorted by
``scripts/hold_classes.py`` from sign-off's reports, with the clock tree
at each end. Shift and capture gave the same five in both runs.

Run 05, shift and capture (the same five in each):

========== ============================================= ================== ======================
Slack (ps) Path                                          Clocks             Class
========== ============================================= ================== ======================
6.6        ``res_data[10]`` to ``u_res_skid``            port to group 1    port path
7.3        ``res_data[0]`` to ``u_res_skid``             port to group 1    port path
7.5        ``scan_in[7]`` to ``u_res_skid`` (SI)         port to group 1    port path
7.7        ``geom_data[2]`` to ``u_geom_skid``           port to group 1    port path
8.0        ``u_reg_file.read_data_q[30]`` to             group 0 to         capture between groups
           ``u_reg_port.rdata_q[30]``                    register port
========== ============================================= ================== ======================

Run 06, shift and capture (the same five in each):

========== ============================================= ================== ======================
Slack (ps) Path                                          Clocks             Class
========== ============================================= ================== ======================
2.9 to 3.5 ``u_reg_file.read_data_q`` bits 3, 28, 23,    group 0 to         capture between groups
           29 and 9 to ``u_reg_port.rdata_q``            register port
========== ============================================= ================== ======================

Run 06, func (the register port clock's five, then the core clock's five):

========== ============================================= ================== ======================
Slack (ps) Path                                          Clocks             Class
========== ============================================= ================== ======================
10.2-10.4  five links within ``u_reg_port``              register port      shift link
9.6-10.0   ``u_nearest.kept_q``, ``u_geom_skid`` and     group 1, group 3   shift link
           three ``u_out_skid`` links
========== ============================================= ================== ======================

Run 05's func list had the same shift links at 10.1 to 10.5 ps and the two
residual port paths at 9.0 and 9.7 ps.

Each class was read for a cause in the tree or the chain order.

* Port paths. The port budgets count from the mean clock arrival, and the
  skid registers of group 1 sit behind a clock gate, about 34 ps after it
  at FF, so their zero minimum input delay needs hold padding. The flow
  times a port delay with a reference pin differently from sign-off
  (tools/README.rst), so its hold repair met its margin there by its own
  count and left sign-off 3 to 4 ps short. The ECO now reads the
  constraints after the wires, and repairs hold on the extracted wires.
  No port path is among the five worst of any mode in this run.
* Shift links. Every worst link joins two flops of one group and meets
  the 10 ps margin of the hold repair. The chain order adds
  nothing here.
* Capture paths between group 0 and the register port tree, in test
  modes. The test clock splits at its port into the core root and the
  register port root, so the two trees share no buffer, and the 5% derate
  counts over the whole of both paths (about 230 ps each at FF), some 20
  ps against hold. They are padded by the hold repairs. The flow's own
  extraction reads them about 3 ps better than sign-off's (+5.3 against
  +2.1 ps on ``rdata_q[3]`` with the same constraints), so the ECO's 5 ps
  margin leaves +2.9 ps at sign-off. A tree that feeds the register port
  mux's test input from the core root would share most of the path. That
  changes the clock control's netlist after the RTL freeze, and was not
  done.

The ECO after detailed routing now repairs hold to 5 ps on the extracted
wires, with the constraints read after the wires, so that port budgets
follow the routed tree as sign-off takes them. It added 286 hold buffers
and routed 511 nets again. A margin of 8 ps (trial D) took 632 buffers and
left utilization at 54.48%.

Equivalence exclusions
----------------------

The ``[[retimed]]`` entry named ``u_predictor.*``, which took all 635
predictor register bits out of the register-by-register comparison of
sign-off's ``rtl`` check. Synthesis does not in fact re-encode the
carry-save pairs. It keeps every register under its name, and only the two
triple-weight registers (``fetch_triple_q``, ``loop_triple_q``, declared
from bit 1) are paired one bit apart. The entry now lists those two, 102
bits, and the other 533 are compared. On run 05's layout both versions
passed ``rtl`` and ``equiv``, and 616 of 27,367 points rested on random
cycles in each, all in ``u_search`` and none in the predictor, so the
count of random points did not change. A trial that listed only
``fetch_triple_q`` failed on ``loop_triple_q``, which shows the other
registers are compared. On this run's layout 623 points rest on random
cycles.

Placement density
-----------------

.. image:: ../doc/images/density.png

The band that run 01 showed in the north-west, above the level order and
node banks, is still there. West of x = 30 um and above the banks, the
rows hold no logic, and the next 10 um hold 1 to 6% (cell area over row
area, from y = 100 to 160 um). There is no blockage. The placer packs
cells up to its target density of 0.65 around the nets that join them, and
nothing draws cells there. The logic that serves the level order and node
banks (the LoD builder and the fetch unit) sits beside the position banks
and the lanes that it feeds, and the geometry skid registers take the
north edge east of x = 30 um. The macro placement was not changed. The skew and hold items were closed in the clock scripts, and the
lane channels route without overflow: global routing's tightest gcell, at
(127.7, 20.5) um between position banks 2 and 3, is at 103% of what
detailed routing can fill, and 28 gcell edges over the adjusted capacity
all have free tracks.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout
of commit ``43113e0`` with an empty build folder, then ``make views
reports``.

Its sign-off run passed under ``--release``, with the record compared
against run 05's figures within 2%::

   PASS  faults       6 of 6 items passed, 348 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels

The shift variant's power and IR passed (9.8 mW, 0.57% or 3.57 mV), and
every own check of ``make signoff`` passed: ``make targets``,
``targets_test``, ``scan_check_routed``, ``scan_sim_routed`` (16 chains
from 4 counter states), ``bench-4state``, ``reset_xsim`` and
``reset_xsim_netlist`` (0 unknown control outputs) and ``make equiv``
(the placed netlist proved equal to the RTL in 9 s). A sign-off run of its
own on the same build then renewed ``runs/signoff.csv`` with ``--record``
(``--only placement,slack,power,routing``), since a release run compares
the record and does not write it. An earlier ``make signoff`` on another
clone, at commit ``1e40384``, gave the same figures.

=================================== ============== ==============
Figure (sign-off, extracted)        Run 05         Run 06
=================================== ============== ==============
Setup slack, SS, func               +18.9 ps       +26.3 ps
Setup slack, SS, shift / capture    +2.35 ns       +2.39 ns
Hold slack, FF, func                +9.0 ps        +9.6 ps
Hold slack, FF, shift / capture     +6.6 ps        +2.9 ps
Clock skew / port skew              62.0 / 14.6 ps 30.5 / 12.2 ps
Own skew, core / worst group (SS)   64.7 / 64.7 ps 32.5 / 32.7 ps
Router violations, DRC              0, 0           0, 0
Placed cells                        47,377         47,213
Cell area                           7,278 um2      7,258 um2
Utilization (final)                 54.48%         54.42%
Hold buffers, share of cell area    2.79%          2.44%
SLVT share of cells                 8.44%          6.93%
Wire length                         377,170 um     374,305 um
Power, dense workload               39.2 mW        39.0 mW
Static IR drop, dense / shift       0.99% / 0.58%  0.98% / 0.57%
=================================== ============== ==============

The six planted faults of ``signoff/faults.toml``, each in a copy of the
project, made their check fail with the stated line: an unbalanced chain
and a chain ending on a synchronizer's first stage (``make
scan_check_routed``), group 3's clock gate on group 2's enable (``make
scan_sim_routed``, at a release only), the regular cells swapped to SLVT
(``make targets``), the input skid's flag without reset (``make
reset_xsim``) and one gate changed in the placed database (``make
equiv``).

``make views reports`` then wrote these views into ``build/views``:

=================================== ============
View                                Size (bytes)
=================================== ============
``attr_decoder.gds``                68,716,350
``attr_decoder.v``                  6,034,449
``attr_decoder.lef``                47,588
``attr_decoder_ss.spef``            56,221,901
``attr_decoder_ff.spef``            56,222,006
``attr_decoder_func_ss.lib``        657,159
``attr_decoder_func_ff.lib``        642,720
``attr_decoder_shift_ss.lib``       634,150
``attr_decoder_shift_ff.lib``       629,831
``attr_decoder_capture_ss.lib``     634,710
``attr_decoder_capture_ff.lib``     630,397
``attr_decoder_func.sdc``           104,990
``attr_decoder_shift.sdc``          110,835
``attr_decoder_capture.sdc``        110,835
``attr_decoder_board.sdc``          91
``attr_decoder_scan_chains.json``   528,867
``attr_decoder_scan_chains.txt``    662,362
=================================== ============

and into ``build/reports`` the timing report of each mode with sign-off's
path reports beside it, and the static drop of each workload with its maps.
From them::

   func   Setup at SS: worst slack 26.3 ps at u_search.u_nearest.ahead1_q[19]/D
   func   Hold at FF: worst slack 9.6 ps at u_search.u_nearest.kept_q[0]/SI
   shift  test_clk  SS  group 2  2189 sinks  423.9 to 454.5 ps, skew 30.5 ps
   dense  VSS  6.16 mV (0.98%) at clkbuf_0_u_clock_ctrl_u_group_gate_0__u_gate_gclk
   shift  VSS  3.57 mV (0.57%) at sram_clock_buffer_8

The abstract and the functional Liberty of run 05's views, read back in a
one-instance wrapper with the same port constraints, gave the flat run's
worst port slacks within 2 ps in six of eight cases, and within 2.6 ps in
the other two (input hold and output setup at SS). The match needed the
5% derates applied to the model, since its arcs carry none. This was a
reading on run 05's views and was not repeated on run 06's.

Not run here: CI, which ran on its own clean clone. The mutant survivors
were not changed by this run, and are listed in the verification document.
