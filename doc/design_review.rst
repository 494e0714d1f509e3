Design review
=============

The implementation plan was reviewed before any design work by reviewers
who had no part in it and who read only the requirements and the plan.
Each finding below came with a failing case. The plan was fixed as the
table says, and every fix has a test or a run in this repository. Bench
runs are named by their plusargs (``test=core_reset``), cases by their file
in ``tests/cases``, and layout runs by their record in ``runs/``.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A toggle handshake on the register port repeats the last access
       after a ``cfg_rst_n`` pulse, and can acknowledge while the core is
       in reset.
     - serious
     - Four-phase level handshake, both levels reset to 0, held address
       and data not cleared by the port reset. An access in flight at a
       core reset is performed again, at a port reset it may or may not
       be.
     - ``test=core_reset`` and ``test=cfg_reset``: each reset alone at
       each phase of a request, and an access in the first cycle after
       each reset ends.
   * - 2
     - The shift phase ring has no defined start and can shift two or
       four groups on one edge.
     - serious
     - Two-bit counter, cleared while ``scan_en`` is low, decoded to four
       enables.
     - ``make scan_sim_routed``: the scan-shift simulation of the routed
       netlist from each counter start state (``runs/run04_signoff.rst``
       and later records).
   * - 3
     - A parameter write during a slice changes the running slice.
     - serious
     - Shadow set, armed by a start write into a pending set that becomes
       active after the running slice ends.
     - ``test=params`` (cases ``params_old`` and ``params_new``).
   * - 4
     - Duplicated points give a zero distance and a division by zero.
     - serious
     - The nearest neighbor at distance zero takes the whole weight.
     - Case ``dup`` in ``test=edge``, and the model's unit tests.
   * - 5
     - Words left from a longer earlier slice are taken as candidates.
     - serious
     - Candidates must have an index below the slice's point count.
     - Cases ``full_region`` then ``short_region`` in ``test=edge``.
   * - 6
     - With ``out_ready`` only registered, a color is repeated or lost.
     - serious
     - ``out_ready`` is the output register's load enable. The output
       stage sits at the ``out_*`` pins.
     - ``test=backpressure``, and the ``out_ready`` path in every timing
       run.
   * - 7
     - Whole-slice throughput is about 5.2 cycles a point against the
       rate of four.
     - serious
     - The rate is that of the prediction phase. The bench prints both
       figures.
     - ``test=workload``: ``point_cycles`` and ``slice_cycles``.
   * - 8
     - Counting both the fakeram clock energy and the requirements'
       estimate fails static IR at the color-bank corner.
     - serious
     - The estimate alone is the macros' power. The bump array is centred
       on the die.
     - Sign-off ``ir`` in the dense ``func`` and random-data ``shift``
       variants, sources at the bump squares (``runs/run04_signoff.rst``
       and later records).
   * - 9
     - The register-to-register budget is about 75 ps too generous at SS.
     - serious
     - About 770 ps planned per stage, SRAM reads planned at 320 ps, loop
       products kept in carry-save form.
     - Placed timing at SS with scan flops, clock gates, derate and
       uncertainty (``runs/run01_placement.rst``), and routed sign-off
       timing in every record from ``runs/run02_first_signoff.rst`` on.
   * - 10
     - A ready flop still reads 1 in the first cycle of its domain's
       reset.
     - minor
     - Every ready is gated by the synchronized reset.
     - ``test=core_reset``.
   * - 11
     - 16-bit coordinates can give 17 levels.
     - minor
     - Level count is a parameter from 1 to 16. Finer points join the
       last level.
     - Cases ``levels_1`` and ``levels_16`` in ``test=edge``.
   * - 12
     - Four aligned groups cannot cover a search node wider than 32
       indices.
     - minor
     - The specification states the candidate window, and the model
       follows it.
     - Cases ``wide_node`` and ``siblings`` in ``test=edge``.
   * - 13
     - Lane channels between mirrored position banks are 65 to 73% dense.
     - minor
     - The lanes also take the band above the position banks.
     - Placement density of the first placed run
       (``runs/run01_placement.rst``), and the global-route congestion and
       router violations of the routed runs (``runs/run05_signoff.rst``).

Second review of the plan
-------------------------

