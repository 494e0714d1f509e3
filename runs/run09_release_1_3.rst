Run 09: metal revision 1, the start-error interrupt, release 1.3
=================================================================

Release 1.2 told software of an ignored or rejected start only through
``STATUS[9:8]``, so a driver that sleeps until the slice-done interrupt could
wait for a slice that never started. This run makes the start-error interrupt
of the specification's Metal revision 1 section in metal alone, on the base
layers of release 1.2, with twelve of the spare cells that release placed,
and moves the metal revision from 0 to 1. The base (RTL, bench, model,
cases, layout scripts) is unchanged, and ``make layout`` still rebuilds it
byte for byte (``make base_check``).

What changed
------------

* ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, applied by
  ``make eco_sources`` to a copy under ``build/eco/src``. The RTL patch adds
  ``error_enable_q``, the error term of ``irq_level_q`` and bit 1 of the
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads, and sets ``METAL_REVISION`` to 1.
  The bench gains the runs ``start_error`` and ``start_error_reset`` (twelve
  in all).
* ``eco/connections.tsv``: the 45 pin connections of the netlist edit.
* The layout stage (``make eco_layout``): ``eco/metal_edit.tcl`` moves the
  pins on the base's routed database and removes the wires of the 28
  touched nets, ``eco/route_touched.tcl`` routes them in a scratch session
  from the patched DEF with every other net made special and held,
  ``eco/splice_nets.py`` splices their wiring into the patched DEF, and the
  flow's final report and GDS merge run on it as variant ``eco1``. The whole
  stage takes about a minute, and a second build gave the same bytes
  (``runs/eco1_layers.sha256``, ``make eco_check``).
* Sign-off levels ``attr_decoder_eco1`` and ``attr_decoder_eco1_8533`` with
  the frozen table, goals and the patched RTL and bench, and ``make signoff
  LAYOUT=eco1``, whose own checks take the used-spare list.

Spares used
-----------

