Attribute decoder specification
===============================

The attribute decoder reconstructs the colors of MPEG G-PCC point cloud
slices with the predicting transform. It sits in the XR headset processor
between the geometry decoder and the entropy decoder. For each slice it
takes the geometry as a stream of points in Morton order, builds the levels
of detail, and then, for each point in decoding order, finds its three
nearest neighbors among the points decoded before it, predicts the point's
color from them, adds the residual from the entropy decoder, clips the sum
to 10 bits and sends the color out with its point index.

The block is one flat hardened level, ``attr_decoder``, in ASAP7 at
1.0 GHz or 1066.7 MHz (two speed grades of one layout), with eleven SRAM
macros. Its ports, registers and protocols are
given in the interface document. This document gives the function that the
reference model and the RTL both follow, then the architecture, floorplan
and clocking.

Function
--------

A slice has ``N`` points (1 to 2,048), ``L`` levels of detail (1 to 16), a
base node size ``2^B`` (``B`` from 0 to 15) and a spread threshold ``T``
(0 to 1,023). Points are numbered in the order in which they arrive
(index ``i`` from 0 to ``N-1``). Coordinates are 16-bit unsigned, and a
color has three 10-bit components.

Levels of detail
~~~~~~~~~~~~~~~~

Level ``l`` subsamples the cloud on octree nodes of edge ``2^(B-l)``. A
point opens a node of edge ``2^s`` when it is the first point of that node
in Morton order, so point ``i`` opens a node of edge ``2^s`` exactly when
``h >= s``, where ``h`` is the position of the highest set bit of
``(x_i ^ x_(i-1)) | (y_i ^ y_(i-1)) | (z_i ^ z_(i-1))``. A point's level
is the first level at which it opens a node:

* point 0 has level 0;
* a point equal to its predecessor (a duplicated point) has level ``L-1``;
* any other point has level ``min(L-1, max(0, B-h))``.

Points that open no node down to the finest level join the last level,
so ``L`` levels always hold the whole slice. When ``L-1`` is larger than
``B``, the levels from ``B+1`` to ``L-2`` stay empty, which is valid. The block does not check
that the geometry is in Morton order. Other orders give valid but poorer
levels.

Decoding order
~~~~~~~~~~~~~~

The count of a point is the number of earlier points of its own level.
The base of level ``l`` is the number of points in all coarser levels.
A point's decoding rank is ``r = base(level) + count``. Points are
predicted, and their colors sent out, in rank order. Residuals arrive in
the same order.

Parent
~~~~~~

The parent of a point of level ``l > 0`` is the latest earlier point (by
index) whose level is below ``l``. That point opened the node of edge
``2^(B-l+1)`` that holds the point. A point of level 0 is its own parent.

Candidates
~~~~~~~~~~

The candidates of the point at rank ``r``, with parent index ``q``, are the
union of two sets of at most 16 points each:

* the history: the points at ranks ``r-16`` to ``r-1`` that are not below
  rank 0, which are the points decoded just before this one and hold its
  earlier siblings;
* the parent window: the points with an index ``j`` from ``8*floor(q/8) - 8``
  to ``8*floor(q/8) + 7`` (the aligned group of eight that holds the parent,
  and the group before it) with ``0 <= j < N`` and a rank below ``r - 16``.

The rank bound on the parent window keeps the two sets apart, so no point
is a candidate twice. Every candidate was decoded before the point, and
words in memory that belong to a longer earlier slice are never used,
because their index is at least ``N``.

The two sets together are the "parent and sibling nodes" of the
requirements. The last level also collects every finer and every
duplicated point, so a node can hold more than eight points of the last
level. Its earlier points outside the last 16 ranks are candidates only
where they lie in the parent window.

Nearest three
~~~~~~~~~~~~~

The squared distance of a candidate is
``d = (x - xc)^2 + (y - yc)^2 + (z - zc)^2`` (34 bits). Candidates are
ordered by ``d`` and then by rank, lower first, and the first three are the
neighbors ``n0``, ``n1`` and ``n2``. A point has ``k = min(3, candidates)``
neighbors. Only the point at rank 0 has none.

Weights
~~~~~~~

The weights are the normalized inverse squared distances, as in G-PCC, in
this fixed-point form. The requirements' inverse distance is read as
G-PCC's, which weights by the inverse of the squared distance. Weights ``w0``, ``w1`` and ``w2`` are 17-bit
fractions of 65,536.

* With no neighbor, every weight is 0.
* If ``d0 = 0`` (a duplicated point), ``w0 = 65536`` and the others are 0,
  so the nearest neighbor at distance zero takes the whole weight.