These cases were found later, by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A parent node holds eight children of 40 points each. Point 280's
       earlier siblings 40 to 240 and its parent 0 lie in seven aligned
       groups, so a window of four aligned groups misses most of them.
     - serious
     - The candidates are the 16 points decoded just before the point
       plus the two aligned groups around its parent. The node table
       holds each point's parent index.
     - Case ``siblings`` in ``test=edge``, and the model's unit tests.
   * - 15
     - A start write repeated after either reset arms a slice with
       default parameters.
     - serious
     - A start arms a slice only if ``POINTS`` was written since the last
       accepted start or core reset. Otherwise it is ignored and shows in
       ``STATUS``.
     - ``test=core_reset`` and ``test=cfg_reset``.
   * - 16
     - A start written during a slice overwrites the running slice's
       parameters.
     - serious
     - A start copies the shadow set into a pending set, which becomes
       active after the running slice ends. A second start while one is
       pending is rejected.
     - ``test=params``.
   * - 17
     - The weight formula and the predictor index codes are left open.
     - serious
     - The specification gives the fixed-point weights, the spread
       measure, all four index codes and the case of missing neighbors.
     - The model's unit tests, with values derived by hand.
   * - 18
     - After a core reset the residual port takes residuals left by the
       abandoned slice.
     - serious
     - ``res_ready`` is low while no slice is active. The interface
       document asks for the entropy decoder to be restarted before the
       start write.
     - ``test=core_reset``.

Review of the changed specification
-----------------------------------

The candidate window, weights, start rules and handshake that the second
review brought in were reviewed again from the requirements and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A core reset that comes after the core performed an access, but
       before its acknowledge crossed, still gives ``cfg_ack``, and a
       reset read-data register would return a value that was never
       read.
     - serious
     - The read-data register has no reset. The interface document says
       that such an access is acknowledged with the data read before the
       reset, and that a write is then undone by the reset.
     - ``test=core_reset``, with a request at each phase.
   * - 20
     - A start repeated after a port reset is rejected, not ignored, when
       the first start is still pending.
     - minor
     - The document names both outcomes.
     - ``test=cfg_reset``.
   * - 21
     - A core reset between the parameter writes for one slice leaves
       the earlier writes at their defaults, and the start is accepted.
     - minor
     - None in the logic. The document asks for every parameter to be
       written again after a core reset, which the host learns of from
       the system's reset controller.
     - ``test=core_reset`` checks the defaults after a reset.
   * - 22
     - A start performed in the cycle in which the pending set becomes
       active has no stated outcome.
     - minor
     - A start is judged on the state at the beginning of its cycle, so
       it is rejected. Reads of ``STATUS`` and ``SLICES`` as a slice ends
       are listed as order free.
     - ``test=params``.
   * - 23
     - On the last level, which collects all finer points, a node can
       hold more than eight points, and earlier ones outside the last 16
       ranks are candidates only where they lie in the parent window.
     - minor
     - The specification states this limit of the window.
     - The model's unit tests.
   * - 24
     - The requirements say inverse distance, and the specification
       weights by the inverse squared distance.
     - minor
     - The specification reads the requirement as G-PCC's weighting,
       which uses the squared distance.
     - The model's unit tests (weight example).
   * - 25
     - The scan shift order could be read as both edges or in any group
       order.
     - serious
     - The interface document gives the edge of each group and where
       ``scan_in`` is sampled.
     - ``make scan_sim_routed``, which checks that each test-clock edge
       reaches exactly one group (``runs/run04_signoff.rst`` and later).
   * - 26
     - ``out_valid`` falls without a transfer on entering reset or test
       mode, against the stream rule.
     - minor
     - The stream rule states the two exceptions.
     - ``test=core_reset`` and ``test=shift``.
   * - 27
     - A read of the write-only ``CONTROL`` register is undefined.
     - minor
     - ``CONTROL`` reads as 0.
     - ``test=params``.
   * - 28
     - Geometry left by an abandoned slice is taken by the next one.
     - minor
     - The document asks for both the geometry and the entropy decoders
       to be restarted before the start write.
     - ``test=core_reset``.
   * - 29
     - After test mode the scanned state can hold a request level and
       perform a random access.
     - minor
     - The documents require both resets low together after test mode,
       released in either order. The request level is gated by the
       ``cfg_rst_n`` pin and the register port's synchronized reset, so
       the core cannot take the scanned request even when its own reset
       ends first (base revision 3).
     - ``test=reset_order`` (after test mode and at power-up, the core
       reset released first), and ``test=shift``, which ends with both
       resets and a slice.