Twelve spares of two clusters, chosen so that each function sits beside
the registers it feeds (the specification's Choice of spares).

======= ========================= ========= =============================================
Cluster Cell                      Master    Function
======= ========================= ========= =============================================
c063    ``spare_c063_flop``       SDFHx1    ``error_enable_q`` (QN gives it inverted)
c063    ``spare_c063_inv_0``      INVx2     ``write_irq_enable``, inverted
c063    ``spare_c063_ao22``       AO22x1    next enable before reset, inverted
c063    ``spare_c063_nor2_0``     NOR2x1    next state of ``error_enable_q``
c063    ``spare_c063_nand2_0``    NAND2x1   ``start_error``
c063    ``spare_c063_inv_1``      INVx2     ``error_enable_q``
c063    ``spare_c063_nand2_1``    NAND2x1   error term, inverted
c063    ``spare_c063_nor2_1``     NOR2x1    error term masked by the core reset
c064    ``spare_c064_oa22``       OA22x2    next state of ``irq_level_q``
c064    ``spare_c064_ao22``       AO22x1    bit 1 of the ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads
c064    ``spare_c064_nor2_0``     NOR2x1    ``read_word[1]``, inverted
c064    ``spare_c064_inv_0``      INVx2     ``read_word[1]``
======= ========================= ========= =============================================

Revision bit 0 moved from its tie-low to its tie-high cell, and the spare
flop joined chain 0 after ``irq_enable_q`` (543 to 544 flops; the chains
run 542 to 548).

Nets connected and rerouted
---------------------------

28 nets were routed again, every other net kept its base wiring byte for
byte (a comparison of the two DEFs, net by net): 12 new nets
(``eco_error_enable``, ``eco_error_enable_hold_n``, ``eco_error_enable_n``,
``eco_error_enable_next``, ``eco_error_irq``, ``eco_error_irq_n``,
``eco_irq_level_next``, ``eco_read_error``, ``eco_read_word_1``,
``eco_read_word_1_n``, ``eco_start_error``, ``eco_write_irq_enable_n``) and
16 base nets whose pins changed (the clock leaf
``clknet_leaf_44_u_clock_ctrl_u_group_gate_0__u_gate_gclk``, the scan
enable ``net1575``, the core reset copy ``net3541``, ``_00113_``,
``_02786_``, ``_02787_``, ``_02789_``, ``_12788_``, ``_12790_``,
``_12802_``, ``_24758_``, ``_25092_``, ``_43829_``, the revision tie-low net
and the tie nets ``spare_c063_low`` and ``spare_c064_low``). Their wiring is
678 um in all. The router reported no violation. Sign-off's ``frozen``::

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0
         (frozen.except allows 1 change: spare_c063_flop)
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

New wire couples to neighbouring nets: 182 nets' extracted capacitance
moved, most by under 1 fF, and the rerouted clock leaf went from 5.4 to
9.7 fF, so its five flops are clocked about 2 ps later.

Timing of the new paths
-----------------------

``make eco_paths`` reports the worst path through each cell of the change
and each moved base pin, on the parasitics that each level's sign-off run
extracted (5% derates and the clock uncertainty, as sign-off).

=============================== ================================= =================================
Check                           LPDDR5X-8533 (0.9375 ns)          LPDDR5X-8000 (1.0 ns)
=============================== ================================= =================================
Setup at SS, ``func``           +227.6 ps (into                   +290.1 ps (the same path)
                                ``error_enable_q``)
Setup at SS, shift and capture  +4,170.0 ps                       +4,170.0 ps
Hold at FF, every mode          +31.4 ps (spare flop to the scan  +31.4 ps (the same path)
                                input of ``irq_status_q``)
=============================== ================================= =================================

The other new paths have more: into ``irq_level_q`` +307.3 ps and into
``read_data_q[1]`` +268.8 ps at SS in the 8533 grade, and at FF +59.0 ps
into ``error_enable_q``, +75.1 ps into ``read_data_q[1]`` and +83.1 ps into
``irq_level_q``. No hold or slew fix was needed, so no spare buffer was used.

Sign-off
--------

The release run cloned commit ``ca7c88d`` into an empty folder with an empty
build folder and ran ``make signoff LAYOUT=... GRADE=...
SIGNOFF_ARGS=--release`` for the four levels, one whole sign-off run at a
time. Each level's run started once the previous level's dense run had its
verdict, so the shift variant's run and the own checks of one level
overlapped the next level's run. The base rebuilt to the bytes of
``runs/base_layers.sha256`` and the metal revision 1 layout to those of
``runs/eco1_layers.sha256`` (``make base_check`` and ``make eco_check`` in
the clone)::

   SIGNOFF PASS attr_decoder_eco1_8533-dense: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS attr_decoder_eco1-dense: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS attr_decoder-dense: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS attr_decoder_8533-dense: 31 passed; not applicable: frozen, antenna, levels

The first run of ``attr_decoder_8533`` failed its planted faults (see What
failed on the way). The fault list was mended in commit ``d1b374a``, and the
clone was brought to it while ``attr_decoder_eco1`` was running, before
that level's planted faults and own checks. Its fault list is the same in
both commits, and its own checks at ``d1b374a`` also ran ``make
eco_equiv``. Both base levels then ran whole at ``d1b374a``. The shift
variant's power and IR passed at every level (``SIGNOFF PARTIAL``, 2 of 2
checks), and every own check of ``make signoff`` passed at every level.

The base levels gave the figures of run 08: setup at SS +77.4 ps
(``attr_decoder``) and +14.9 ps (``attr_decoder_8533``), hold at FF +9.9 ps
in every mode, static drop 0.95% and 1.01%, and 40,092 synthesized cells.

In the metal revision 1 runs, ``rtl`` proved 101 of 101 outputs and 8,082
of 8,710 registers' next states equal to the patched RTL, and rested the
other 628 on random runs. ``equiv`` proved every output and all 8,712
registers' next states equal to the resynthesized netlist. ``gatesim`` ran
the twelve bench runs on the synthesized and the final netlist from three
random starts and from all ones. Coverage was 924 of 924 lines and 519 of
519 branches, and mutants 26 of 30 and 18 of 20, the same six survivors as
in release 1.2 (the draw put none on the new code). The ``record`` check
passed at all four levels against ``runs/signoff.csv``, and the figures in
the tables of this record are the same, to the digits shown, as those of
the working-build runs.

In the same clone, ``make views LAYOUT=eco1`` wrote every view,
``make views_readback LAYOUT=eco1`` passed in all four cases (0 failing
ports, the 13 differences of known cause within their bounds), and ``make
reports LAYOUT=eco1`` wrote the reports of both grades. ``make eco_equiv``
proved the layout's netlist equal to the patched RTL in 29 s (within
the own checks of ``attr_decoder_eco1``), and
``make eco_equiv_fault_test`` refuted the changed gate.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of
``d1b374a`` in about 39 minutes beside the release run.

Before the release run, the eco levels were signed off under ``--release``
in the working build (the 8533 grade at ``66c1130``, the 8000 grade at
``bc42c79``), after ``--record`` runs limited to the checks that give their
figures, since sign-off refuses ``--release`` with ``--record``.