* Otherwise ``q0 = 32768``, ``qk = floor(32768 * d0 / dk)`` for each other
  neighbor that exists and 0 for one that does not,
  ``S = q0 + q1 + q2``, ``v = floor(2^31 / S)`` and
  ``wk = floor(qk * v / 32768)``.

For example, two neighbors at squared distances 1 and 4 give
``q1 = 8192``, ``S = 40960``, ``v = 52428``, ``w0 = 52428`` and
``w1 = 13107``.

Prediction
~~~~~~~~~~

The weighted prediction of component ``c`` is
``floor((w0*a0[c] + w1*a1[c] + w2*a2[c] + 32768) / 65536)``, where ``ak`` is
the reconstructed color of neighbor ``k`` (0 for a missing one). With the
example above and colors 0 and 300 it is 60.

The spread is the largest, over the three components, of the difference
between the largest and the smallest component value of the neighbors. It
is 0 with fewer than two neighbors. The residual carries a predictor index
``p`` (0 to 3). If the spread is at most ``T``, or ``p`` is 0, or ``p`` is
larger than ``k``, the weighted prediction is used. Otherwise the color of
neighbor ``p-1`` is the prediction.

Reconstruction
~~~~~~~~~~~~~~

Each component of the color is the prediction plus the 14-bit signed
residual, clipped to 0 to 1,023. The color is stored for later points and
sent out with the point's index, level and a last-point flag.

Architecture
------------

Slice flow
~~~~~~~~~~

A slice passes through three phases that never overlap, and the next
slice starts only after the last color of the previous one has been taken.

#. Ingest. One geometry word a cycle. The LoD builder gives each point its
   level, count and parent, writes the position words in pairs and the
   node table in fours. It takes ``N + 2`` cycles.
#. Ordering. One pass per level that holds points reads the four position
   banks, eight points a cycle, and writes the level order (the point index
   of each rank). A pass takes one cycle per aligned group, an empty level
   one cycle, and the phase four cycles more, so 260 cycles for one level
   and 4,100 for sixteen full ones.
#. Prediction. The neighbor search walks the ranks in order, one point
   every four cycles, and the predictor reconstructs one color every four
   cycles.

The throughput target, one point every ``ceil(32 / LANES)`` cycles, is the
rate of the prediction phase. The bench prints it as ``point_cycles`` and
the whole-slice time as ``slice_cycles``.

Units
~~~~~

====================== ====================================================
Module                 Job
====================== ====================================================
``stream_skid``        Registered handshake at each north port (three
                       copies). Takes at most ``N`` words of a slice.
``lod_builder``        Levels, counts, parents, position and node writes,
                       ordering passes, level bases
``neighbor_search``    Fetch, the eight distance lanes, nearest three and
                       weights, one neighbor record every four cycles
``fetch_unit``         Rank to index, own word and node entry, parent
                       groups, 16-rank history, candidate masks
``distance_lane``      Squared distance and rank of one candidate a cycle
``nearest_three``      Keeps the three smallest (distance, rank) keys
``weight_unit``        Fixed-point weights, by restoring division
``predictor``          The fixed loop: spread, products, choice, residual
                       add and clip
``color_store``        Color banks, pair staging, recent colors, prefetch
``reg_port``           Register port side of the handshake, on ``cfg_clk``
``reg_file``           Registers, shadow, pending and active sets, slice
                       control, on ``clk``
``clock_ctrl``         Clock muxes, group clock gates, shift phase
                       counter, reset synchronizers
Wrappers               ``sram_256x128``, ``sram_256x64``, ``clock_gate``,
                       ``clock_mux``, ``sync_cell``, ``metal_revision``
====================== ====================================================

Size
~~~~

``LANES`` (in ``attr_pkg``) is 8, the largest value that the requirements
accept. The neighbor search presents eight candidates a cycle from its
four sets of eight (two parent groups and two halves of the history), so
6 and 7 lanes would need a candidate buffer that is not built, and the
package stops elaboration at any other value. The first synthesis of the
whole block at 8 lanes gave 39,586 standard cells, 8,708 of them
registers, against the plan's 50,000. The planned size is therefore about
40,000 cells after synthesis and 48,000 after placement, with taps and
buffers. Nothing was added to reach the old figure.

Memories
~~~~~~~~

