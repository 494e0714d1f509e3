Run 07: the LPDDR5X-8533 speed grade, release 1.1
=================================================

The block is wanted at the 8533 grade's core clock, 0.9375 ns (1066.7 MHz),
in the same outline, while the 8000 grade stays signed off. On run 06's
layout, built for 1.0 ns, sign-off timing at SS had 197 endpoints with
less than 62.5 ps of setup slack, so that layout misses the faster clock by
about 36 ps. This run builds one layout with the 8533 grade's constraints
and signs it off under both grades' configurations.

Baseline: the current flow at 0.9375 ns
---------------------------------------

The flow of run 06 (commit ``60e1b45``) ran once with the core period
set to 937.5 ps in the constraints and nothing else changed, in a clone
with a build folder of its own. Its one failure was in the chain reorder
after the clock tree: placement repair had put an ``HB1xp67`` delay cell
between the last flop of chain 3 and its port buffer, and the reorder only
followed ``BUF`` cells (``FLW-0953``). The reorder now takes both as
buffers (commit ``8984c9b``), which changes nothing where no delay cell
stands on a chain. Synthesis at 937.5 ps gave 17,117 um2 of cells and
macros against 17,071 at 1.0 ns.

Sign-off's timing checks of the 8533 grade on that layout
(``signoff run signoff/attr_decoder_8533.toml --only timing``)::

   FAIL  slack        53 of 54 items passed, 214 s
         fail setup/func/SS: -0.012744 ns (at least 0), scan_in[2] to
         u_search.u_lane[3].u_distance.span1_q[8]$_DFFE_PP_/SI; 1 of 18737 endpoints miss

The flow's own repair had closed every core path: hold +10.6 ps at FF,
setup +2.34 ns in shift and capture. The functional endpoints at SS with
less than 62.5 ps, sorted by ``make setup_classes`` on sign-off's
extracted wires (``scripts/setup_classes.tcl``):

================= ========= ======= ========== =====================================================
Class             Endpoints Failing Worst (ps) Worst path
================= ========= ======= ========== =====================================================
Port input        102       1       -9.2       ``scan_in[2]`` to a lane flop's SI (the chain head)
Port output       4         0       +5.4       ``u_lod_builder.taken_q[3]`` to ``scan_out[5]``
Nearest three     50        0       +27.3      lane 0 ``rank3_q`` to ``u_nearest.ahead1_q[4]``
Distance lanes    162       0       +29.1      lane 7 ``span1_q`` to ``square2_q``
Fixed loop        33        0       +36.0      ``u_color_store.neighbor_q`` to ``u_predictor.sum_q``
Weights           28        0       +40.4      ``first_sum_q`` to ``first_remainder_q``
LoD builder       4         0       +46.2      ``in_point_q`` to ``level_q``
================= ========= ======= ========== =====================================================

No SRAM input or output path and no crossing was under 62.5 ps. The
script's worst slack (-9.2 ps) differs from sign-off's (-12.7 ps) by the
reading of the database from DEF. The project's own extraction
(``scripts/extract_parasitics.tcl``) read the loop path 67 ps slower than
sign-off's, while the clock arrivals of both agreed within 3 ps, so the
class script reads the wires that sign-off extracted, and the skew script
stays on the project's own.

The own targets on that layout: final utilization 54.56% (the allowance
is 54.5%), SLVT 9.71% of cells, hold buffers 2.09% of cell area, skew
within 45 ps in every group.

Cause of the port failure
~~~~~~~~~~~~~~~~~~~~~~~~~

In func mode the scan ports are timed on ``clk`` with the stream budgets
(500 ps in), so ``scan_in[2]`` has 437.5 ps to its chain head at the
faster clock. The path held five hold cells (``HB1`` to ``HB4``, 117 ps at
FF), and at FF it had 77 ps of hold slack in shift and 79 ps in func. The
implementation constraints gave the scan ports only their test budgets
(2 ns on the 5 ns test clock), so hold repair saw several nanoseconds of
setup slack on the path and padded it freely.

Attempt 1: scan port budgets in the flow, and the threshold stage
-------------------------------------------------------------------

Two changes (commit ``a1ab007``).

* The implementation constraints read ``constraints/scan_ports.sdc``, the
  scan ports' functional budgets, as the func mode does. Hold repair then
  keeps the chain heads' functional setup.
* ``flow/threshold_assign.tcl`` assigns thresholds cell by cell against
  slack, as a stage of the flow, selecting cells by query (every cell with
  a flavor, except clock tree buffers, clock gates, hold and physical
  cells). After the clock tree, before setup repair, a cell under 20 ps
  steps one flavor down, worst first, with the SLVT share held under 20%.
  In the routed ECO, with extracted wires, a cell with more than 60 ps
  steps one flavor up, and steps back if it then falls under 10 ps.