Review of the spare cells and the revision register
---------------------------------------------------

The spare cell and revision register section of the specification, with
the ``REVISION`` register of the interface document, was reviewed for
release 1.2 from the requirements and those documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - With one cluster at the centre of a 21.6 um tile, a cell in the
       tile's corner lies 21.6 um (Manhattan) from it, over the 20 um
       bound, and clusters added for every corner would take the share
       over 2%.
     - serious
     - The coverage rule measures Manhattan distance from placed
       clusters, as the specification now says. It added 25 clusters to
       the 57 by density, 1.57% of cell area in all.
     - ``make spares`` on the final layout: longest 18.0 um, run 08.
   * - 31
     - The threshold stage raises cells with over 60 ps of slack, so many
       paths keep only 10 to 60 ps, less than the 49 ps of wire that the
       bound allows a fix.
     - serious
     - No reserve is kept, because it would cost leakage on every path
       for a fix that may never come. The specification says that a fix
       chooses its spares by the path's slack.
     - Open: judged by the fix's own sign-off at both grades.
   * - 32
     - A fix larger than one gate, such as a register bit with an enable
       and a reset, fills a cluster, and the next cluster can be about
       30 um away, beyond the wire budget.
     - serious
     - The specification states that the bound covers a one-gate fix and
       what a larger fix costs.
     - Open: judged by the fix's own sign-off.
   * - 33
     - The way a spare flop gets its clock and joins a chain was not
       stated, and a link between clock leaves can miss hold in shift.
     - serious
     - The specification gives the rule: the leaf and chain of the flops
       beside it, the nearest ``scan_en`` net, hold timed again in every
       mode.
     - Open: the fix's chain check, shift simulation and sign-off.
   * - 34
     - If synthesis folded a revision bit's constant into the read logic,
       moving its net to the other tie cell would change nothing.
     - serious
     - The spare check traces each bit's net through logic to its own bit
       of the read data register. Every bit reaches it in run 08.
     - ``make spares``; ``make spares_test`` fails on a bit with its read
       logic taken off.
   * - 35
     - Moving a bit from one tie cell to the other side by side in a row
       needs an M2 segment, not M1 and V1 alone.
     - minor
     - The specification names M1, V1 and M2, all metal layers.
     - Open: the fix's sign-off ``[frozen]`` base-layer check.
   * - 36
     - Nothing holds a later fix to the metal layers: repair or a
       threshold swap would change the base.
     - serious
     - Sign-off's ``[frozen]`` check with ``base_layers`` in the fix's
       configuration, against the base that ``make layout`` rebuilds,
       whose checksums are recorded.
     - ``make base_check``; the fix's sign-off.
   * - 37
     - Spare flops could be caught by the scan group and chain scripts,
       and their tied clocks by the placement checks.
     - minor
     - The spares are made after the groups and chains. The chain check
       and shift simulation fail on a spare in a chain, and the
       placement checks leave out only the spare flops' clock pins.
     - ``make scan_check``, ``make scan_sim_routed``, ``make
       flow_check``.
   * - 38
     - Registers are a fifth of the cells, so the dense rule, if read as
       "registers are the majority of the cells", never applies.
     - minor
     - The rule counts named cells (the registers and the few gates
       that keep an RTL name), which a lane tile's registers lead. In
       run 08, 16 tiles are led by these units and hold 27 of the 57
       clusters placed by density.
     - A recount from the placed design of run 08.
   * - 39
     - Raising the final-utilization allowance relaxes a target.
     - minor
     - The requirements fix the outline at 53% at RTL freeze, which does
       not move. The allowance is the floorplan check's own tolerance,
       and it rises by the spares' measured share alone (0.337%).
     - ``make targets``.

Review of metal revision 1
--------------------------