The macros are single-port, write whole words and give read data only in
the cycle after the access, so each wrapper registers it and holds it to
the next read. An address presented in cycle ``t`` gives data in cycle
``t+2``. While ``scan_en`` is high the wrappers hold ``ce_in`` low.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Address of point or rank n
   * - ``u_pos_bank[0..3]``
     - fakeram_256x128
     - Two points a word (x, y, z, count, level)
     - bank (n >> 1) & 3, word n >> 3, half n & 1
   * - ``u_color_bank[0..3]``
     - fakeram_256x64
     - Two colors a word, by rank
     - bank (r >> 1) & 3, word r >> 3, half r & 1
   * - ``u_node_bank[0..1]``
     - fakeram_256x64
     - Four parent indices a word
     - bank (n >> 2) & 1, word n >> 3, quarter n & 3
   * - ``u_order_bank``
     - fakeram_256x128
     - Eight point indices a word, by rank
     - word r >> 3, eighth r & 7

An aligned group of eight points is one word in each position bank, so one
cycle reads a whole group. In the prediction phase a point needs its own
word (one bank), its node entry, and the parent's two groups (two words
in each bank), so the position banks are busy 9 of 16 bank-cycles of a
slot. The order bank is read once per eight points. Each point reads up to
three colors and half a color word is written.

Neighbor search
~~~~~~~~~~~~~~~

The search works in four-cycle slots. In its first slot a point's index
comes from the order word, and its own position word and node entry are
read. In the next slot the parent's two groups are read. The eight lanes
then take, one set a cycle, the first parent group, history ranks 0 to 7,
the second parent group and history ranks 8 to 15. The history is held in
registers, filled with each point's own word, so it is never read again.
Each lane masks its candidate by the rules of the function. The nearest
three keeps the three smallest keys, and the weight unit divides in four
pipelined slot stages. A two-entry record buffer feeds the predictor, and
the search holds at a slot boundary when the buffer is full.

Predictor loop
~~~~~~~~~~~~~~

The loop starts when a residual is registered with its record (cycle 0).
The neighbor colors come from three recent-color registers (the last three
ranks) or from the color banks, which were read while the previous point
was in the loop. The spread and the products, in carry-save form, take
cycle 1, the sum and the choice cycle 2, and the residual add and clip
cycle 3. The color is registered at the end of cycle 3 as the output word
and the newest recent color, so a point whose nearest neighbor was decoded
just before it starts four cycles after that neighbor. This meets the
requirement of four cycles from a residual to a dependent prediction.

A color word is written to its bank when its odd rank completes, in the
first cycle that the bank is not being read, at most three cycles later.
Every rank more than three back is therefore in the banks when it is read.

Interrupt
~~~~~~~~~

The register file raises ``cfg_irq`` for two sources, the end of a slice
and a start write that was ignored or rejected. Their registers are:

==================== ====== ======= ==================== ==============================
Register, bit        Access Default RTL                  Meaning
==================== ====== ======= ==================== ==============================
``IRQ_STATUS[0]``    R/W1C  0       ``irq_status_q``     Slice done, set at each slice
(0x06)                                                   end
``IRQ_STATUS[1]``    R      0       ``start_error``      Start error, the OR of
(0x06)                                                   ``STATUS[8]`` and ``STATUS[9]``
``IRQ_ENABLE[0]``    RW     0       ``irq_enable_q``     Slice-done interrupt enable
(0x07)
``IRQ_ENABLE[1]``    RW     0       ``error_enable_q``   Start-error interrupt enable
(0x07)
==================== ====== ======= ==================== ==============================

Bits 31:2 of both registers are reserved and read as 0. The level that
reaches ``cfg_irq`` is registered in the core domain:

::

   start_error = ignored_q | rejected_q
   irq_level_q <= (irq_status_q & irq_enable_q) | (start_error & error_enable_q)

``irq_level_q`` passes through a two-flop synchronizer into ``cfg_clk``
and drives ``cfg_irq``. ``start_error`` is a level of the two sticky
``STATUS`` flags and has no flop of its own. It falls only when both flags
are cleared through ``STATUS[9:8]``, and a write to ``IRQ_STATUS[1]`` is
ignored. An ``IRQ_ENABLE`` write loads bit 0 into ``irq_enable_q`` and
bit 1 into ``error_enable_q``. A slice end in the same cycle as a write
that clears ``IRQ_STATUS[0]`` leaves the bit set.

A core reset clears ``irq_status_q``, ``irq_enable_q``,
``error_enable_q``, ``irq_level_q``, ``ignored_q`` and ``rejected_q``,
so ``cfg_irq`` falls after the synchronizer's delay and stays low until
software enables a source again. A register port reset leaves every one
of them as it is.

Clocks and resets
-----------------

============ ============ ============= ====================== ===============
Clock        Port         Period        Uncertainty setup/hold Modes
============ ============ ============= ====================== ===============
``clk``      ``clk``      1.0 ns or     30 ps / 8 ps           func
                          0.9375 ns
