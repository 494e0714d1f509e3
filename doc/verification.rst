Verification
============

The block is verified at its ports by one self-checking testbench, written
from the interface document and the specification, against colors that
the reference model computed. Netlist checks (equivalence, scan shift and
reset from unknown state) and the layout checks follow.

Bench runs
----------

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a
hung run. The whole set takes a few seconds in Verilator. ``make
bench`` runs it there, and ``make bench-4state`` runs it in the four-state
simulator from unknown initial state.

====================== ==========================================================
Run                    What it checks
====================== ==========================================================
``workload``           Two dense 2,048-point slices back to back, the second
                       started while the first runs. Prints ``lanes``,
                       ``point_cycles`` and ``slice_cycles``.
``chain``              Each point's nearest neighbor is the point decoded just
                       before it, at one color every four cycles.
``random``             Six random slices with gaps on all three streams.
``edge``               Duplicated points, a short slice after a full one over
                       the same region, one and sixteen levels, a one-point
                       slice, wide nodes and the siblings case.
``backpressure``       Random ``out_ready`` and valid gaps, valid dropping
                       before a transfer, a long color stall.
``params``             Parameter writes in mid-slice, start outcomes, STATUS,
                       IRQ, SLICES, defaults, ``REVISION`` and unlisted addresses.
``core_reset``         Core reset in ingest and in prediction, and across a
                       register access at each phase, ``REVISION`` read in the
                       first cycle after a core reset and across one, then the
                       part ``reset_read`` below.
``cfg_reset``          Register port reset at each phase of an access and of a
                       start, and across a ``REVISION`` read or write, with a
                       read in the first cycle after the reset.
``shift``              Test mode with shift and capture, no transfer on any
                       port, group 0 shifting, then both resets and a slice,
                       then the part ``reset_order`` below.
``revision``           ``REVISION`` after both resets, in each phase of a slice
                       and after it, and 156 writes to it, after each of which
                       it and every other register read as before, while the
                       slice still decodes correctly.
``start_error``        Each interrupt source alone and both together on
                       ``IRQ_STATUS`` and ``cfg_irq``, each enable bit and each
                       clear, ``IRQ_STATUS[1]`` following ``STATUS[8]`` and
                       ``STATUS[9]``, writes to ``IRQ_STATUS[1]`` ignored,
                       ``IRQ_ENABLE`` bits 31:2 reading 0, and a start error
                       swept in core-cycle steps across a slice end.
``start_error_reset``  A core reset with the interrupt raised (``cfg_irq``
                       falls in reset, ``IRQ_ENABLE`` reads 0), a register port
                       reset alone with ``cfg_irq`` high and low, and a start
                       repeated after a ``cfg_rst_n`` pulse that lost its
                       acknowledge: the repeat is ignored or rejected, and
                       ``STATUS[1:0]`` and ``SLICES`` tell the driver what ran.
``reset_order``        Part of ``shift`` (sign-off takes twelve runs at most),
                       and runnable alone. A register write left in the port
                       by capture cycles in test mode, then both resets
                       released in 140 placements: the core first, before or
                       up to 23 core cycles after the port enters reset, in
                       power-up order, and with a held ``POINTS`` write
                       followed by a start. Every register must read its
                       default and the start must be ignored.
``reset_read``         Part of ``core_reset``, and runnable alone. A two- and
                       a three-cycle core reset swept in 0.1 ns steps across a
                       read and a write: each read returns one whole value,
                       the value before the reset where the core performed
                       the read first, and no write is performed twice.
====================== ==========================================================

The bench expects ``REVISION`` to read 0x0000_0300 (base revision 3, metal
revision 0) wherever it reads it.

Figures from ``test=workload`` at commit ``e916b1c``: ``lanes`` 8,
``point_cycles`` 4.000 and ``slice_cycles`` 11,328.

Each speed grade's sign-off runs the bench with its own core period (1.0 ns
or 0.9375 ns, from its design file), and ``make bench GRADE=8533`` does the
same. The figures are counted in cycles, so they are the same in both
grades.

Coverage and mutants
--------------------

Sign-off's coverage check gave 100% of the RTL's lines (922) and branches
(519) in both grades, with the ``revision`` run (release 1.2). The check
holds RTL with no procedure to toggles, and its report for this RTL has no
toggle item, so the constant bits of ``metal_revision`` are neither counted
nor excluded. The ``revision`` run checks their value through
``REVISION``. Its mutant check, with the default draw, caught 26 of 30 mutants
over all modules (bar 26) and 18 of 20 in control logic (bar 14), the same
mutants and verdicts as in release 1.1. The draw put no mutant on the
``REVISION`` read or in ``metal_revision``, so the mutant check says nothing
about the new code. Scratch copies of the RTL with the metal revision set to
1, with ``REVISION`` read one bit too high, and with a write to it that also
writes ``POINTS`` each made the ``revision`` run fail in Verilator and in
the four-state simulator. The six survivors cannot change any port under any input, so no bench case can
catch them. The check's own proof gave no verdict for them.

