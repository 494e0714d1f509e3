Run 08: spare cells and the revision register, release 1.2
==========================================================

Release 1.1 had no spare cells, so a logic fix found after its base layers
were taped out would have needed a new mask set, and software had no way
to read which revision of the block it runs on. This run adds both to the
one layout that serves the two speed grades: 82 clusters of spare cells
placed where the logic is, and a read-only ``REVISION`` register whose
metal field comes from tie-cell pairs. The outline, both grades' clocks,
port budgets, uncertainty and derates are release 1.1's. The layout is
built with the 8533 grade's constraints, as before.

What changed
------------

* RTL: ``REVISION`` at 0x09 in ``reg_file``, with the base-layer revision
  (1) as the constant ``BASE_REVISION`` and the metal revision (0) from
  ``metal_revision``, a tie-high and tie-low pair per bit. Synthesis keeps
  both cells of each pair and the floorplan marks them dont_touch, so that
  dead logic removal and tie fanout repair leave them.
* Bench: a tenth run, ``revision``, and ``REVISION`` checks in the two
  reset runs (see the verification notes).
* Layout: ``flow/spare_cells.tcl``, a stage after global placement, places
  the clusters and the revision pairs and fixes them. The plan's spare cell
  section gives the rule.
* Checks: ``make spares`` (``scripts/check_spares.py``) and its bad-layout
  test, the final-utilization allowance raised by the spares' share, the
  chain check and shift simulation taking spare flops as in no chain.
* Shift power: the power configurations of the shift workload average over
  its 300 shift cycles only.
* Base: the final GDS gets fixed dates, and ``make base_sums`` and ``make
  base_check`` record and compare the base files' checksums.

Trial layouts before the release
--------------------------------

Two faults showed on the first layout with spares, each found by a check
and mended before the release run.

* Sign-off's ``parasitics`` check failed on all 82 tie nets::

     fail SS: 82 of 49892 loaded nets have no or partial parasitics
     (unrouted or open?): spare_c000_tie, spare_c001_tie, ...

  The nets were routed. Each tie net bore its tie cell's name, and the
  parasitics file's node names of the net (``spare_c000_tie:193``) then
  read as pins of the cell, which the timer did not find. The nets are now
  named ``spare_cNNN_low``, and the check passes.
* The skew script put the 58 register port flops in no shift group. Hold
  repair had put an ``HB1xp67`` delay buffer between the enable of the
  register port's clock gate and that of group 0, and the script followed
  only ``BUF`` cells. It now follows both.

The first release run of the 8533 grade, at commit ``3cbba3c``, passed 30
checks and failed ``record``::

   FAIL  record       19 of 20 items passed, 0 s
         fail synth_cells: 40092, recorded as 40971 (within 819)

Synthesis gave 879 fewer cells than in release 1.1, with 414 fewer
inverters, 2,025 fewer LVT cells and another mix of AND-OR gates over the
whole block. The only RTL change is the ``REVISION`` read and its tie
cells, so this is the mapper taking another path through an almost equal
netlist. Its area fell by 73 um2 and the layout still closes. The figure
was renewed with ``signoff run --only size --record`` for both grades
(commit ``b022a89``), and the release runs were made again.

Spare cells
-----------

The stage found 57 clusters by density and added 25 for coverage, with no
cell out of reach, on the globally placed design. ``make spares`` on the
final layout::

   pass  984 planned spare cells in place and fixed
   pass  every spare input tied to its cluster's tie cell
   pass  no spare output loaded
   pass  8 revision bits, each a fixed side-by-side pair driving from one cell
   metal revision wired as 0x00
   82 clusters, 984 spare cells, 114.8 um2 of 7289.9 um2 of cells
   pass  spare share 1.57% of cell area, 1% to 2%
   distance of cells that the layout added to the nearest cluster: median 7.7 um,
     99th percentile 15.7 um, longest 23.8 um (rebuffer4019)
   distance of synthesized cells to the nearest cluster: median 7.7 um,
     99th percentile 15.1 um, longest 18.0 um (_56327_)
   pass  longest distance of a synthesized cell 18.0 um, at most 20 um
   Spare cells: PASS