``cfg_clk``  ``cfg_clk``  10 ns         30 ps / 8 ps           func
``test_clk`` ``test_clk`` 5.0 ns        150 ps / 8 ps          shift, capture
============ ============ ============= ====================== ===============

Three modes are signed off: ``func`` (``test_mode`` 0, ``scan_en`` 0),
``shift`` (1, 1) and ``capture`` (1, 0). Two muxes at the core's centre
select ``test_clk`` for the core root and the register port root in test
mode. Four group clock gates on the core root give the group clocks, and
a fifth gate on the register port root opens with group 0. The shift
phase counter, two bits on the ungated core root, is cleared while
``scan_en`` is low and decoded to four enables, so in shift exactly one
group receives each edge, whatever state the counter powered up in. Each
gate's enable is ``!scan_en | phase[g]``, so all gates are open in capture
and functional mode. Synthesis adds functional clock gates for registers
with enables, whose test enable is ``scan_en``.

The tree builder grows one tree below each group gate and below the
register port gate. The SRAM clock pins are taken off before it runs and
hung afterwards, each by a buffer of its own fed three levels above a
nearby leaf, so that a macro is clocked about 40 ps ahead of its registers
and its 50 ps hold time costs fewer buffers at its inputs. Branches that
end more than 12 ps after their group's median arrival are then trimmed,
by upsizing the buffer with the slowest output on the branch. A buffer
that drives an SRAM clock buffer is included even above a whole leaf of
registers, because the tree builder sized it before the SRAM was hung. The
register port tree is then delayed in test mode to within 12 ps of group 0.
Hold is repaired at global routing to a 10 ps margin, and again on the
extracted wires after detailed routing to 5 ps.

Each domain's reset is synchronized by two flops and used as a
synchronous reset, because the kit's scan flops have no asynchronous
reset. The register port crosses to the core by the four-phase level
handshake of the interface document. Its request, acknowledge and
interrupt levels pass through two-flop synchronizers. The held address,
data and read data are qualified by them. The request level is the
request flop gated by the register port's synchronized reset and by the
``cfg_rst_n`` pin itself, so it falls with the pin, before the port's own
reset has acted, and the core never takes a request that power-up or scan
left in the flop. The gate can leave a pulse shorter than a core cycle when
``cfg_rst_n`` rises just after the port's reset synchronizer has taken it,
so the core takes a request only when its synchronizer shows it in two
cycles running. The core's acknowledge flop has no reset and falls only
when the synchronized request is low. A core reset therefore never
withdraws an acknowledge that the port may already have seen, the core
never performs one access twice, and the read data register holds from
the read until the port has sampled it. Crossings are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.0 or
0.9375 ns) with hold false paths, each with its reason in the constraints.

Speed grades
------------

The core clock is the CK of the processor's LPDDR5X memory, which comes in
two speed grades. One RTL and one layout serve both, and each grade has
its own sign-off configuration.

============== ========== ============ =================================
Grade          ``clk``    Crossings    Sign-off configuration
============== ========== ============ =================================
LPDDR5X-8000   1.0 ns     1.0 ns       ``signoff/attr_decoder.toml``
LPDDR5X-8533   0.9375 ns  0.9375 ns    ``signoff/attr_decoder_8533.toml``
============== ========== ============ =================================

Everything else is the same in both grades: the outline, the 200 MHz test
clock and the 100 MHz register port, the port budgets in absolute time,
the uncertainties and derates, the drop limit, the SLVT share, skew and
hold-buffer limits, the scan structure, and four cycles a point. The
files ``constraints/grade_8000.sdc`` and ``constraints/grade_8533.sdc`` set
the core period, which the core clock and the crossing bounds read, and
the functional mode reads one of them first. The layout is built with the
8533 grade's constraints, so the 8000 grade signs off a layout with 62.5
ps more than it needs on every core path. You pick the grade with
``make signoff GRADE=8533`` (the default is 8000).

The SRAM power estimates of the requirements are given at full access on
the 1.0 GHz clock. The 8533 grade's power configuration scales them by the
clock ratio, to 3.2 mW for each 256x128 and 2.133 mW for each 256x64,
because each access takes the same energy. In shift they stay at 0.1 mW.

Scan
----

