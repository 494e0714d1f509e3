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
level. Its earlier points outside the last 16 ranks are not candidates.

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
data and read data are qualified by them. Crossings are bounded by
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
the RTL constant ``BASE_REVISION`` in ``attr_pkg``, 1 in release 1.2. Each
bit of the metal revision comes from ``metal_revision``, which places a
tie-high and a tie-low cell of the kit side by side for the bit and wires
the bit to one of them, as its ``VALUE`` parameter says (0 in release
1.2). Both cells are kept by synthesis and by the floorplan, and the
placement stage fixes each pair beside the read multiplexer that the bit
feeds. A metal fix moves a bit's net from one cell of its pair to the
other in metal alone, so the base layers do not change. The router may
take the moved net up to M3 or higher, as in metal revision 1, where bit 0
runs on M2 and M3. The spare check traces each bit's net through logic
to its own bit of the read data register, so a bit that synthesis folded
as a constant would fail. The register has no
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
legalization moves them.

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

Metal revision 1
----------------

Release 1.3 is metal revision 1 of the block, made on the base layers of
release 1.2 in the metal and via layers alone. It adds a
start-error interrupt. A start write that is ignored or rejected sets
``STATUS[8]`` or ``STATUS[9]``, and in metal revision 0 nothing tells
software unless it polls ``STATUS``. A driver that queues slices and
sleeps until the slice-done interrupt then waits for a slice that never
starts. The RTL, bench, model and cases of release 1.2 stay as they are,
and the change is kept as patches in ``eco/``, which ``make eco_sources``
applies to a copy under ``build/eco``.

Registers and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ======= ==========================================
Register, bit        Access Default Meaning
==================== ====== ======= ==========================================
``IRQ_STATUS[1]``    R      0       Start error, ``STATUS[8] | STATUS[9]``
(0x06)
``IRQ_ENABLE[1]``    RW     0       Start-error interrupt enable
(0x07)                              (``error_enable_q``)
``REVISION[7:0]``    R      0x01    Metal revision 1, so that the register
(0x09)                              reads 0x0000_0101
==================== ====== ======= ==========================================

``IRQ_STATUS[1]`` is a level and holds no state of its own. It is cleared
by clearing both ``STATUS`` bits, and a write to it is ignored.
``error_enable_q`` is loaded from bit 1 of every ``IRQ_ENABLE`` write,
beside ``irq_enable_q`` from bit 0, and is cleared by a core reset. The
reserved bits of ``IRQ_ENABLE`` (31:2) read as 0 and are to be written
as 0. Every other register, bit and port is unchanged.

``cfg_irq`` still comes from the core-domain level register
``irq_level_q``, which now loads

::

   start_error = ignored_q | rejected_q
   irq_level_q <= (irq_status_q & irq_enable_q) | (start_error & error_enable_q)

and passes through the same two-flop synchronizer into ``cfg_clk``, so no
crossing is added. The flop of ``irq_level_q`` has no reset pin, and
synthesis folded its synchronous reset into the AND gate of the
slice-done term. The error term is ORed in after that gate, so it carries
its own reset mask, and the level register stays 0 in core reset for
both terms.

Netlist edit
~~~~~~~~~~~~

The change is made on the routed release 1.2 layout, not by a new
synthesis. ``eco/connections.tsv`` lists every pin connection that it
makes, with the RTL meaning of each net. No cell is added, removed,
moved, resized or swapped to another threshold. Twelve spare cells of
clusters c063 and c064 are wired in, and four pins of base cells move to
new nets:

======================================== ===== ==============================
Base pin                                 Pin   Moves to
======================================== ===== ==============================
``u_reg_file.irq_level_q``               D     Next state from
                                                ``spare_c064_oa22``
``u_reg_file.read_data_q[1]``            D     ``read_word[1]`` from
                                                ``spare_c064_inv_0``