``make mutant-proofs`` settles what a formal proof could settle. For each
survivor it copies the RTL, makes the survivor's change in one copy, boxes every
unit outside the job's scope, and compares the two copies in functional
mode. A box's outputs are free values, the same in both copies, and its
inputs are compared, so a proof in a small scope holds for the whole block.
Each proof has a control job, a change in the same place that does change a
port, and the run passes only when every proof is proved and every control
is refuted in the same run. A control's trace counts only after it has been
replayed on the two copies and shows the difference at the cycle found.
Every step has a time limit, and a step that runs out fails its job. The
fourteen jobs took 1,665 s with three threads (``make mutant-proofs
MUTANT_PROOF_THREADS=3`` at commit ``1e2012b``), all as expected.

================================= ======================================
Job                               Claim
================================= ======================================
``color_store_loop_half``         Equivalence checker: predictor and
                                  color store equal from a reset held two
                                  cycles, with all other units free
``search_first_delay``,           Induction of length 1 from a start of
``nearest_first1``                zeros over a written relation between
                                  the copies: neighbor search without its
                                  lanes and weight unit
``weight_valid_rule``             Induction of length 1 on undefined
                                  values: the weight unit alone, with its
                                  data inputs undefined while
                                  ``in_valid`` is low, gives a defined tag
                                  and defined weights whenever
                                  ``out_valid`` is high
``order_done_empty``              Induction of length 1 from a start of
                                  zeros on one copy of the whole core,
                                  with the memories and the register
                                  port boxed: the fetch unit's pipeline
                                  is empty whenever the LoD builder is in
                                  its last ordering state
``lane_valid_rule``               Induction on undefined values: a
                                  distance lane alone, with its candidate
                                  undefined while ``candidate_enable`` is
                                  low, gives a defined distance and rank
                                  whenever ``out_valid`` is high
``fetch_history``                 Induction of length 1 over a relation
                                  between the copies, neighbor search
                                  without its lanes and weight unit,
                                  assuming the claim of
                                  ``order_done_empty``: history entries
                                  whose valid bit is set are equal in
                                  both copies, unless the slice's last
                                  point has left the lane slot and no
                                  rank is left to issue
``*_control``                     Refuted: the checker finds a
                                  difference, or the relation fails and
                                  a trace shows outputs that differ (or,
                                  for the weight unit, an output that is
                                  undefined while ``out_valid`` is high)
================================= ======================================

The two search jobs hold the weight unit to a rule. Its data inputs are
compared only while ``in_valid`` is high, and its data outputs are shared
only while ``out_valid`` is high, because both changes leave the kept set
different until point 0's own first marker, and the weight unit loads it
with ``in_valid`` low. ``weight_valid_rule`` proves that rule. Every bit in
its model carries a second bit that marks it undefined, and a bit is marked
defined only where no undefined input can change it. So a tag and weights
that are defined while ``out_valid`` is high are the same for any data given
while ``in_valid`` was low, which is what the search jobs assume. The relation states, for each of the seven stages, that its
registers are defined while its valid flag is set, and that the products and
the second weight are defined in the slot cycles in which they are read. The
weight unit's outputs are registers, so the search jobs and the rule
together prove both reset survivors. As a comparison of two copies, the
rule got no answer from any solver on the machine (see tools/README.rst).

=========================================== =================================
Survivor                                    Outcome
=========================================== =================================
``color_store``: neighbor 2 always from     Argued. Only ranks 0 to 2 have
its own slot                                fewer than three neighbors, and a
                                            missing neighbor's rank reads as
                                            0. At rank 2 the slot then holds
                                            rank 0's color, one of the two
                                            neighbors, with weight 0, and
                                            index 3 is not taken. At rank 0
                                            all weights are 0. A proof needs
                                            the rule that ordering ends only
                                            with the search empty, and facts
                                            on the search's records (a record
                                            with fewer than three neighbors
                                            has weight 2 equal to zero). A
                                            relation on the predictor's side
                                            that assumes those facts was
                                            found inductive by ABC in 292 s,
                                            but the facts have no proof and
                                            no control was run, so no job
                                            was kept.
``neighbor_search``: ``first_delay_q``      Proved (``search_first_delay``
resets to 1                                 with ``weight_valid_rule``). The
                                            extra marker comes in the first
                                            slot, before any point can, and
                                            point 0's marker reloads the kept
                                            set.
``nearest_three``: ``first1_q`` loses its   Proved (``nearest_first1`` with
reset                                       ``weight_valid_rule``). A marker
                                            held across a reset reloads the
                                            kept set before point 0's marker
                                            reloads it again.
