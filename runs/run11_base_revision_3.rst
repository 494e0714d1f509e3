Run 11: base revision 3, the register port crossing at resets
==============================================================

Release 2.0 had two faults in the register port crossing and one gap in
its mode constraints. After both resets the core could take the request
flop's power-up or scanned value for an access, when its own reset ended
before the port's reset had cleared the flop. A core reset of a few
cycles during a read cleared the core's acknowledge while the port was
finishing on it, and the core, still seeing the request, performed the
read again and reloaded its read word at the edge at which the port
sampled it. ``scan_en`` had case analysis in every sign-off mode, so its
2 ns budget was timed nowhere. Base revision 3 mends all three, and
``REVISION`` reads 0x0000_0300. This record covers the working-build runs
of the new layout and the release run of both grades, which signs off
release 3.0.

What changed
------------

* RTL (``36e9f01``). The request level to the core is the request flop
  gated by the port's synchronized reset and by the ``cfg_rst_n`` pin. The
  core's acknowledge flop has no reset and falls only when its synchronized
  request is low. The core takes a request only when it is seen in two
  cycles running (``req_held_q``, one flop).
* Constraints (``36e9f01``). ``cfg_rst_n`` is asynchronous, bounded to one
  core period into both synchronizers with no hold check, and ``scan_en``
  is free in the shift and capture modes. The crossing list names
  ``cfg_rst_n`` and the port's synchronized reset as reset crossings.
* Bench (``eaf66d5``, ``9cc3b95``). ``reset_order`` and ``reset_read``, the
  last parts of ``shift`` and ``core_reset``, and the request pulse bench
  (``47dc0ba``).
* The chain check and listing follow a link through the kit's clock
  inverters (``4f603dd``), and the read-back bounds follow the new layout
  (``c4e30c9``).

What failed on the way
----------------------

The first layout put the bound of ``cfg_rst_n`` on every path from the
pin. The implementation constraints also give the pin 2 ns on ``test_clk``,
so the test-clock paths were held to one core period::

   worst slack -1119.6261                                   (synthesis)
   The worst path runs from cfg_rst_n to u_reg_file.u_req_sync.meta_q$_DFF_P_/D,
   with slack -1102.798.                                    (placement)
   Lowering pass 1, 11574 cells under 40 ps: ... 8984 SLVT (20.00% of 44921 cells),
   setup WNS -1490.1 ps                                     (threshold stage)

That run was stopped at the threshold stage. The bound and its hold false
path now name their capture clocks, ``clk`` and ``cfg_clk``, as those of
``rst_n`` do.

The review of the change (design review, rows 56 to 58) found that the
request gate opens for a clock-to-output and wire delay when a two-cycle
``cfg_rst_n`` rises just after the port's reset synchronizer has taken it,
with a stale request in the flop. A core edge in that pulse showed the
request for one cycle, and a simulation of the crossing with an assumed
150 ps reset wire performed the stale write. The second layout was stopped
for the two-cycle filter, which went into ``36e9f01`` before the third
layout, the one signed off. ``make req_pulse`` drives the register file
with about 5,000 such pulses a period, and none starts an access. Without
the filter 2,354 do.

The function checks of the new bench failed sign-off's ``design`` check::

   FAIL  design       13 of 14 items passed, 29 s
           fail bench/runs: 14 runs (at most 12)

The two new runs became the last parts of ``shift`` and ``core_reset``
(``9cc3b95``), and both stay runnable alone. In the same run ``gatesim``
passed 28 of 28 with the fourteen runs, and ``mutants`` 2 of 2 with the
six survivors of release 2.0.

``make views`` in the working build stopped on the chain listing::

   FAIL: net net4132 is driven by rebuffer4131 (CKINVDCx20_ASAP7_75t_R/Y)

Repair had put a pair of the kit's clock inverters on one chain link. The
listing and the routed chain check took only ``BUF``, ``HB`` and ``INV``
cells, so both would have failed. They now take ``CKINV`` cells as
inverters (``4f603dd``), the routed check passes and its seven bad inputs
still fail. The release run of the 8533 grade had started at ``09f9ab7``
and was stopped and restarted at ``4f603dd``, because sign-off's
``faults`` check runs the routed chain check on a clean copy.

