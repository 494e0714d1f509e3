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
       ranks are not candidates.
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
     - The document requires both resets after test mode.
     - ``test=shift`` ends with both resets and a slice.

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