The lowering took 3,521 cells and the setup WNS from -193.7 to -5.3 ps
before repair. The raising moved 10,431 cells up, of which 4,321 came back,
and the SLVT share fell from 9.27% to 6.54%. Sign-off's timing of the 8533
grade passed (setup +15.0 ps at SS, hold +9.4 ps at FF), but utilization
was 54.52%, 0.02 points over the allowance.

Attempt 2: utilization
----------------------

Cell area by kind (``um2``, from the final DEF):

=============== ======== ======== ==========
Kind            Run 06   Baseline Attempt 1
=============== ======== ======== ==========
Logic           3,052.3  3,095.3  3,097.5
Inverters       476.9    494.7    491.0
Buffers         98.1     106.5    103.9
Hold cells      177.0    153.1    139.5
Clock tree      267.6    270.7    271.9
Flops           3,174.1  3,174.0  3,174.0
=============== ======== ======== ==========

The logic grew by 45 um2, as synthesis did for the faster clock. Two
trials restarted from the clock tree stage on attempt 1's placement.

* Hold margin of 8 ps at global routing instead of 10. It left 2,164 hold
  cells against 2,156 and the same 54.52%, so the padded paths lie far
  under either margin and the margin does not set their count. Dropped.
* Lowering under 40 ps instead of 20 (commit ``d27e554``). The lowering took
  6,166 cells and left the SLVT share at 19.6% before repair, and repair
  sized 1,791 cells up against 2,829. Utilization fell to 54.48%, with
  SLVT 6.58% and hold cells 1.96% after the ECO's raising. Sign-off's
  timing of the 8533 grade passed: setup +12.7 ps, hold +9.2 ps. Kept.

Attempt 3: clock skew
---------------------

Attempt 2 met every limit, but the skew of the core domain and of group 0
grew from run 06's 32.5 and 32.7 ps to 57.1 ps at SS (``make targets``).
The late flops of group 0 all hang below one ``BUFx6f`` buffer
(``clkbuf_3_2__f_u_clock_ctrl_u_group_gate_0__u_gate_gclk``) that also
feeds the clock buffers of position banks 1 and 2. The tree builder sized
it before the SRAMs were hung below it, so its output slope was 69.6 ps and
its flops ended at 569.7 ps against a group median of 518.4 ps after the
tree. The trim of late branches (``flow/clock_trim.tcl``) leaves alone any
buffer above more than 200 registers and so never tried it. The trim now
also tries a buffer that drives an SRAM clock buffer, whatever its fanout
(commit ``8b5d442``). It sized that buffer up to
``BUFx12f``, and group 0's spread after the tree fell from 83.8 to 62.6 ps.

The first skew run on that layout failed: setup repair had put a buffer
between the enable of group 0's gate and that of the register port's
gate, and the skew script, which matched the two gates by their enable
net, left the 58 register port flops in no group. The script now traces
each enable back through buffers (commit ``61f3e10``), which changes
nothing on attempt 2's layout.

================================ ============ ============ ============
Figure (8533 grade)              Run 06 (1.0) Attempt 2    Attempt 3
================================ ============ ============ ============
Setup, func, SS (sign-off)       +26.3 ps     +12.7 ps     +15.5 ps
Hold, every mode, FF (sign-off)  +2.9 ps      +9.2 ps      +10.1 ps
Skew, core, SS                   32.5 ps      57.1 ps      40.8 ps
Skew, group 0 / 1 / 2 / 3, SS    32.7 / 24.3  57.1 / 18.7  40.8 / 19.3
                                 / 32.5 /     / 32.6 /     / 31.1 /
                                 18.5 ps      18.0 ps      18.1 ps
Hold cells, share of cell area   2.44%        1.96%        1.93%
SLVT share of cells              6.93%        6.58%        6.84%
Final utilization                54.42%       54.48%       54.50%
================================ ============ ============ ============

Run 06's figures are at 1.0 ns, the others at 0.9375 ns. Attempt 3 was
kept. Its utilization is 54.497% unrounded, inside the allowance of 54.5%
by about 1 um2 of cells, so the allowance stands but has no margin left.
The repair after the new tree sized a few more cells up (47,293 cells
against 47,184).

The grade closed with the threshold stage and the flow's own sizing. No
useful skew was set at the SRAM or loop registers, no unit was moved, and
the RTL did not change (the RTL freeze of release 1.0 stands), so the
locked bench and the fixed loop of four cycles are untouched.

Power, drop and leakage
-----------------------