``u_reg_file.irq_status_q``              SI    ``spare_c063_flop`` QN
``_46545_`` (read multiplexer of         A1    Tie-high cell of revision
revision bit 0)                                 bit 0
======================================== ===== ==============================

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spare cell
     - Function
   * - c063
     - ``spare_c063_flop`` (SDFHx1)
     - ``error_enable_q``. Its only output is QN, so it gives the enable
       inverted.
   * - c063
     - ``spare_c063_inv_0`` (INVx2)
     - ``write_irq_enable``, inverted
   * - c063
     - ``spare_c063_ao22`` (AO22x1)
     - Next ``error_enable_q`` before reset, inverted. It selects the
       inverted ``command_wdata_q[1]`` while ``write_irq_enable`` is high
       and the flop's own QN otherwise.
   * - c063
     - ``spare_c063_nor2_0`` (NOR2x1)
     - Next state of ``error_enable_q``, 0 in core reset
   * - c063
     - ``spare_c063_nand2_0`` (NAND2x1)
     - ``start_error``, from the QN outputs of ``ignored_q`` and
       ``rejected_q``
   * - c063
     - ``spare_c063_inv_1`` (INVx2)
     - ``error_enable_q``
   * - c063
     - ``spare_c063_nand2_1`` (NAND2x1)
     - Error term, inverted
   * - c063
     - ``spare_c063_nor2_1`` (NOR2x1)
     - Error term, 0 in core reset
   * - c064
     - ``spare_c064_oa22`` (OA22x2)
     - Next state of ``irq_level_q``, the OR of the slice-done term and
       the masked error term, with each input pair on one net
   * - c064
     - ``spare_c064_ao22`` (AO22x1)
     - Bit 1 of the ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads
   * - c064
     - ``spare_c064_nor2_0`` (NOR2x1)
     - OR with bit 1 of the base read word, inverted
   * - c064
     - ``spare_c064_inv_0`` (INVx2)
     - ``read_word[1]``, into ``read_data_q[1]``

The edit taps these base nets:

=========================================================== ==================================
Net                                                         RTL meaning
=========================================================== ==================================
``clknet_leaf_44_u_clock_ctrl_u_group_gate_0__u_gate_gclk`` Clock leaf of ``irq_enable_q``
``net1575``                                                 Scan enable of ``irq_enable_q``
``_02789_``                                                 ``irq_enable_q`` QN, scan in
``_24758_``                                                 ``write_irq_enable``
``_00113_``                                                 ``command_wdata_q[1]``, inverted
``net3541``                                                 Core reset
``_02786_``, ``_02787_``                                    ``ignored_q`` and ``rejected_q``,
                                                            inverted
``_25092_``                                                 Slice-done term of the interrupt
                                                            level
``_12790_``, ``_12788_``                                    ``IRQ_STATUS`` and ``IRQ_ENABLE``
                                                            address decode
``_12802_``                                                 Bit 1 of the base read word
``_43829_``                                                 Tie-high cell of revision bit 0
=========================================================== ==================================

Choice of spares
~~~~~~~~~~~~~~~~

The gates are split so that each function sits next to the registers it
feeds. Cluster c063, centred at about (49.3, 53.1) um, lies about 7 um
from ``irq_enable_q``, ``ignored_q``, ``rejected_q`` and the register
file's address decode. It takes the enable flop with its next-state
logic, ``start_error`` and the masked error term. Cluster c064, centred
at about (49.9, 10.4) um, lies beside ``irq_level_q`` and
``read_data_q[1]``, and takes the OR terms that load them and the AO22 of
the new read bit. No new net is therefore long except the three that
cross from c063 to c064 (``start_error``, ``error_enable_q`` and the
masked error term, about 40 um each) and ``command_wdata_q[1]``, whose
register stands at the south edge with the register port, about 75 um
from c063. The crossing nets are about the 40 um of fix wire that
Spare cell clusters budgets for one spare gate.

The two clusters keep their other cells for a later fix: c063 its
buffer, OA22 and XOR2, and c064 its flop, buffer, one inverter, both
NAND2, one NOR2 and its XOR2. A hold or slew fix on this change, if one
were needed, would use spare buffers and inverters, never a new cell.

Routing
~~~~~~~