Every register is a scan flop except the two shift phase counter flops.
Synthesis maps registers to plain flops, and a script swaps them for the
kit's scan flops after the floorplan. After global placement, registers
are assigned to the four groups by location with balanced counts, each
functional clock gate going wholly to one group with its registers, and
their clock pins move to the group clocks. Group 0 is the region that
holds the register port, whose registers shift with it. The memories are
not moved. The RTL clocks each of them from the group gate of the quadrant
that the floorplan gives it (the south-east position bank and the lower
color banks from group 2, the upper color banks from group 3, the rest
from group 0), so a memory's clock pin keeps one gate from synthesis to
layout. Their read-data registers are grouped like any other register. Each group is
stitched into four chains by location, chain ``c`` of group ``g`` on
``scan_in[4g+c]`` and ``scan_out[4g+c]``, all sixteen within 5% of each
other in length. Once the clock tree is built, each chain is reordered to
visit its flops leaf buffer by leaf buffer, with the leaves in the chain's
placement order and its first and last flop kept. A shift link between two
leaves carries their skew, and before the reorder a third of such links
needed a hold buffer, against almost none on one leaf. The reorder cut the
links between leaves from about 4,900 to 1,000. The chain definition of the
hand-off views is the one after the reorder. No chain ends on a
synchronizer's first stage. The scan flops have only an inverted output, so
chains invert at every flop.

Floorplan
---------

The outline holds the standard cells with scan flops, the taps and the
eleven macros at 53% utilization, long edge north. At RTL freeze the
netlist had 6,668 um2 of cells with scan flops, beside 11,236 um2 of
macros and about 194 um2 of taps, so the core is frozen at
209.52 x 163.62 um (34,282 um2, aspect 1.28) inside a 2.16 um margin, and
the die at 213.84 x 167.94 um (35,912 um2). The floorplan script stops if
a later netlist would need a core more than 1% larger.

All macro pins are on the west edge (M4). The south row holds, west to
east, the level order bank, the two node banks stacked, and the position
banks in two mirrored pairs (MY facing east, R0 facing west) around the
lane channels, with the middle pair back to back and no channel behind it.
The color banks stand in two columns in the north-east corner, pins west
toward the predictor. No macro is within 10 um of the north edge, and
each pin edge has a channel of at least 10 um. The lanes take the channels
between the position banks and the band above them.

The 182 stream pins are on M5 along the north edge, west to east in the
stream switch's order (each stream's valid and ready, then its data from
bit 0 up: geometry, residual, color). The 113 south pins, also on M5, hold
the register port to the west, ``clk`` and ``rst_n`` at the centre, and
the test clock and scan ports to the east.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and
M2 rails, straps on M5 (5.4 um pitch) and M6, and wide straps on M7, M8
and M9 (10 um pitch, 1.6 um wide on M8 and M9). The macros' M4 supply pins
are joined from M5. The bump array has a 50 um pitch and is centred on the
die, with VDD and VSS alternating in a checkerboard. Each bump lands on a
20 um square on M9, and the sign-off IR sources are the M9 strap points
under those squares.

Static drop is limited to 3% of 0.63 V at 1.25 times the worst workload,
so the limit at the workload's own power is 2.4%, or 15.1 mV a rail. Both
workloads run at the SS corner: the dense slices in ``func`` and
random-data shift in ``shift``. The macros' power is the requirements'
estimate alone (3 mW for each 256x128 and 2 mW for each 256x64 at full
access, 0.1 mW each in shift), and sign-off reads copies of the fakeram
Liberty without their power groups. Figures that rest on these estimates,
or on the macros' typical-only timing view, are estimates.

Timing budget
-------------

At 1.0 ns with 30 ps uncertainty, 5% derate on cells, nets and the
unshared clock tree, and 100 to 140 ps of scan flop clock-to-output and
setup at SS, a register-to-register stage has about 770 ps of logic and
wire, and about 700 ps between two group trees that differ by the allowed
skew. At the 8533 grade's 0.9375 ns these become about 707 and 640 ps. A
macro read is planned at 320 ps at SS (its 218 ps typical figure times
1.45), so it goes straight into the wrapper's register. Every stream
input except ``out_ready`` goes straight into a register (400 ps geometry,
500 ps residual), ``out_ready`` is only the output register's load enable,
and every stream output comes from a register (450 ps). The register port
has 4 ns and the scan ports 2 ns.

Threshold assignment
--------------------

The kit's three threshold flavors (RVT, LVT and SLVT) share each cell's
footprint, so a change of flavor moves no cell and needs no new wire.
Synthesis maps to all three. The layout then assigns thresholds cell by
cell against setup slack, in ``flow/threshold_assign.tcl``, which selects
the logic cells by query: every cell with a flavor except clock tree
buffers, clock gates, hold cells and physical cells.

* After the clock tree, before setup repair, every cell with less than
  40 ps of slack steps one flavor down (RVT to LVT, LVT to SLVT), worst
  slack first, while the SLVT share stays under 20% of cells. Repair then
  sizes fewer cells up, which keeps the final utilization inside its
  allowance.