The 8533 grade's power configuration scales the SRAM estimates by the
clock ratio (3.2 mW for each 256x128, 2.133 mW for each 256x64), because
each access takes the same energy. Both workloads' drop stays well inside
the 2.4% limit in both grades (table below). The shift workload reads
9.9 mW in the 8000 grade and 10.3 mW in the 8533 grade, with the same
macro power (1.21 mW); the cause of that difference was not looked into.
``make leakage`` (``scripts/threshold_leakage.tcl``) reads the final layout at SS and sums
the leakage of the standard cells as built and again with every cell that
the threshold stage may change put back to RVT::

   Cells: 36289 RVT, 7768 LVT, 3236 SLVT
   Cells that the threshold stage may change: 42778, of which 10665 below RVT
   Leakage at SS as built: 0.2612 mW
   Leakage at SS with those cells at RVT: 0.0825 mW
   Leakage added by the threshold mix: 0.1787 mW

So the threshold mix adds 0.18 mW, beside 39.1 mW of dense power in the
8000 grade and 41.7 mW in the 8533 grade. Sign-off's own leakage figure for
the dense workload is 0.31 mW, read with the workload's activity, which the
script does not load, so only the script's difference is used here.

View read-back
--------------

``make views_readback`` (``flow/readback.tcl``,
``scripts/readback_compare.py``) times each functional view, ``func`` and
``func_8533`` at SS and FF, as the abstract and the Liberty model in a
one-instance wrapper, against flat timing of the routed netlist with the
same parasitics, constraints and board environment, and compares every
port's setup and hold slack. Both runs use OpenROAD's timer. Flat timing
resolves a ``-reference_pin`` budget at the late arrival of the reference
pin for setup and the early one for hold. The wrapper is timed once from
the mean arrival, as the integration notes give the budgets, and once from
the arrival that flat timing takes. A difference that the second reading
removes is the 5% derate on the reference arrival (about 32 ps on ``clk``
at SS) and is listed as such.

Three causes gave differences over 2 ps in the second reading.

* Tied gate inputs, in the view-writing script. The router times the
  inputs of a gate that share a net as switching together, and the views
  then took the earliest ``res_valid`` path through an ``AO32x1`` with
  ``A2`` and ``A3`` on one net at 24.7 ps, where flat timing reads
  40.0 ps. The wrapper's ``res_valid`` hold slack was 13.65 ps under flat
  timing at SS. The timing views are now written with those inputs timed
  one at a time (commit ``64c028c``), and the difference fell under 2 ps.
* The lumped pin capacitance of the abstract. A Liberty pin carries one
  capacitance, the total of its net, while in flat timing the board's
  driver sees the extracted RC network, whose resistance hides part of it.
  On ``cfg_clk`` (10.57 fF) the driver took 21.49 ps into the lumped
  capacitance, against 18.87 ps to the port node in the router's flat
  timing, whose delay from the port node to ``cfg_rdata[0]`` (568.28 ps)
  is the model's arc (568.32 ps). Every ``cfg_clk`` port therefore moves
  by 2.0 to 2.6 ps, and the scan inputs with the longest nets by up to
  4.7 ps (``scan_in[4]``, 18.4 fF). A Liberty view cannot carry an RC
  network at its pins, so this cause is not in the script.
* The bound on ``rst_n``, a max delay that ignores clock latency. The
  model's setup arc holds the clock insertion delay, so the wrapper reads
  ``rst_n`` 350 ps better at SS and 195 ps at FF.

The last two are listed in ``flow/readback_known.txt`` with their bounds
(3 ps on the ``cfg_*`` ports and ``out_ready``, 5 ps on ``scan_in``,
400 ps on ``rst_n`` setup), and any other difference over 2 ps fails.
Run 05's views, whose two 2.6 ps cases were read before this check
existed, were not read again.

On the release views (``build/views/readback``) each of the four cases
passed with 295 ports compared, for example at SS in the 8533 grade::

   port           direction  setup_flat  setup_wrapper  difference  derated          hold_flat  hold_wrapper  difference  derated
   res_valid      input      32.08       67.95          +35.87      +1.48    LISTED  98.86      132.56        +33.70      -0.69    LISTED
   scan_in[4]     input      130.66      160.37         +29.72      -4.67    KNOWN   54.67      93.80         +39.13      +4.74    KNOWN
   cfg_rdata[0]   output     5658.65     5637.10        -21.55      -2.17    KNOWN   154.33     137.26        -17.06      +2.31    KNOWN
   rst_n          input      256.26      640.37         +384.11     +349.72  KNOWN   none       none          -           -
   func_8533 ss: 295 ports compared, worst difference +384.11 ps (setup at rst_n), 461 over 2 ps (367 listed as the reference derate, 94 of known cause, 0 failing), 0 unmatched: PASS

The two grades gave the same differences, since their functional views
differ only in the period. The largest of known cause were 2.6 ps on the
``cfg_*`` ports, 4.7 ps on ``scan_in`` and 2.1 ps on ``out_ready``. OpenROAD's own ``write_timing_model``,
tried on the same netlist and parasitics for ``func`` at SS, was off by 20
to 140 ps on most ports, so the router stays the view writer.

