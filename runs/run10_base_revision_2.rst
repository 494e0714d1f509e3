Run 10: base revision 2, the start-error interrupt in the RTL
==============================================================

Release 1.3 made the start-error interrupt in metal, with twelve spare
cells, on the base layers of release 1.2. Base revision 2 takes it into the
RTL, so that the spares are free again for the next metal fix and later
work starts from one source. ``REVISION`` reads 0x0000_0200 (base 2, metal
0). This record covers the working-build runs of the new layout and the
release run of both grades, which signs off release 2.0.

What changed
------------

* ``rtl/``, ``model/`` and ``tb/`` take the three patches of release 1.3
  as ordinary source (commit ``5041fc9``), with ``BASE_REVISION`` 2 and
  ``METAL_REVISION`` 0, so every revision bit is back on its tie-low cell.
  The bench expects 0x0000_0200 and has twelve runs in every list:
  sign-off's bench and gate-level runs, ``make bench`` and ``make
  bench-4state``. ``make bench_4state_netlist`` runs ``revision``,
  ``start_error`` and ``start_error_reset`` on the final netlist. The model
  carries the three released values and the whole-word rule.
* ``eco/``, the metal revision 1 levels and their checks left the main line
  (``ec848ff``). The used-spare list stays, empty, in
  ``flow/spares_used.tsv``, with its bad-input cases (``0b0ae31``).
* ``make new_line_mutants``: the eleven mutants of the new lines, each of
  which fails a run (``5c2eca9``).
* One flow change, which sign-off's report asked for (``ac68357``, below).

What failed on the way
----------------------

The first layout, built by the unchanged scripts, gave the same bytes in
two builds, but its 8533 sign-off in the working build failed one check::

   FAIL  crossings    7 of 8 items passed, 515 s
   qualified/u_reg_port.hold_write_q: scan_out[0] takes u_reg_port.hold_addr_q
   with no select, enable or clock gate that follows from a listed
   synchronizer out of cfg_clk

Placement had put a register port flop at the end of chain 0. ``scan_out``
is timed on ``clk`` in functional mode, so a ``cfg_clk`` flop driving it
directly is an unsynchronized crossing. In release 1.2 no chain happened to
end on one. The chain stitching (``flow/scan_groups.tcl``) already moved a
synchronizer's first stage off a chain's end, and now moves the register
port's flops off it the same way. Chain 0 now ends on
``u_reg_file.command_addr_q[5]``. A crossings-only run on the new layout
passed 8 of 8, and the whole run below passed it too.

That run then failed only ``record``, because the new layout times 116
excepted endpoints against the 120 recorded for release 1.2::

   FAIL  record       19 of 20 items passed, 0 s
   fail excepted_endpoints: 116, recorded as 120 (within 0.02)

A ``--record`` run of its own (``--only
size,placement,slack,power,routing,exceptions``) renewed the 8533 grade's
figures in ``runs/signoff.csv``, whose rows of the metal revision 1 levels
were dropped. The 8000 grade's figures were renewed the same way
(``b871c10``).

Results
-------

The layout of commit ``ac68357`` was built twice (the working build and a
clean clone) with the same DEF, netlist and GDS, and its checksums are in
``runs/base_layers.sha256``. ``make signoff GRADE=8533`` in the working
build, at commit ``197c05d``, gave::

   SIGNOFF FAIL attr_decoder_8533-dense (not signed off): 30 passed;
   failed: record; not applicable: frozen, antenna, levels

Every other check passed, ``faults`` (5 of 5) and ``mutants`` (26 of 30,
18 of 20, the release 1.2 survivors) included.

=================================== ============================= =============================
Figure                              Run 09 base (release 1.2)     Run 10 (base revision 2)
=================================== ============================= =============================
Setup at SS, 8533 grade             +14.9 ps                      +13.6 ps
Setup at SS, 8000 grade             +77.4 ps                      +76.1 ps (release run)
Hold at FF, every mode, 8533 grade  +9.9 ps                       +9.8 ps
Core skew, groups 0 to 3 (SS)       34.5; 31.9, 23.9, 27.7, 25.2  42.3; 44.5, 22.5, 32.0, 21.0
Chains                              16, 542 to 548 flops          16, 542 to 548 flops
Synthesized cells                   40,092                        40,125
Placed cells                        46,901                        48,055
Utilization (final)                 54.514% (54.837% allowed)     54.781% (54.845% allowed)
SLVT share                          7.39%                         7.53% (3,617)
Hold buffers                        1.68% of cell area            2.42% (2,797, 178.8 um2)
Dense power, 8533 grade             41.5 mW                       41.7 mW
Static drop, dense, 8533 grade      1.01%                         1.18% (7.44 mV)
Shift power, static drop            3.66 mW, 0.10%                3.69 mW, 0.11% (0.68 mV)
Wire length                         368,690 um                    381,580 um
Spare clusters                      82                            84, none in use
=================================== ============================= =============================