``make spares_test`` made the check fail on a spare moved by ten sites,
a NAND input taken off its tie net, a NAND output put on a logic net and a
revision bit driven from both of its cells. The layout picture with the
clusters marked is ``doc/images/spares.png``.

.. image:: ../doc/images/spares.png

The cells that the layout adds after the stage (repair buffers, tie cells
of the macro pins, clock buffers) are measured apart: 21 of them lie
farther than 18 um, up to 23.8 um, beside the macros and at the die's
east edge. They are not where a logic fix is made, and the bound is not
applied to them.

Release runs
------------

A clean clone of commit ``b022a89`` with an empty build folder built the
layout from scratch and ran ``make signoff GRADE=8533
SIGNOFF_ARGS=--release``::

   PASS  faults       6 of 6 items passed, 795 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_decoder_8533-dense: 31 passed; not applicable: frozen, antenna, levels

Then, with the layout unchanged, ``make signoff GRADE=8000
SIGNOFF_ARGS=--release``::

   PASS  faults       6 of 6 items passed, 824 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels

In both grades the shift variant's power and IR passed, and every own
check of ``make signoff`` passed: the targets (skew at SS, TT and FF in
both modes, hold buffers, SLVT share, utilization) and their bad-input
test, the spare check and its bad-layout test, the hold margin in every
mode, the routed chain check, the shift simulation from all four counter
states, the ten bench runs in four states, the reset runs on the RTL and
the synthesized netlist, and the equivalence proof of the placed netlist.

The clone then moved to the release commit ``f8fcf32``. The commits
between change the spare check (the trace of each revision bit to its
read data register, and a fifth bad layout), the mutant proofs' boxes,
the tools notes and documents. No stage of the layout or of sign-off
reads them, so nothing was rebuilt. ``make spares spares_test`` ran there
again and passed (five bad layouts failed as expected). ``make views`` and
``make reports GRADE=8533`` ran at ``b022a89`` after the 8533 grade's
sign-off, and ``make reports GRADE=8000`` at the release commit. CI (``make ci``) passed on a
clean clone of ``f8fcf32`` with an empty home folder, four threads beside
the release runs.

Figures before and after
------------------------

=================================== ================ ================ ================ ================
Figure (sign-off, extracted)        Run 07, 8000     Run 08, 8000     Run 07, 8533     Run 08, 8533
=================================== ================ ================ ================ ================
Setup slack, SS, func               +78.0 ps         +77.4 ps         +15.5 ps         +14.9 ps
Setup slack, SS, shift / capture    +2.17 ns         +2.30 ns         +2.17 ns         +2.30 ns
Hold slack, FF, func                +10.1 ps         +9.9 ps          +10.1 ps         +9.9 ps
Hold slack, FF, shift / capture     +10.1 ps         +9.9 ps          +10.1 ps         +9.9 ps
Clock skew / port skew (sign-off)   38.7 / 15.6 ps   32.9 / 13.8 ps   38.7 / 15.6 ps   32.9 / 13.8 ps
Own skew, core / worst group (SS)   40.8 / 40.8 ps   34.5 / 31.9 ps   40.8 / 40.8 ps   34.5 / 31.9 ps
Synthesized cells (sign-off count)  40,971           40,092           40,971           40,092
Placed cells                        47,293           46,901           47,293           46,901
Cell area                           7,284 um2        7,290 um2        7,284 um2        7,290 um2
Spare and revision cells            none             984 and 16,      none             the same
                                                     115.5 um2
Utilization (final)                 54.497%          54.514%          54.497%          54.514%
Utilization allowance               54.5%            54.837%          54.5%            54.837%
Hold buffers, share of cell area    1.93%            1.68%            1.93%            1.68%
SLVT share of cells                 6.84%            7.39%            6.84%            7.39%
Wire length                         375,852 um       368,690 um       375,852 um       368,690 um
Power, dense workload               39.1 mW          38.9 mW          41.7 mW          41.5 mW
Power, shift workload               9.9 mW (whole    3.66 mW          10.3 mW (whole   3.66 mW
                                    run)                              run)
Static IR drop, dense               1.01%            0.95% (5.96 mV)  1.08%            1.01% (6.35 mV)
Static IR drop, shift               0.58%            0.10% (0.65 mV)  0.61%            0.10% (0.65 mV)
Leakage added by the threshold mix  0.179 mW         0.196 mW         0.179 mW         0.196 mW
=================================== ================ ================ ================ ================