* On the routed design, with extracted wires, every cell with more than
  60 ps of slack steps one flavor up, and a cell whose slack then falls
  under 10 ps steps back, until none does. This returns leakage on the
  paths that have time to spare, and a slower cell only adds hold slack.

The SLVT share that sign-off allows is 28% of cells.

Spare cells and revision register
---------------------------------

The base layers carry spare gates spread over the core, so that a logic
fix found after they are taped out can be made in the metal layers alone,
and a revision register whose low byte such a fix changes.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (address 0x09, read-only) gives the base-layer revision in
bits 15:8 and the metal revision in bits 7:0. The base-layer revision is
the RTL constant ``BASE_REVISION`` in ``attr_pkg``, which is 3 in release
3.0 (2 in release 2.0, 1 in releases 1.2 and 1.3). Each bit of the metal revision comes
from ``metal_revision``, which places a tie-high and a tie-low cell of the
kit side by side for the bit and wires the bit to one of them, as its
``VALUE`` parameter says. ``VALUE`` is ``METAL_REVISION`` in ``attr_pkg``,
0 in release 3.0, so every bit is wired to its tie-low cell and the
register reads 0x0000_0300. Both cells are kept by synthesis and by the
floorplan, and the placement stage fixes each pair beside the read
multiplexer that the bit feeds. A metal fix moves a bit's net from one
cell of its pair to the other in metal alone, so the base layers do not
change. The router may take the moved net up to M3 or higher, as in
release 1.3, where bit 0 ran on M2 and M3. The spare check traces each
bit's net through logic to its own bit of the read data register, so a
bit that synthesis folded as a constant would fail. The register has no
flop, and a write to it changes nothing.

Spare cell clusters
~~~~~~~~~~~~~~~~~~~

A cluster holds the cells that the likely fixes need: inverters and
buffers to correct a polarity or a drive, NAND, NOR and AND-OR or OR-AND
gates to add a term to an enable or a select, an XOR for a compare or a
parity, and a scan flop of the kind that the design uses for a fix that
needs state. Every cell is RVT, so a fix can still trade threshold for
speed by a swap in the same footprint, which is also a base-layer change
and is not counted on.

================ ===== ===============================================
Cell             Count Use
================ ===== ===============================================
``INVx2``        2     Polarity, short delay
``BUFx2``        1     Drive, repeater on a long fix wire
``NAND2x1``      2     Gate a term, AND with an inverter
``NOR2x1``       2     Gate a term, OR with an inverter
``AO22x1``       1     Two-input select or an added product term
``OA22x2``       1     OR-AND term of an enable
``XOR2x1``       1     Compare, parity, conditional inversion
``SDFHx1``       1     Added state, as the design's scan flops
``TIELOx1``      1     Ties every input of the cluster
================ ===== ===============================================

A cluster is 1.40 um2, two rows of 2.65 um. Every input, the flop's clock,
data, scan enable and scan input among them, is tied to the cluster's
tie-low cell, so no spare switches and none is timed. Outputs are left
open. The spare flop joins no scan chain, because a fix that uses it must
also decide its place in a chain, and its clock pin is tied until then.

The clusters are placed by rule after global placement, where the logic
is, and fixed before detailed placement. The core is divided into tiles of
21.6 um. Each tile gets one cluster for every 130 um2 of placed logic, or
every 90 um2 where registers of the lane array, the nearest-three compare
and the predictor are the majority of its named cells (the registers and
the few gates that keep an RTL name), rounded to the nearest whole
number. These units hold the fixed loop and the 8533
grade's worst paths, where a fix can spend the least wire, so they get the
densest clusters. A tile's cells are split into as many strips of equal
count along x as it has clusters, and each cluster goes to the free spot
nearest the centroid of its strip with the fewest cells over it. Then,
while any logic cell lies farther than 18 um (Manhattan, as every
distance here) from every placed cluster, a cluster is added at the
centroid of the far cells around the farthest one.
Cells that global placement left over a macro are not counted, because
legalization moves them. In the layout of base revision 3 (the build whose
checksums ``runs/base_layers.sha256`` holds) the stage placed 86 clusters,
57 by density and 29 for coverage, 120.4 um2 in all, and none of them is in
use.