Against run 08
--------------

================================ ============================= =============================
Figure                           Run 08 (release 1.2)          Run 09 (metal revision 1)
================================ ============================= =============================
Setup at SS, 8533 / 8000         +14.9 / +77.4 ps              +13.2 / +75.7 ps
Hold at FF, every mode           +9.9 ps                       +9.9 ps
Sign-off clock and port skew     32.9 / 13.8 ps                32.9 / 13.8 ps
Core skew, groups 0 to 3 (SS)    34.5; 31.9, 23.9, 27.7, 25.2  34.5; 31.9, 23.9, 27.7, 25.2
Chains                           16, 542 to 548 flops          16, 542 to 548 flops (chain 0
                                                               543 to 544)
Dense power, 8533 / 8000         41.5 / 38.9 mW                41.5 / 38.9 mW
Static drop, dense, 8533 / 8000  1.01% / 0.95%                 1.01% (6.35 mV) / 0.95% (5.96 mV)
Shift power, static drop         3.66 mW, 0.10%                3.66 mW, 0.10% (0.65 mV)
Utilization (final)              54.514%                       54.514%
Hold buffers, SLVT share         1.68%, 7.39%                  1.68%, 7.39%
Wire length                      368,690 um                    369,004 um
================================ ============================= =============================

The worst setup path at SS moved in both grades to
``u_search.u_fetch.issue_index_q[2]`` into ``pos_addr_q[2][7]``, which no
edit touches. Its nets lost about 1.7 ps to coupling with the new wires of
the change.

What failed on the way
----------------------

* ``make eco_equiv``, the proof of the layout's netlist against the patched
  RTL, ended without a verdict four times (exit 2 after 740 to 800 s: "no
  relation between the registers was found"). The cause was found after
  the first release runs: the proof takes a synthesis run's stages as
  hints, a chain of steps from the RTL that the run read to its netlist,
  and the base run's chain begins at the unpatched RTL. Its first and last
  steps failed at ``irq_level_q`` and ``error_enable_q``, so the chain was
  dropped. With the patched resynthesis's stages as hints and the spare
  flop renamed, every step holds and the proof passes in 29 s
  (commit ``568507a``), and ``make eco_equiv_fault_test`` shows it refutes a
  NOR2 of the change swapped for a NAND2 (a difference at ``cfg_irq``
  after 144 s). The two-step proof (sign-off's ``equiv``, then ``make
  eco_equiv_synth``) stays beside it.
* The first release run of the 8533 grade was stopped during its planted
  faults, because the equivalence fault then ran ``make eco_equiv``, which
  cannot pass on a clean copy. The fault now plants a changed gate into the
  resynthesized netlist and runs ``make eco_equiv_synth``. In the second
  run its clean proof took 761 s of 900, because the copy lacked 14 of the
  24 synthesis stages (sign-off leaves built files over 1 MB out of a copy),
  so the 8000 grade's configuration names every stage file.
* The first release run of ``attr_decoder_8533`` failed ``faults``::

     ERROR faults       5 of 6 items passed, 899 s
           error changed_gate: the command fails without the fault: make[1]: *** [tools/equiv.mk:98: equiv] Error 1
           note: the project is over 3 GB, so its copies lack 190 built files of over 1 MB; a fault's needs = [paths] adds some
     SIGNOFF FAIL attr_decoder_8533-dense (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

  With the metal revision 1 layout built beside the base, the project
  passes 3 GB, and sign-off's copies then leave out built files over 1 MB
  unless a fault names them. The base's equivalence fault named the stage
  folder, which did not bring its large files, so the clean proof ran with
  10 of its 24 stages and ran out of its 900 s. Release 1.2's run had no eco
  build beside it. The fault now names every stage file (``d1b374a``). A
  faults-only run of the level then passed 5 of 5 (the clean proof in 21
  s; the fault planted only at a release was not run), and the level was
  run again whole. Every other check of the failed run passed, with the
  figures of the second.
* ``sign-off --release --record`` is refused, so each level's figures were
  recorded by a run of their own before its release run.
* The new-path report first read the base level's parasitics for the eco
  layout, which gave wrong slacks with no error. It now reads the eco
  level's, and fails on parasitics older than the layout.

What was not run
----------------

* The eleven hand-made mutants of the new RTL ran in Verilator only.
* ``make eco_equiv_fault_test`` plants one fault, before
  ``error_enable_q``. The fault of the base's list, before the output
  register, was not planted in the metal revision 1 netlist.