``make views_readback`` failed on five readings::

   func ss: 295 ports compared, worst difference +363.52 ps (setup at rst_n),
   460 over 2 ps (353 listed as the reference derate, 102 of known cause,
   5 failing), 0 unmatched: FAIL

``cfg_rst_n`` is now bounded like ``rst_n``, by a max delay that ignores
clock latency, and the model reads it 234 ps (SS) and 130 ps (FF) better
than flat timing. ``scan_in[2]`` (16.3 fF) and ``scan_in[9]`` (15.2 fF)
read 7.6 and 7.1 ps off, the lumped pin capacitance already listed as a
cause. Their bounds, and the seven of the base revision 2 layout that no
longer apply, changed in ``c4e30c9``, and the comparison of the same
tables then passed.

Results
-------

The layout of commit ``5e9ccc9`` was built twice (the working build and a
clean clone) with the same DEF, netlist and GDS, whose checksums are in
``runs/base_layers.sha256``. ``--record`` runs of size, placement, slack,
power, routing and exceptions renewed both grades' rows of
``runs/signoff.csv`` (``09f9ab7``).

=================================== ============================= =============================
Figure                              Run 10 (base revision 2)      Run 11 (base revision 3)
=================================== ============================= =============================
Setup at SS, 8533 grade             +13.6 ps                      +14.2 ps
Setup at SS, 8000 grade             +76.1 ps                      +76.7 ps
Hold at FF, func                    +9.8 ps                       +9.9 ps
Hold at FF, shift and capture       +9.8 ps                       +6.6 ps (``read_data_q`` to
                                                                  ``rdata_q`` on ``test_clk``)
Setup at SS, shift and capture      +2.39 ns                      +1.47 ns (``scan_en``, now
                                                                  timed)
Core skew, groups 0 to 3 (SS)       42.3; 44.5, 22.5, 32.0, 21.0  41.3; 32.2, 19.2, 36.7, 18.7
Chains                              16, 542 to 548 flops          16, 542 to 548 flops
Synthesized cells                   40,125                        40,097
Placed cells                        48,055                        47,208
Utilization (final)                 54.781% (54.845% allowed)     54.525% (54.853% allowed)
SLVT share                          7.53% (3,617)                 7.42% (3,505)
Hold buffers                        2.42% (2,797, 178.8 um2)      2.13% (2,416, 155.6 um2)
Dense power, 8533 grade             41.7 mW                       41.5 mW
Wire length                         381,580 um                    368,984 um
Spare clusters                      84, none in use               86, none in use
Excepted endpoints                  116                           132
=================================== ============================= =============================

The excepted endpoints grow by the paths from ``cfg_rst_n``, now under its
own bound. The narrowest hold of the test modes is the register port's
read data into ``rdata_q`` on ``test_clk``, a path that capture mode timed
in release 2.0 too and that shift mode now times with ``scan_en`` free.

Release run
-----------

A clean clone of ``5e9ccc9`` with an empty build folder ran ``make
layout``, which gave the checksums of ``runs/base_layers.sha256`` (``make
base_check``). Later commits change no input of the layout, so the clone
moved forward without rebuilding it.

At ``4f603dd``, with the record of ``09f9ab7``, ``make signoff GRADE=8533
SIGNOFF_ARGS=--release`` failed one check, on a figure that the
``--record`` runs had not renewed::

   FAIL  record       19 of 20 items passed, 0 s
   fail timed_endpoints: 74596, recorded as 56481 (within 1.13e+03)