The longest distance from a cell of the synthesized logic to the centre
of its nearest cluster is held to 20 um (Manhattan) on the final layout,
from the wire delay that a fix can spend. Buffers, ties and clock cells
that the layout adds are not where a fix is made, so their distance is
reported but not bound. A fix that reroutes a net through a spare adds
up to twice that distance of M2 and M3 wire. At 0.173 fF and 32 ohm per um,
40 um of wire is 6.9 fF, which an x1 NAND at SS (about 6.4 ps/fF) drives in
about 44 ps, plus 4.5 ps of wire delay, about 49 ps or 5% of 0.9375 ns.
A fix on a path with that much slack, beside the spare gate's own delay,
can therefore use its nearest cluster. The rule is planned at 18 um to
leave room for the cells that legalization moves. The
spares take about 1.5% of the standard cell area.

The bound covers a fix that adds one spare gate to a net. A larger fix,
such as a register bit with an enable and a reset, takes most of a
cluster, and a second one may need the next cluster, up to about 30 um
away. The threshold stage leaves many paths with 10 to 60 ps of slack
(see Threshold assignment), and a fix on such a path cannot spend the
wire above, so it must choose its spares by the path's slack. A fix that
uses the spare flop taps the clock leaf of the flops beside it, inserts
the flop into that group's chain between two flops of the same leaf,
takes its scan enable from the nearest ``scan_en`` net, and must time
hold again at FF in every mode. One flop more changes a chain of about
544 flops by far less than the 5% balance allows.

The stage runs after the scan groups and chains are made from the
placed registers, so the spare flops join no group and no chain. The
names of the spare cells begin with ``spare_c`` and the cluster's number,
which a later fix and its sign-off can match. The chain check and the
shift simulation take the spare flops as in no chain, and the placement
checks leave out their tied clock pins and nothing else. Each tie net
carries 25 inputs in a cluster 2.65 um wide, which neither Liberty nor
the constraints limit. Gates and tie cells
are marked dont_touch, and the tie nets too, so that repair neither sizes
nor buffers them. The flops are not, because the clock tree builder stops
at a dont_touch flop. The project's spare check (``make spares``) holds
the final layout to the plan that the placement stage writes: every spare
at its planned place and fixed, every input on its cluster's tie cell, no
output loaded, each revision bit a fixed pair driving from one cell, the
spares' share of cell area between 1% and 2%, and the longest distance.
``make spares_test`` shows that it fails on a moved spare, an untied input,
a loaded output and a revision bit driven from both of its cells.
The final-utilization allowance of the floorplan target rises by the
share of the core that the spare and revision cells take, and by nothing
else. The outline, fixed at RTL freeze from 53% utilization, does not
move. A metal-only fix is held to these base layers by sign-off's
``[frozen]`` check (``base_layers``) in the fix's own configuration,
which also names the spares that the fix uses.

The chain check, the shift simulation and the spare check read the list
of used spares in ``flow/spares_used.tsv``, one pin connection a line.
The list is empty in release 3.0, so every spare is held to the rules
above. A metal fix lists its connections there, and the checks then
expect the listed flop in its chain, the listed pins on their logic nets
and the revision bits on the cells that the fix chose.

Base revision 3
---------------

Release 3.0 is base revision 3. It mends the register port crossing at
resets and changes no other function. In release 2.0 the core could take
the request flop's power-up or scanned value for an access when its own
reset ended before the register port's had acted, and a core reset of a
few cycles during a read let the core perform the read again while the
port was sampling its result. The request level and the acknowledge flop
now behave as Clocks and resets gives.

========================================= ================================ ================================
Item                                      Release 2.0 (base 2, metal 0)    Release 3.0 (base 3, metal 0)
========================================= ================================ ================================
Request level to the core                 Request flop                     Request flop and the port's
                                                                           synchronized reset and the
                                                                           ``cfg_rst_n`` pin
Request taken by the core                 When its synchronizer shows it   When shown in two cycles running
Core's acknowledge flop                   Reset by the core reset          No reset, falls with the
                                                                           request
``cfg_rst_n`` constraint                  4 ns input on ``cfg_clk``        Asynchronous, bounded to one
                                                                           core period
``scan_en`` in shift and capture          Held by case analysis            Free, timed at 2 ns
``REVISION`` (0x09)                       0x0000_0200                      0x0000_0300
========================================= ================================ ================================

Every other register, bit, port and budget is unchanged. The runs
``reset_order`` and ``reset_read`` join every run list. The layout is
rebuilt by the unchanged scripts on the unchanged outline, pins and pin
order, so the chain definition and the hand-off views are those of this
layout, and ``runs/base_layers.sha256`` holds its checksums.

Base revision 2
---------------

Release 2.0 is base revision 2. It takes the start-error interrupt of
metal revision 1 (see Metal revision 1) into the RTL, so that the spares
are free again for the next metal fix and later work starts from one
source. The function is that of release 1.3, now made in the base layers,
and the metal revision is back at 0.