This review read the requirements, the specification with its sections
on spare cells and on metal revision 1, the interface and integration
documents, the RTL patch, the connection list and the register file, and
checked the connection list gate by gate against the release 1.2 routed
netlist. It compared the revision's routed DEF with the base's net by net
and timed hold at FF on the revision's extracted wires of the 8533 grade,
without derating, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The router's incremental mode would reroute neighbours and clock
       trunks and move clock arrivals on a base with about 10 ps of hold
       margin at FF.
     - none (holds)
     - The plan routes the touched nets in a separate session with every
       other net held as fixed special wiring and splices them into the
       patched DEF. The revision's DEF differs from the base's in the
       wiring of exactly the 28 nets whose pins change, and every other
       net keeps its base wiring. A router that moved one more net gives
       29 and fails the goal.
     - Sign-off ``frozen`` at both ECO levels, with ``nets_rerouted``
       held to 28 and zero cells added, removed, moved and resized.
       Run at release 1.3 (commit ``0817b5e``). Release 2.0 has no
       metal edit, so nothing covers it now. A later metal fix has its
       own ``frozen`` check.
   * - 41
     - A touched base net is rerouted whole, not only extended. The clock
       leaf of ``irq_enable_q`` moves from 26.5 um of M7 and 8.5 um of M3
       to 37.9 um of M5 (38.1 to 44.0 um), so its five flops are clocked
       about 2 ps later at FF. ``net3541`` (core reset, 12 loads) and
       ``net1575`` (scan enable, 26 loads) are rerouted whole as well, and
       the specification does not name them among the paths timed again.
       It also names the wrong shortest path. The reset and the own loop
       into ``error_enable_q`` have 59 ps of hold, and the shift link from
       the spare flop to ``irq_status_q`` has the least, 31.4 ps.
     - minor
     - The specification names the two nets and the shortest path. Hold
       at the five flops of the leaf is at least 26.4 ps (22.6 ps on the
       base), and every new path has at least 31.4 ps in every mode, so
       no buffer is needed.
     - Hold at FF in every mode on ``attr_decoder_eco1`` and
       ``attr_decoder_eco1_8533``. ``make eco_paths`` at both grades.
       Run at release 1.3 (commit ``0817b5e``). In release 2.0 these are
       ordinary paths of the rebuilt layout, covered by sign-off hold
       at FF in every mode at both base levels and ``make hold_margin``.
   * - 42
     - The interface says that a pending or active slice, or a ``SLICES``
       count that has moved on, shows that a start was accepted. It cannot
       tell the new slice from one queued before it. Slice A runs and B is
       pending. The driver starts C, which is rejected (``STATUS[9]``), so
       the start-error interrupt rises. ``STATUS[1:0]`` reads 3, the rule
       says accepted, and the driver sleeps until C is done. That is the
       same hang that the revision was made to end. ``SLICES`` also moves
       on when A ends.
     - serious
     - The driver counts the starts that it has had accepted since the
       last core reset. After a start error it reads ``SLICES``,
       ``STATUS`` and ``SLICES`` again until the two counts agree. The
       start was accepted exactly when ``SLICES + STATUS[0] + STATUS[1]``
       equals its count with this start included. A slice that ends or
       becomes active between the reads leaves the sum as it is. The
       interface now states this rule in place of the former one.
     - A ``test=start_error`` run: C rejected behind a pending B is read
       as not accepted, and a start repeated after a ``cfg_rst_n`` pulse
       in mid-start is read as accepted while its slice runs, with
       ``cfg_irq`` high until ``STATUS[9:8]`` are cleared.
   * - 43
     - No bench run covers the revision. ``make eco_bench`` applies only
       the RTL patch and runs the release 1.2 bench, which fails
       ``test=revision``, ``params``, ``core_reset`` and ``cfg_reset``
       (``REVISION`` reads 0x101, and ``IRQ_ENABLE`` reads 3 after all ones
       are written). Nothing checks ``IRQ_STATUS[1]``, ``IRQ_ENABLE[1]``,
       ``cfg_irq`` from a start error, a write to ``IRQ_STATUS[1]``, or a
       core reset that clears ``IRQ_ENABLE[1]``. The bench and mutant
       checks of both ECO levels read the same bench, so they fail, and
       no run would kill a mutant of the new interrupt term.
     - serious
     - A bench patch in ``eco/`` holds the revision 1 expectations and
       the ``test=start_error`` run of row 42. That run covers each start
       outcome with the enable at 0 and at 1, the enable set while
       ``STATUS[8]`` is set, clearing one ``STATUS`` bit and then both, a
       write of 1 to ``IRQ_STATUS[1]``, and a core reset with the
       interrupt high followed by an access in the first cycle after it.
     - Every ``make eco_bench`` and ``make eco_bench_4state`` run.
       Sign-off bench, coverage and mutants at both ECO levels.
       Run at release 1.3 (commit ``0817b5e``). Now ``make bench``, ``make
       bench-4state`` and sign-off bench, coverage and mutants at both
       base levels, with the twelve runs (row 54).
   * - 44
     - The error term must be 0 in core reset in the gates as in the RTL,
       because the flop of ``irq_level_q`` has no reset pin and the OA22
       ORs the term in after the slice-done AND gate.
     - none (holds)
     - ``net3541`` is the output of ``u_core_rst_sync.sync_q`` (QN, which
       is ``core_rst``) through two inverters and two buffers, so it is the
       active-high core reset. The slice-done term ``_25092_`` is an AND3
       of ``irq_status_q``, ``irq_enable_q`` and the inverse of the same
       net. The error term is ``NOR2(NAND2(start_error, error_enable_q),
       net3541)``, and the OA22 with each input pair on one net is an OR,
       so ``irq_level_q`` loads 0 in reset for both terms.
     - ``make eco_equiv``. Sign-off ``equiv`` and ``rtl`` at both ECO
       levels. ``make eco_reset_xsim_netlist``.
       Run at release 1.3 (commit ``0817b5e``). Release 2.0 resets both
       terms in the RTL. Now ``test=start_error_reset`` in every run
       list, ``make reset_xsim_netlist``, and sign-off ``equiv`` and
       ``rtl`` at both base levels.
   * - 45
     - A polarity or decode error in the gate-level edit, such as the
       QN-only SDFH flop giving the enable inverted, the AO22's hold term,
       or a partial address decode.
     - none (holds)
     - Every connection was traced in the base netlist. ``_12788_`` and
       ``_12790_`` are full six-bit decodes of 0x07 and 0x06, and
       ``_24758_`` is that of 0x07 with ``perform_q``, ``command_write_q``
       and no reset. ``_00113_``, ``_02786_`` and ``_02787_`` are QN
       outputs. The AO22 gives the inverted next state from the inverted
       data or the inverted QN, and the NOR2 with the reset restores it.
       ``read_data_q[1]`` takes its load enable from a synthesis clock
       gate, so ``_12802_`` is the raw read word and the OR keeps the
       hold. ``_46545_`` A1 on the tie-high cell makes bit 0 read 1.
     - ``make eco_equiv``. Sign-off ``equiv`` and ``rtl`` at both ECO
       levels.
       Run at release 1.3 (commit ``0817b5e``). Release 2.0 has no
       gate-level edit. Its netlist is synthesized from the RTL and
       proved by sign-off ``equiv`` at both base levels.
   * - 46
     - The interrupt level could gain a crossing or a glitch.
     - none (holds)
     - ``start_error`` comes from two core registers and the new term is
       ORed in ahead of ``irq_level_q``, which keeps its two-flop
       synchronizer into ``cfg_clk``. A level can change only at a core
       edge, and no new path crosses a domain.
     - Sign-off ``crossings`` at both ECO levels.
       Run at release 1.3 (commit ``0817b5e``). Now sign-off
       ``crossings`` at both base levels.
   * - 47
     - A release 1.2 driver that wrote 1 to the bits of ``IRQ_ENABLE``
       above bit 0. The release 1.2 interface did not ask for reserved
       bits to be written as 0, and the release 1.2 bench itself writes
       all ones to ``IRQ_ENABLE`` (``test=params``). On metal revision 1
       such a driver enables the start-error interrupt. At the first
       ignored or rejected start, including the repeat that the interface
       asks for after a register port reset, its handler clears only
       ``IRQ_STATUS[0]`` and is entered again without end. The integration
       notes describe the fault but do not prevent it.
     - serious
     - None in the logic. Gating the enable with bit 10 of the write would
       give ``IRQ_ENABLE`` a rule that the register table of metal revision
       1 does not have, and a driver that writes 0x3 would then depend on
       bit 10 too. The break is accepted and stated: the interface says
       that reserved bits are written as 0, and the integration notes give
       the compatibility rule between metal revisions 0 and 1 and the
       driver's fix (write 0 to bits 31:1 on metal revision 0 parts, or
       read ``REVISION`` first).
     - ``test=params`` with all ones written, expecting ``IRQ_ENABLE``
       to read 1 and no interrupt at a later ignored start.
       ``make eco_equiv``.
       Run at release 1.3 (commit ``0817b5e``). From release 1.3 on,
       ``IRQ_ENABLE`` reads 0x3 after all ones are written. Now
       ``test=start_error`` writes all ones, expects 0x3 and
       ``cfg_irq`` rising at the next ignored start, and the
       integration notes give the rule for older drivers.
   * - 48
     - The chain check, the shift simulation and the spare check must take
       the used spares from the connection list and still fail on a bad
       list. Their failing cases (``unlisted_gate``, ``unlisted_spare``
       and ``unlisted_revision`` for the spare check, ``used_left_out``
       and ``unlisted_flop`` for the other two) exist, but the revision's
       own checks run only ``spares_test``, so ``make signoff LAYOUT=eco1``
       never shows the chain check or the shift simulation failing on a
       spare that the list does not name.
     - minor
     - ``scan_check_test`` and ``scan_sim_test`` are now among the
       revision's own checks (``ECO_CHECKS``), run with the connection
       list. The base rules stay for the
       81 other spare flops and every unused spare gate.
     - ``make eco_scan_check_routed``, ``make eco_scan_sim_routed``,
       ``make eco_spares_test`` and the two tests above.
       Run at release 1.3 (commit ``0817b5e``). Now the base's chain check,
       shift simulation and spare check and their bad-input tests
       (``make scan_check_test``, ``make scan_sim_test`` and ``make
       spares_test``) read the list of used spares, empty in release
       2.0, in ``flow/spares_used.tsv``.
   * - 49
     - The specification says that no new net is long except the three
       between the clusters and the tap of ``command_wdata_q[1]``. The
       address decodes ``_12788_`` and ``_12790_`` grow from about 1.4 um
       to 38 um, because the AO22 of the read bit sits in c064. Both lie
       on base paths (``write_irq_enable`` and the read multiplexer).
     - minor
     - The specification lists the two nets under the timing of the new
       paths. Their setup is judged at SS at both grades.
     - Setup at SS in every mode on both ECO levels.
       Run at release 1.3 (commit ``0817b5e``). Release 2.0 places the new
       logic afresh, and sign-off setup at SS at both base levels
       covers it.
   * - 50
     - The specification says a revision bit moves in M1, V1 and M2 only.
       Revision 1 routes bit 0's tie-high net on M2 and M3.
     - minor
     - The specification now says that the move is made in metal alone
       and routed with the other touched nets, on M2 and M3 for bit 0. Every layer is metal, so
       the base layers are unchanged.
     - Sign-off ``frozen`` (``base_layers``) at both ECO levels.
       Run at release 1.3 (commit ``0817b5e``). In release 2.0 every revision
       bit is on its tie-low cell, held by ``make spares``. A later
       metal fix has its own ``frozen`` check.
   * - 51
     - The ``[frozen]`` keep list leaves out ``clock_tree``. A wrong clock
       pin in the connection list that moves a base flop to another leaf
       of the same clock changes no cell, no base layer and no register
       equation, so no check sees it.
     - minor
     - ``clock_tree`` is kept, with ``spare_c063_flop`` under ``except``
       as the one sink that the change adds, and its reason.
     - Sign-off ``frozen`` at both ECO levels.
       Run at release 1.3 (commit ``0817b5e``). Nothing covers it now,
       because release 2.0 has no metal edit. A later metal fix has its
       own ``frozen`` check.
   * - 52
     - A tester that loads revision 1 parts with the release 1.2 chain
       definition expects every bit of chain 0 wrongly, because the spare
       flop at position 281 adds one cycle and one inversion.
     - serious
     - The hand-off views of release 1.3, chain definition and its text
       included, are built from the revision's layout and chains
       (``make views LAYOUT=eco1``), and the specification says so.
     - ``make views LAYOUT=eco1``. ``make eco_scan_sim_routed``.
       Run at release 1.3 (commit ``0817b5e``). Release 2.0's views and chain
       definition come from its own layout (``make views``), whose
       chains ``make scan_check_routed`` and ``make scan_sim_routed``
       check.