The release run
---------------

A clean clone of commit ``cd8877e`` with an empty build folder ran ``make
signoff GRADE=8533 SIGNOFF_ARGS=--release``, which built the layout and
gave::

   PASS  faults       6 of 6 items passed, 506 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_decoder_8533-dense: 31 passed; not applicable: frozen, antenna, levels

The shift variant's power and IR passed (10.3 mW, 0.61% or 3.82 mV), and
every own check of ``make signoff GRADE=8533`` passed: ``make targets``
(skew, cells, utilization 54.497%), ``targets_test`` (8 bad inputs failed
as expected), ``hold_margin`` (+10.1 ps in func, shift and capture),
``scan_check_routed``, ``scan_sim_routed`` (16 chains from 4 counter
states), ``bench-4state`` (9 runs), ``reset_xsim`` and
``reset_xsim_netlist``, and ``make equiv``.

CI at ``cd8877e`` then failed in the equivalence fault test, whose search
for an AND or OR gate before ``u_out_skid.head_data_q`` found none in the
netlist synthesized for 0.9375 ns (only ``AO32``, ``AO22``, ``OA33`` and
inverters stand there). The test now also swaps NAND, NOR, AO and OA gates for
a twin of any drive (commit ``c99f709``), and changed an ``AO22x1`` into an
``OA22x2`` one gate before ``head_data_q[12]``, which the checker found in
about 600 s. Commits ``0b45bc7`` and ``c99f709`` change only
``tools/README.rst`` and ``tools/equiv_fault.py``, which neither ``make
signoff``, ``make views`` nor ``make reports`` reads. The same clone was
moved to ``c99f709``, the release commit, with its build folder kept (no
stage's inputs changed, so nothing was rebuilt), and ran ``make signoff
GRADE=8000 SIGNOFF_ARGS=--release``::

   PASS  faults       6 of 6 items passed, 427 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels

The shift variant's power and IR passed (9.9 mW, 0.58% or 3.64 mV), and
every own check of ``make signoff GRADE=8000`` passed, the same list as
above with the skew script and the hold margin on the 8000 grade's
constraints and sign-off wires.

``make views`` and ``make views_readback`` ran on the same build while the
8000 grade's sign-off ran, and ``make reports`` for each grade after it. CI (``make ci``)
passed on a clean clone of ``c99f709`` with an empty home folder in 35
minutes, with four threads beside the release run.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============== ============== ==============
Figure (sign-off, extracted)        Run 06, 8000   Run 07, 8000   Run 07, 8533
=================================== ============== ============== ==============
Core period                         1.0 ns         1.0 ns         0.9375 ns
Setup slack, SS, func               +26.3 ps       +78.0 ps       +15.5 ps
Setup slack, SS, shift / capture    +2.39 ns       +2.17 ns       +2.17 ns
Hold slack, FF, func                +9.6 ps        +10.1 ps       +10.1 ps
Hold slack, FF, shift / capture     +2.9 ps        +10.1 ps       +10.1 ps
Clock skew / port skew (sign-off)   30.5 / 12.2 ps 38.7 / 15.6 ps 38.7 / 15.6 ps
Own skew, core / worst group (SS)   32.5 / 32.7 ps 40.8 / 40.8 ps 40.8 / 40.8 ps
Placed cells                        47,213         47,293         47,293
Cell area                           7,258 um2      7,284 um2      7,284 um2
Utilization (final)                 54.42%         54.497%        54.497%
Hold buffers, share of cell area    2.44%          1.93%          1.93%
SLVT share of cells                 6.93%          6.84%          6.84%
Wire length                         374,305 um     375,852 um     375,852 um
Power, dense workload               39.0 mW        39.1 mW        41.7 mW
Power, shift workload               9.8 mW         9.9 mW         10.3 mW
Static IR drop, dense / shift       0.98% / 0.57%  1.01% / 0.58%  1.08% / 0.61%
=================================== ============== ============== ==============

The threshold mix of run 07's layout is 36,289 RVT, 7,768 LVT and 3,236
SLVT cells. The hold figure is the same in every mode because the worst
hold endpoint (``u_color_store.neighbor_q[1][8]/SI``) is a scan input
path, which all three modes time. The group 0 to register port paths of run 06's
narrowest hold (+2.9 ps) now have more than 20 ps.

Not run
~~~~~~~

Run 06's layout was not timed by this run's own scripts, so its column
above holds run 06's recorded figures. The leakage script was run on run
07's layout alone. ``make mutant-proofs`` was not run again, since the RTL
did not change. The ``shift`` and ``capture`` views were written but not
read back in a wrapper.