With ``scan_en`` free, both test modes time the scan and the functional
inputs of every flop, so the timed endpoints grew by a third. ``--record
--only constrained`` runs renewed the figure for both grades (``e1fc4de``,
``e558260``). The clone then ran ``make signoff GRADE=8533
SIGNOFF_ARGS=--release`` again at ``e1fc4de``, moving to ``e558260`` (the
8000 grade's row of ``runs/signoff.csv`` alone) during the run, and
``make signoff GRADE=8000 SIGNOFF_ARGS=--release`` at ``e558260``::

   SIGNOFF PASS attr_decoder_8533-dense: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels

The 8533 grade's make went on to the shift variant's power and IR and to
every own check, and ended with exit 0. The 8000 grade's shift variant had
run in the same clone at ``e558260`` before its whole run, and its make was
stopped once the whole run had its verdict, to save the time of a second
shift run. The shift variant (``signoff run signoff/attr_decoder.toml -D
variant=shift --only power,ir``) and ``make own_checks GRADE=8000 -k``,
the commands of the make's recipe, then ran at the same commit.
Both gave the 8000 grade's shift figures of the table below again, and
every own check passed (targets, spares, hold margin, register paths,
chains and shift simulation with their bad inputs, four-state runs, the
request pulse bench and its bad copy, equivalence and its fault test).

The narrowest items of the two reports::

   attr_decoder_8533-dense setup/func/SS 0.014198 ns (at least 0),
     u_search.u_lane[1].u_distance.square2_q[2]/QN to ...distance3_q[32]/D
   attr_decoder-dense      setup/func/SS 0.076698 ns (at least 0), the same path
   both                    hold/shift/FF and hold/capture/FF 0.006627 ns (at least 0),
     u_reg_file.read_data_q[16]/QN to u_reg_port.rdata_q[16]/D
   both                    hold/func/FF 0.009862 ns (at least 0),
     u_search.u_weight.second_sum_q[0]/QN to second_sum_q[4]/SI
   both                    setup/shift/SS 1.4654 ns (at least 0),
     scan_en to u_color_store.recent_q[0][24]/SE
   attr_decoder_8533-dense drop/VDD 1.0384 % (at most 2.4), 6.54 mV
   attr_decoder-dense      drop/VDD 0.9754 % (at most 2.4), 6.14 mV

================================== ============================ ============================
Figure                             8533 grade (0.9375 ns)       8000 grade (1.0 ns)
================================== ============================ ============================
Setup at SS, func                  +14.2 ps                     +76.7 ps
Setup at SS, shift and capture     +1.47 ns                     +1.47 ns
Hold at FF, func                   +9.9 ps                      +9.9 ps
Hold at FF, shift and capture      +6.6 ps                      +6.6 ps
Dense power                        41.5 mW                      38.9 mW
Static drop, dense (VDD, VSS)      1.04%, 1.02% (6.54 mV)       0.98%, 0.96% (6.14 mV)
Shift power, static drop           3.62 mW, 0.10% (0.64 mV)     3.62 mW, 0.10% (0.64 mV)
Mutants, all and control           26 of 30, 18 of 20           26 of 30, 18 of 20
Through the interrupt registers    setup +260.6 ps, hold        setup +323.1 ps, hold
                                   +17.6 ps                     +17.6 ps
================================== ============================ ============================

``make views``, ``make reports`` for both grades and ``make
views_readback`` ran in the same clone at ``e558260``. The read-back passed
in all four cases (func and func_8533, SS and FF), with 107 readings at SS
and 68 at FF of known cause and none failing::

   func ss: 295 ports compared, worst difference +363.52 ps (setup at rst_n),
   460 over 2 ps (353 listed as the reference derate, 107 of known cause,
   0 failing), 0 unmatched: PASS

The leakage that the threshold mix adds at SS is 0.194 mW (0.274 mW as
built against 0.081 mW with every selectable cell at RVT).

What is still open
------------------

* The color store and LoD builder mutant survivors stay argued (the
  verification notes), and the six survivors are those of release 2.0.
* The request gate's pulse and metastable sampling are not simulated at
  the block's ports, because the bench has no delays. The register file's
  filter is tested alone (``make req_pulse``).
* ``make new_line_mutants`` and ``make mutant-proofs`` were not run again
  on base revision 3.
* ``.ci/run`` with an empty home folder passed on a clean clone of
  ``e558260`` in 17 min 39 s with four threads, beside the release runs. It
  was not timed alone at this commit.