``lod_builder``: zero entry written to      Argued. It changes only the node
entry 3 instead of 1                        entry of index ``N``, which no
                                            point reads before the next slice
                                            rewrites it. A proof needs the
                                            node memories' contents, which
                                            the boxes leave free.
``color_store``: ``loop_half_q`` loads on   Proved (``color_store_loop_half``).
every cycle but a loop start                ``half_q`` is steady from three
                                            cycles before a loop start.
``fetch_unit``: history shifts on an        Proved (``fetch_history`` with
empty slot                                  ``order_done_empty`` and
                                            ``lane_valid_rule``). The
                                            relation states that the issue,
                                            group and lane slots and the
                                            history hold one unbroken run of
                                            points, so an empty lane slot
                                            after a point of the slice comes
                                            only once the slice has no point
                                            left.
=========================================== =================================

The general draw passes at exactly its bar, so a new survivor under
another draw or a later edit will fail it. Other draws were not tried.

Netlist checks
--------------

============================ ================================================
Check                        Command
============================ ================================================
Scan shift, every chain      ``make scan_sim`` (placed), ``make
                             scan_sim_routed``: flushes every chain from each
                             of the four phase-counter states and checks
                             length, contents (inverted at every flop) and
                             one group per test-clock edge
Chain definition             ``make scan_check``: 16 chains in 4 groups,
                             within 5%, none ending on a synchronizer's
                             first stage
Reset from unknown state     ``make reset_xsim``: no control output unknown
                             after reset, in the four-state simulator, on the
                             RTL and the synthesized netlist
Hold at FF, every mode       ``make hold_margin GRADE=...``: the worst hold
                             slack of ``func``, ``shift`` and ``capture`` on
                             the fast corner's wires that the grade's
                             sign-off run extracted, which must not be
                             negative
Interrupt registers          ``make register_paths GRADE=...``: the worst
                             setup at SS and hold at FF into and out of
                             ``error_enable_q``, ``irq_level_q`` and
                             ``read_data_q[1]`` in every mode, on the
                             sign-off run's wires, which must not be
                             negative. A name that matches no cell fails it
View read-back               ``make views_readback``: each port's setup and
                             hold slack of both grades' functional views in a
                             one-instance wrapper against flat timing, within
                             2 ps or a listed cause and bound
                             (``flow/readback_known.txt``)
Bad inputs                   ``make scan_check_test``, ``make scan_sim_test``,
                             ``make reset_xsim_test``, ``make targets_test``
                             and ``make views_readback_test``: each must fail
Planted faults               Sign-off's ``faults`` check, in a copy of the
                             project and its build: an unbalanced chain and
                             a chain ending on a synchronizer fail the chain
                             check, two groups on one enable the shift
                             simulation, regular cells on SLVT ``make
                             targets``, an input skid flag without reset
                             ``make reset_xsim`` and one changed gate ``make
                             equiv``. The shift simulation's fault runs
                             only at a release.
============================ ================================================

The routed checks (``make scan_check_routed``, ``make scan_sim_routed``)
read the chain definition written after the chains were reordered on the
clock tree, and the placed checks the one written at global placement.

The scan-shift simulation runs with zero delay and models flops from the
slow-corner Liberty functions, because the kit's Verilog flop models race
in Verilator behind an extra gating level. Hold in shift is left to
timing analysis.

The checks of the layout read the used spares from ``flow/spares_used.tsv``
(``SPARE_USED``), one pin connection a row (instance, pin, net and meaning,
separated by tabs) under a column header line. Base revision 2 uses no spare,
so the list holds only its title and header. The chain check and the shift
simulation then expect every spare flop outside the chains, and the spare
check expects every spare input on its cluster's tie net, no spare output
loaded and metal revision 0x00. A list without the header line, or with a
row that is not four tab-separated fields, fails all three. For a metal fix,
you add its connections to the list. Each listed spare flop is then expected
in its chain, each listed spare input off its tie net and each listed output
loaded, and a revision bit that the list moves to its tie-high cell sets that
bit of the expected revision.

``make spares_test`` fails on an unlisted spare gate input moved onto a logic
net (``unlisted_gate``), an unlisted revision bit moved to its tie-high cell
(``revision_moved``), a list that names a spare pin still on its tie net
(``unused_listed``, with ``tests/cases/spares_used_bad.tsv``) and a malformed
list (``malformed_list``), beside the layout cases of release 1.2.
``make scan_check_test`` and ``make scan_sim_test`` fail on
``spare_c000_flop`` planted in chain 0 without a list row (``unlisted_flop``),
and on a list that names that flop while it is in no chain
(``unused_listed``) or planted in chain 0 (``unused_in_chain``). These cases
run on the placed chains, which give the same expectations while the list
names no spare flop. A list that uses a spare flop moves them to the routed
chains and adds the cases that leave the flop out of the chains or out of the
list. All of these failed as expected with the scripts of commit
``0b0ae31`` on the first layout of base revision 2 (before the chain-end
change of ``ac68357``), and with release 1.3's list on the metal revision 1
layout.