Review of base revision 2
-------------------------

These findings concern base revision 2 (release 2.0), which takes the
start-error interrupt of metal revision 1 into the RTL and returns the
metal revision to 0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - A driver written to the rule of release 1.3, which enables the
       start-error interrupt only where bits 7:0 of ``REVISION`` read 1,
       loses the interrupt. On a release 2.0 part (0x0000_0200) it writes
       0x1 to ``IRQ_ENABLE``, a start is ignored, ``IRQ_STATUS[1]`` reads
       1 but ``cfg_irq`` stays low, and the driver waits for a slice that
       never starts.
     - serious
     - ``REVISION`` is compared as a whole word, and the interrupt exists
       from 0x0000_0101 on. The integration notes correct the rule, list
       the released values and state the break as an erratum of release
       1.3. Metal revision 1 on base revision 2 was not taken, because
       bits 7:0 count the metal fixes on one set of base layers.
     - The integration notes and their erratum. The model's tests of the
       three values and of the old rule (``make model-test``).
       ``test=revision`` reading 0x0000_0200 on the RTL and on the
       layout's netlist (``make bench_4state_netlist``).
   * - 54
     - The two runs that test the new function, ``start_error`` and
       ``start_error_reset``, drop out of every run list when the metal
       revision 1 levels retire. A mutant that leaves ``error_enable_q``
       out of reset would pass the ten older runs.
     - serious
     - Both runs join every run list of the base, and ``revision``,
       ``start_error`` and ``start_error_reset`` are the four-state runs
       on the layout's netlist.
     - Sign-off bench, ``gatesim``, coverage and mutants with twelve
       runs at both base levels. ``make new_line_mutants``, whose eleven
       hand-made mutants of the new lines must each fail a run. The
       time of ``make ci`` with the twelve runs is measured.
   * - 55
     - The model's revision cannot be taken from its patch, which set
       metal revision 1 and gave 0x101 against the RTL's 0x200, and
       nothing compared the two.
     - minor
     - The model takes base revision 2 and metal revision 0, and its
       tests check the three released values.
     - ``make model-test`` in CI.