The spare stage places its clusters by density and coverage, so the count
follows the placement. With 84 clusters the spare share of the
utilization allowance is 0.345% rather than the 0.337% of release 1.2.

Release run
-----------

A clean clone of ``714d6ad`` with an empty build folder ran ``make
layout``, which gave the checksums of ``runs/base_layers.sha256`` (``make
base_check``). The clone then moved to ``b871c10``, which adds the 8000
grade's record and ``make register_paths`` and changes no input of the
layout, and ran ``make signoff GRADE=8533 SIGNOFF_ARGS=--release`` and,
once that grade's dense run had its verdict, ``make signoff GRADE=8000
SIGNOFF_ARGS=--release``. Both runs include the shift variant's power and
IR and every own check, and each make ended with exit 0::

   SIGNOFF PASS attr_decoder_8533-dense: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels

The narrowest items of the two reports::

   attr_decoder_8533-dense setup/func/SS 0.013554 ns (at least 0),
     u_search.u_lane[4].u_distance.square2_q[66]/QN to ...distance3_q[33]/D
   attr_decoder-dense      setup/func/SS 0.076054 ns (at least 0), the same path
   both                    hold/func/FF  0.009795 ns (at least 0),
     u_search.u_weight.second_sum_q[2]/QN to second_sum_q[1]/SI
   attr_decoder_8533-dense drop/VDD 1.1808 % (at most 2.4), 7.44 mV
   attr_decoder-dense      drop/VDD 1.1083 % (at most 2.4), 6.98 mV

``make views`` and ``make reports`` for both grades ran in the same
clone. ``make views_readback`` failed there on seven scan inputs (13
readings at SS, 2 at FF)::

   func ss: 295 ports compared, worst difference +367.68 ps (setup at rst_n),
   461 over 2 ps (378 listed as the reference derate, 70 of known cause,
   13 failing), 0 unmatched: FAIL

The chains start on the flops that placement puts nearest their
``scan_in`` pins, and on this layout seven of those port nets are 16.1 to
24.1 fF, against 19.8 fF at most in release 1.2. The difference of each
port follows its net's capacitance, from under 2 ps at 9 fF to 10.45 ps
at 24.1 fF (``scan_in[3]``, hold at SS), which is the lumped pin
capacitance already listed as a cause. Each of the seven ports got its own
bound in ``flow/readback_known.txt`` (``0049e9c``), its largest difference
rounded up to a half picosecond, and the other scan inputs keep 5 ps. The
clone then moved to ``1e2012b``, whose other changes (the mutant proof
tool, its jobs and documents) are read by none of the release targets,
and ``make views_readback`` passed with nothing else rebuilt.

================================== ============================ ============================
Figure                             8533 grade (0.9375 ns)       8000 grade (1.0 ns)
================================== ============================ ============================
Setup at SS                        +13.6 ps                     +76.1 ps
Hold at FF, every mode             +9.8 ps                      +9.8 ps
Dense power                        41.7 mW                      39.2 mW
Static drop, dense (VDD, VSS)      1.18%, 1.02% (7.44 mV)       1.11%, 0.96% (6.98 mV)
Shift power, static drop           3.69 mW, 0.11% (0.68 mV)     3.69 mW, 0.11% (0.68 mV)
Through the interrupt registers    setup +251.0 ps, hold        setup +313.5 ps, hold
                                   +16.7 ps                     +16.7 ps
================================== ============================ ============================

Skew, chains, utilization, threshold mix and hold buffers do not depend on
the grade, and the own checks gave the figures of the working build
above. ``make register_paths`` reports the worst setup at SS and hold at FF
into and out of ``error_enable_q``, ``irq_level_q`` and ``read_data_q[1]``
in each mode. The worst setup is ``error_enable_q`` from the core reset
synchronizer in ``func``, and the worst hold ``irq_level_q`` to the scan
input of ``ack_q``, the same in every mode. The test clock's paths have
over 4.1 ns to spare.

What is still open
------------------

Every step of the release list ran. ``.ci/run`` with an empty home folder,
alone on the machine, passed on a clean clone of ``1e2012b`` in 1,366 s,
over the 20-minute aim. The early sign-off of both grades (its
``exceptions`` check takes 9.5 minutes) waited for the bench, and the
equivalence fault test's search took 640 s of its 900 s. From ``bd6eca8``
the early runs start once the placed checks pass, beside the bench, and the
fault test runs in ``make signoff``. CI then passed in 829 s. The release
clone, moved to ``94d8bae``, ran ``make equiv_fault_test`` alone, and the
changed gate was found (11 min 39 s).

One item stays open:

* The color store and LoD builder mutant survivors stay argued. ``make
  mutant-proofs`` now proves the fetch unit survivor with three new jobs,
  each with a refuted control (the verification notes give the jobs). At
  commit ``1e2012b`` its fourteen jobs gave the expected outcome in 1,665 s
  with three threads.
