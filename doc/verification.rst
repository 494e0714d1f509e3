Verification
============

The block is verified at its ports by one self-checking testbench, written
from the interface document and the specification, against colors that
the reference model computed. Netlist checks (equivalence, scan shift and
reset from unknown state) and the layout checks follow.

Bench runs
----------

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a
hung run. The whole set takes about one second in Verilator. ``make
bench`` runs it there, and ``make bench-4state`` runs it in the four-state
simulator from unknown initial state.

================== ==========================================================
Run                What it checks
================== ==========================================================
``workload``       Two dense 2,048-point slices back to back, the second
                   started while the first runs. Prints ``lanes``,
                   ``point_cycles`` and ``slice_cycles``.
``chain``          Each point's nearest neighbor is the point decoded just
                   before it, at one color every four cycles.
``random``         Six random slices with gaps on all three streams.
``edge``           Duplicated points, a short slice after a full one over
                   the same region, one and sixteen levels, a one-point
                   slice, wide nodes and the siblings case.
``backpressure``   Random ``out_ready`` and valid gaps, valid dropping
                   before a transfer, a long color stall.
``params``         Parameter writes in mid-slice, start outcomes, STATUS,
                   IRQ, SLICES, defaults, unlisted addresses.
``core_reset``     Core reset in ingest and in prediction, and across a
                   register access at each phase.
``cfg_reset``      Register port reset at each phase of an access and of a
                   start.
``shift``          Test mode with shift and capture, no transfer on any
                   port, group 0 shifting, then both resets and a slice.
================== ==========================================================

Figures from ``test=workload`` at commit ``e916b1c``: ``lanes`` 8,
``point_cycles`` 4.000 and ``slice_cycles`` 11,328.

Coverage and mutants
--------------------

Sign-off's coverage check gave 100% of the RTL's lines (921) and branches
(518). Its mutant check, with the default draw, caught 26 of 30 mutants
over all modules (bar 26) and 18 of 20 in control logic (bar 14). The six
survivors were each worked through by hand, and none can change a port's
value under any input. This rests on that reasoning, not on a proof, since
the tool's proof gave no verdict for them.

=========================================== =================================
Survivor                                    Why no port can show it
=========================================== =================================
``color_store``: neighbor 2 always from     Matters only below three
its own slot                                neighbors (ranks 0 to 2). There
                                            the slot holds rank 0's color,
                                            already a neighbor, with weight 0.
``neighbor_search``: ``first_delay_q``      Adds one early first marker
resets to 1                                 before point 0, whose own marker
                                            reloads the kept set.
``nearest_three``: ``first1_q`` loses its   Loads junk into the kept set
reset                                       before point 0's marker reloads
                                            it.
``lod_builder``: zero entry written to      Affects only the node entry of
entry 3 instead of 1                        index ``N``, never read.
``color_store``: ``loop_half_q`` loads      ``half_q`` is steady from three
one cycle early                             cycles before a loop start.
``fetch_unit``: history shifts on an        Empty slots occur only outside a
empty slot                                  slice's points, and the history
                                            valid bits shift only with
                                            points.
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
Bad inputs                   ``make scan_check_test``, ``make scan_sim_test``,
                             ``make reset_xsim_test``: each must fail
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