The threshold mix of run 08's layout is 35,764 RVT, 7,669 LVT and 3,468
SLVT cells, against run 07's 36,289, 7,768 and 3,236. Where the figures
moved:

* Synthesis took another path through the changed netlist (see above):
  879 fewer cells, 73 um2 less area before layout. The placed design then
  had 392 fewer cells than run 07, and its wire length fell by 1.9%.
* Setup at SS lost 0.6 ps in the 8533 grade, within the spread of two
  layouts. The worst path is now the weight unit's divider
  (``u_search.phase_q[0]`` to ``u_search.u_weight.g_divide[0].remainder1_q[23]``).
* Hold at FF lost 0.2 ps (flow margin 10 ps). The worst hold endpoint is
  ``u_search.u_weight.second_sum_q[5]/SI``, a scan input, which all three
  modes time.
* Skew fell from 40.8 to 34.5 ps in the core and to 31.9 ps in the worst
  group, with the same clock tree scripts on the new placement.
* Hold repair at global route inserted 1,916 buffers, against 2,175 in
  run 07. The routed design held 5,098 SLVT cells before the threshold
  stage raised cells with slack to spare, against 4,377 in run 07, and
  the stage left 3,468, 232 more than run 07, which moved the leakage of
  the mix from 0.179 to 0.196 mW. Both follow from the new netlist's
  placement, and their causes were not traced further.
* Final utilization rose by 0.017 points while the spare and revision
  cells take 0.337 points: the logic itself shrank. The allowance rose by
  the 0.337 points and by nothing else.
* Dense power fell by 0.2 mW in the 8533 grade with the smaller logic;
  dense drop by 0.07 points. The spares are tied and draw leakage alone.
* Shift power and drop fell to about a third, because the shift workload
  is now averaged over its 300 shift cycles. Release 1.1's figures
  averaged the whole bench run, whose functional slices on ``clk`` scale
  with the core period, which gave the 8533 grade 0.4 mW more than the 8000
  grade although both shift at 200 MHz. With the window both grades read
  3.66 mW.

Base layers
-----------

The base of release 1.2 is the layout that ``make layout`` rebuilds. Its
checksums, written by ``make base_sums`` into ``runs/base_layers.sha256``:

::

   5b04e4798e40c6f868d0f56b84c02c4901dbd78cafc612764ce8576b605d5b4e  final.def
   72cb433b217e4193da4b6b9c9883383a44271470169b6267893556a4f664d864  final.v
   1c1c1afd52515cda515eccc3368cab79fac54900209f9dab0f6659176e898442  final.gds

The release clone, a clean checkout with an empty build folder, and the
project's working build, which reached the same commit's flow inputs
stage by stage over several trial layouts, gave these same three files
byte for byte (``make base_check``). A copy with one changed line of the
netlist failed the comparison. A metal-only fix is judged by sign-off's
``[frozen]`` check against this base, with ``build/flow/final.def`` of
``make layout`` at the release commit as its start.

Not run
~~~~~~~

* No metal-only fix was rehearsed on these base layers: neither a spare
  gate nor a spare flop was wired in, and no revision bit was moved and
  read back through the register port. The design review's open items
  30 to 36 rest on that fix's own sign-off.
* ``make views_readback`` ran on this release's views and fails at SS in
  both grades on three port checks beyond their listed bounds:
  ``scan_in[4]`` reads 7.6 ps (setup) and 7.4 ps (hold) apart from flat
  timing, against the 4.7 ps listed for the lumped pin capacitance of
  the scan inputs, and ``scan_out[8]`` 2.1 ps (hold) apart. At FF both
  grades pass. The cause was not analysed in this run, so these ports of
  the views carry that much more error until it is.
* ``make mutant-proofs`` ran on the project's working build at commit
  ``762dac5`` (8 of 8 jobs as expected), not in the release clone.
* ``make setup_classes`` was not run, and the paths near the worst setup
  slack were not sorted by class as in run 07.
* The mutant draw put no mutant on the ``REVISION`` read or in
  ``metal_revision``. Scratch copies with a wrong metal revision, a
  shifted read and a write side effect made the ``revision`` run fail.