Review of base revision 3
-------------------------

These findings concern base revision 3 (release 3.0), which mends the
register port crossing at resets and times ``scan_en`` in the test modes.
The change was worked through from the requirements, the plan, the
interface and the change itself, case by case over every reset order,
width and phase of an access.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - The request gate opens for a moment after both resets. With the
       request flop holding a write from power-up or scan, ``cfg_rst_n``
       low for exactly two ``cfg_clk`` cycles rises a few tens of
       picoseconds after the edge at which the port's reset synchronizer
       took it. The pin is high before the synchronized reset reaches the
       gate, so the request level pulses for the clock-to-output and wire
       delay. A ``clk`` edge in that pulse shows the request to the core
       for one cycle, and a core released at the same time performs the
       stale write.
     - serious
     - The core takes a request only when its synchronizer shows it in
       two ``clk`` cycles running (``req_held_q``), so no pulse shorter
       than a core cycle starts an access. The two-cycle reset minimum
       stays. The access latency grows by one core cycle, well inside
       the same ``cfg_clk`` cycle.
     - ``make req_pulse``, pulses of every width below one ``clk``
       period at every phase against the register file, and
       ``make req_pulse_test``, which shows that the bench fails on the
       register file without the filter.
   * - 57
     - The implementation constraints read the register port and the
       test port files together, so ``cfg_rst_n`` also has the 2 ns input
       delay on ``test_clk``. A bound on ``cfg_rst_n`` without a capture
       clock also binds those test-clock paths to one core period, which
       they cannot meet: synthesis missed by 1.1 ns, and repair raised
       the SLVT share from 5.6% to 20% chasing it.
     - serious
     - The bound and the hold false path of ``cfg_rst_n`` name their
       capture clocks (``clk`` and ``cfg_clk``), as those of ``rst_n``
       do.
     - The flow's own timing at global placement in CI, and sign-off
       ``slack`` and ``exceptions`` in every mode.
   * - 58
     - The integration notes said that ``cfg_rst_n`` reaches only its
       own synchronizer and gave it the 4 ns register port budget, which
       no longer holds: it also reaches the core's request synchronizer,
       and it is asynchronous.
     - minor
     - The notes' test section and port table say so.
     - The integration notes. Pattern generation was not run here.
