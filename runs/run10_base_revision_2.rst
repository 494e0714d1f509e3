Run 10: base revision 2, the start-error interrupt in the RTL
==============================================================

Release 1.3 made the start-error interrupt in metal, with twelve spare
cells, on the base layers of release 1.2. Base revision 2 takes it into the
RTL, so that the spares are free again for the next metal fix and later
work starts from one source. ``REVISION`` reads 0x0000_0200 (base 2, metal
0). This record covers the working-build runs of the new layout. The
release run of both grades has not been made yet, so release 1.3 remains
the release.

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
were dropped. The 8000 grade's figures must be renewed the same way before
the release run.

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
Setup at SS, 8000 grade             +77.4 ps                      not run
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

What was not run
----------------

* The 8000 grade's sign-off, its shift variant and its own checks. The 8533
  grade's shift variant passed ``power`` and ``ir``. Its own checks ran
  beside it at commit ``197c05d``, before the used-spare list's bad-input
  cases of ``0b0ae31``. Every one passed (``make -k own_checks`` exit 0):
  targets, spares, hold margin, chain check, shift simulation, the twelve
  runs in four states on the RTL, the four-state netlist runs of the
  register file on the final netlist, the four-state reset runs and
  equivalence, and each bad-input test failed as expected.
* The release run, ``make views``, ``make views_readback`` and ``make
  reports`` on the new layout.
* The worst setup and hold through ``error_enable_q``, ``irq_level_q`` and
  ``read_data_q[1]``. The script that measured them for metal revision 1
  read the change's connection list and left with ``eco/``.
* CI was not timed alone. ``.ci/run`` with an empty home folder passed on a
  clean clone of ``0b0ae31`` in 23 minutes 7 seconds, beside the 8533
  sign-off run.
* ``make mutant-proofs`` was not run on this RTL. New proof jobs for the
  fetch unit's survivor are not complete, because their control job has
  not been refuted, and they are not in the repository.