A touched net is every net whose pin set changes: the 25 nets that the
edit names, the two clusters' tie nets (``spare_c063_low`` and
``spare_c064_low``) and the tie-low net of revision bit 0, 28 in all.
Their wires are removed, and the patched design is written as DEF. A
separate router session reads that DEF, makes every other net a special
net with its routed shapes as fixed special wiring, and routes only the
touched nets, on M1 to M7. Their wiring is then spliced into the patched
DEF, so every other net keeps its base wiring exactly.

The router's incremental mode is not used, because it also reroutes
neighbouring nets and clock trunks. That would move clock arrivals on a
base with about 10 ps of hold margin at FF, where no buffer may be
added.

Sign-off's ``[frozen]`` check compares the result with the final DEF of
the base, keeping ``base_layers``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree`` (with ``spare_c063_flop`` as its one new sink), with
goals of zero cells added, removed, moved and resized
and of ``nets_rerouted`` equal to the 28 touched nets. Metal revision 1
has its own two sign-off levels, ``attr_decoder_eco1`` (1.0 ns) and
``attr_decoder_eco1_8533`` (0.9375 ns), with the limits of the base
levels.

Scan
~~~~

``spare_c063_flop`` takes its clock from the leaf net of
``irq_enable_q`` and its scan enable from the net of ``irq_enable_q``. It
joins chain 0 of group 0 (``scan_in[0]`` to ``scan_out[0]``) directly
after ``irq_enable_q``, ahead of ``irq_status_q``, which is on the same
clock leaf. That chain grows from 543 to 544 flops, against 542 for the
shortest chain and 548 for the longest, within the 5% balance, and a full
load still takes four cycles of ``test_clk`` per flop of the longest
chain. The chain has one inversion more, so the chain definition of
metal revision 1 must give its new polarities. The release 1.2
definition is wrong for metal revision 1 from flop 281 of chain 0 on, so
the views of release 1.3 are written from the metal revision 1 layout
(``make views LAYOUT=eco1``), whose chain definition holds the spare flop.
The other 81 spare flops stay in no chain.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

============================================ ========================= ==============================
Start                                        End                       Longest chain of spare gates
============================================ ========================= ==============================
``command_wdata_q[1]``, ``error_enable_q``,  ``error_enable_q``        Inverter, AO22, NOR2
the access and address registers through
``write_irq_enable``, the core reset
synchronizer
``ignored_q``, ``rejected_q``,               ``irq_level_q``           NAND2 (or inverter), NAND2,
``error_enable_q``, the core reset                                     NOR2, OA22
synchronizer
``ignored_q``, ``rejected_q``,               ``read_data_q[1]``        NAND2 (or inverter), AO22,
``error_enable_q``, the address registers                              NOR2, inverter
============================================ ========================= ==============================

Two base paths also grow: the slice-done term into ``irq_level_q`` gains
the OA22, and bit 1 of the base read word into ``read_data_q[1]`` gains
the NOR2 and the inverter. In test mode the new shift links run from
``irq_enable_q`` to the spare flop and from the spare flop to
``irq_status_q``, all three on one clock leaf.

Both ends of every new path are clocked by ``clk``, so each is a
single-cycle register-to-register path of the core domain, bounded by the
stage budget under Timing budget (about 770 ps of logic and wire at
1.0 ns and 707 ps at 0.9375 ns). No path crosses to ``cfg_clk``.
``irq_level_q`` and ``read_data_q`` keep their crossings and their bounds
of one core period. Each new path passes one to four spare gates after
logic that the register file already had, and at most one 40 um net
between clusters, or the 75 um tap of ``command_wdata_q[1]``, which
drives its two gates straight from the register. The new paths therefore
have most of a cycle at either grade.

Hold is timed again at FF in every mode on the new paths and the two
shift links. The five flops on the clock leaf of ``irq_enable_q`` are
timed again as well, because that leaf net is touched and routed again.
The shortest new path is the shift link from the spare flop into the scan
input of ``irq_status_q``, which is also timed in functional mode. The
paths into ``error_enable_q`` (the core reset through the NOR2, and the
flop's own loop through its AO22 and NOR2) come next. The touched base
nets are routed whole, so the core reset copy ``net3541`` and the scan
enable ``net1575`` are routed again too. Their loads see new wire, as do
the five flops of the rerouted clock leaf, which are clocked about 2 ps
later.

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