Start-error interrupt
---------------------

The runs ``start_error`` and ``start_error_reset`` came with metal
revision 1 (release 1.3), where they ran on a patched copy of the RTL and
bench. In base revision 2 they are ordinary runs of every list: sign-off's
bench and gate-level runs, ``make bench`` and ``make bench-4state``.

``make new_line_mutants`` checks the bench against eleven mutants of the
new RTL lines, listed in ``tests/new_line_mutants/mutants.json``: the
error term dropped, the enable's write bits swapped, the enable left out of
reset, each flag alone as the start error, the error term gated by the
slice-done enable or by no enable, the ``IRQ_STATUS`` read bits swapped,
the enable loaded from bit 2, ``IRQ_ENABLE[1]`` reading the wrong enable,
and ``REVISION`` left at the previous base revision (1 then, 2 since base
revision 3). Each mutant is built in Verilator
from its own copy of ``rtl/``, after an unmutated copy has passed all
twelve runs. At commit ``5c2eca9`` every mutant was caught, the enable left
out of reset by ``start_error_reset`` and the other ten by
``start_error``, in 49 minutes with three builds at a time. With
``--all-runs``, two mutants fail one run only: the enable left out of reset
(``start_error_reset``) and ``IRQ_ENABLE[1]`` reading the wrong enable
(``start_error``). ``make new_line_mutants_fault_test`` adds a
comment-only change, which survives, so the check fails as it must. These
mutants were not run in the four-state simulator, and the check has not
been run again on base revision 3.

``make bench_4state_netlist`` runs ``revision``, ``start_error`` and
``start_error_reset`` on the layout's final netlist in the four-state
simulator, with the kit's cell models and timing checks off. All three
passed on the base revision 3 layout in the release run (run 11), as did
the twelve runs of ``make bench-4state`` on the RTL at both periods.

Register port crossing at resets
--------------------------------

Base revision 3 mends two faults of the crossing, a request that power-up
or scan left in the register port taken by the core after both resets, and
a read performed again by the core after a short core reset while the
port sampled its result. The runs ``reset_order`` and ``reset_read`` (the last parts of
``shift`` and ``core_reset``) were written from the interface document's
reset rules and run on the RTL of
release 2.0 (commit ``1f714ba``) and of base revision 3 (commit
``36e9f01``), in Verilator and in the four-state simulator:

=================================== ================== ================== ==================
Part                                Base revision 3,   Release 2.0,       Release 2.0,
                                    both periods       1.0 ns             0.9375 ns
=================================== ================== ================== ==================
``reset_order``, after test mode    90 of 90 pass      48 of 90 fail      51 of 90 fail
``reset_order``, power-up order     20 of 20 pass      20 of 20 fail      20 of 20 fail
``reset_order``, held ``POINTS``    30 of 30 pass      16 of 30 fail      17 of 30 fail
``reset_read``, two-cycle reset:    0, 0               193, 223           202, 230
wrong reads, writes performed twice
``reset_read``, three-cycle reset:  0, 0               183, 213           193, 222
wrong reads, writes performed twice
=================================== ================== ================== ==================

On release 2.0 every failing placement of ``reset_order`` read the held
value (``IRQ_ENABLE`` 0x3, or ``POINTS`` 0x0AB with the next start
accepted), and ``reset_read`` returned the default 0x7FF for reads that
the core had performed before the reset. The fourteen runs pass on base
revision 3 at both periods. The ports cannot show whether an access whose
reset began 2.2 to 5 ns after its request edge was performed before the
reset, so those placements are checked for a whole value only, and a
write that was lost cannot be told from one that was undone.

The RTL bench has no delays, so it cannot show the pulse that the request
gate gives when ``cfg_rst_n`` rises just after the port's reset
synchronizer has taken it (design review, base revision 3). ``make
req_pulse`` drives the register file alone with pulses of 20 ps up to 0.9
of a core period at every phase in 20 ps steps, with a held write, and
across the end of a core reset (5,190 pulses at 1.0 ns and 4,689 at
0.9375 ns, 2,354 and 2,157 of them across a clock edge), and none starts
an access. ``make req_pulse_test`` runs the same bench on a copy without
the two-cycle filter, where 2,354 and 2,157 pulses start an access, so the
bench fails as it must. Metastable resolution is not simulated. Pulses
whose edge falls exactly on a clock edge were always resolved as not
sampled by the simulator, so they test nothing beyond the others.