========================================= ================================ ================================
Item                                      Release 1.3 (base 1, metal 1)    Release 2.0 (base 2, metal 0)
========================================= ================================ ================================
``IRQ_STATUS[1]``, ``IRQ_ENABLE[1]``,     Spare cells wired in metal       RTL of ``reg_file``
start-error term of ``cfg_irq``
``BASE_REVISION``, ``METAL_REVISION``     1, 1                             2, 0, every revision bit on its
                                                                           tie-low cell
``REVISION`` (0x09)                       0x0000_0101                      0x0000_0200
Spares                                    12 of clusters c063 and c064     None in use
                                          in use
========================================= ================================ ================================

Every other register, bit, port and timing budget is unchanged. The RTL
freeze of release 1.0 is reopened for this change alone, because it
carries the fix of release 1.3 into the base layers. The model, the bench
and the cases take the change as ordinary source. The runs
``start_error`` and ``start_error_reset`` join every run list of the
base, and the four-state runs on the layout's netlist are ``revision``,
``start_error`` and ``start_error_reset``.

The layout is rebuilt by the unchanged scripts on the unchanged outline
(die 213.84 x 167.94 um), pins and pin order. Synthesis, placement, the
spare cell stage, the chain order and routing all run afresh. The change
adds one flop (``error_enable_q``) and a few gates, and the final
utilization is held to the allowance given under Spare cell clusters, as
before.
The chains are derived again by placement, so the chain definition of
release 2.0 differs from those of releases 1.2 and 1.3, and the hand-off
views are written from this layout. ``runs/base_layers.sha256`` holds the
checksums of the new base. The sign-off levels are ``attr_decoder`` and
``attr_decoder_8533`` alone.

Metal revision 1
----------------

Release 1.3 was metal revision 1 of the block, made in the metal and via
layers alone on the base layers of release 1.2, whose routed layout it
edited. It added the start-error interrupt, because in metal revision 0
an ignored or rejected start sets ``STATUS[8]`` or ``STATUS[9]`` and
nothing else, so a driver that sleeps until the slice-done interrupt
waits for a slice that never starts.

The edit added, removed, moved and resized no cell. It wired in twelve
spare cells of clusters c063 and c064 and moved four pins of base cells
to new nets. Cluster c063, about 7 um from ``irq_enable_q`` and the
status flags, held ``error_enable_q`` in its spare flop with the flop's
next-state logic, ``start_error`` and the masked error term. Cluster
c064, beside ``irq_level_q`` and ``read_data_q[1]``, held the OR terms
that load them. Revision bit 0 moved to its tie-high cell. The spare flop
joined chain 0 of group 0 directly after ``irq_enable_q``, which grew that
chain from 543 to 544 flops and added one inversion, so release 1.3 had a
chain definition of its own.

The 28 nets whose pins changed were routed in a separate session with
every other net held as fixed special wiring, and spliced into the
edited layout. The router's incremental mode was not used, because it
also reroutes neighbouring nets and clock trunks, which would move clock
arrivals on a base with about 10 ps of hold margin at FF. Sign-off's
``[frozen]`` check held the result to the base layers, pins, outline and
clock tree of release 1.2, with zero cells changed and exactly 28 nets
rerouted. Release 1.3 was signed off at its own levels,
``attr_decoder_eco1`` and ``attr_decoder_eco1_8533``, in run 09.

The patches, the edit and routing scripts and the checks of that change
are not carried on the main line, because their edits name nets of the
release 1.2 netlist and no longer apply to the RTL. Release 1.3 is built
from its own commit, ``0817b5e``.

Reference model
---------------

The reference model, ``model/attr_model.py``, follows the function above
with Python integers and floor division only. You check a case file with
``python3 model/attr_model.py tests/cases/NAME.memh``. It decodes the
slice again and exits with 1 when any expected color differs, or when the
file has a malformed line, the wrong word count or reserved bits set. Add
``--dump`` to print, for each rank, the index, level, count, parent,
neighbor ranks, distances, weights, spread, predictor choice, prediction
and color, which you compare against the RTL when a case fails.

The case files in ``tests/cases`` are written by ``python3
model/gen_cases.py`` from fixed seeds and must not be edited by hand.
Each holds a header, the geometry by index, the residuals by rank and the
expected colors by rank, with random values in the ignored bits.

``python3 -m unittest model/test_model.py`` checks the model against
values worked out by hand from the definitions. These cover the weight
example, the level rule and its clamps, ties, several neighbors at
distance zero, clipping, each predictor index, rank 0, the window's rank
bound and the siblings case. It also re-decodes every case file and
checks that each case has the property it exists for.
