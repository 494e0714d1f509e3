Attribute decoder integration notes
===================================

The attribute decoder is one flat hard block, ``attr_decoder``, that you
place in the processor between the geometry decoder and the entropy
decoder. One layout serves both speed grades of the processor's LPDDR5X
memory, whose CK is the core clock: 1.0 GHz for LPDDR5X-8000 and
1066.7 MHz for LPDDR5X-8533. These notes give what the chip must provide
around it. The ports,
registers and protocols are defined in the *Attribute decoder interface*,
and the function, floorplan and clocking in the *Attribute decoder
specification*. Figures that change with each run are collected under
`Measured figures`_ at the end.

Instance and views
------------------

You instantiate the module ``attr_decoder`` with the ports of the interface
document's section "Ports". It has no parameters. ``make views`` writes the
hand-off views of the base revision 3 layout (release 3.0) into
``build/views``:

======================================== ====================================
View                                     Contents
======================================== ====================================
``attr_decoder.gds``                     Layout
``attr_decoder.lef``                     Abstract with signal and supply pins
``attr_decoder.v``                       Routed netlist with the eleven macros
``attr_decoder_ss.spef``,                Parasitics at the slow and fast
``attr_decoder_ff.spef``                 corners (one set of RC rules)
``attr_decoder_MODE_ss.lib``,            Timing model of each mode (``func``,
``attr_decoder_MODE_ff.lib``             ``func_8533``, ``shift``,
                                         ``capture``) and corner
``attr_decoder_MODE.sdc``                Constraints of each mode, without
                                         the board environment
``attr_decoder_board.sdc``               The driving cell and load that the
                                         block's own sign-off assumed
``attr_decoder_scan_chains.json``,       Chain definition, and the same
``attr_decoder_scan_chains.txt``         chains as readable text
======================================== ====================================

The die is 213.84 x 167.94 um (35,912 um2) and holds a 209.52 x 163.62 um
core inside a 2.16 um margin. The outline was frozen with the RTL and does
not change between runs. Place the block with its north edge, the long
one, facing the stream switch.

Pins and routing
----------------

Every signal pin is a 0.024 x 0.5 um shape on M5 at the die edge, on the
0.048 um track grid. The interface document's "Ports" tables give the
north pins in the stream switch's order and the meaning of every pin.

===== ===== ======================================================================
Edge  Pins  Placement, west to east
===== ===== ======================================================================
North 182   Geometry, residual and color streams in the stream switch's order,
            spread evenly from x = 3.98 to 209.81 um
South 113   Register port from x = 3.98 to 100.90 um (``cfg_clk`` at the west
            end), ``clk`` at 106.42 um and ``rst_n`` at 107.38 um, then the
            test clock and scan ports from 112.90 to 209.81 um
===== ===== ======================================================================

The block routes its signals on M1 to M7, and M8 and M9 carry only its
power grid, so the chip routes no signals over it. The abstract closes M1
to M8 with obstructions, M8 included because the block's M8 straps are not
pins, and gives the M9 straps as the ``VDD`` and ``VSS`` pins. Only the
chip's M9 power may cross the block, on the positions of those straps.

Supply
------

The block's grid assumes that the chip's bump array lies directly above
it, at a 50 um pitch centred on the die, with a VDD bump at the die's
centre (106.92, 83.97 um from the block's lower-left corner) and VDD and
VSS alternating in a checkerboard. Over this outline that gives three rows
(y = 33.97, 83.97 and 133.97 um) and five columns (x = 6.92 to 206.92 um),
7 VDD bumps and 8 VSS bumps. Each bump lands on a 20 um square on M9, and
the outer columns reach 3.08 um past the west and east edges. If the chip's
array cannot be placed on these positions, the block's static drop has to
be analysed again with the real bump sites.

The bumps, or the chip's own grid, meet the straps below. Each strap is
1.6 um wide, and each net repeats every 10 um, set in the grid script by a
3.4 um spacing and a 2.0 um offset from the core edge. Positions are
centrelines from the block's lower-left corner, with the strap count in
parentheses.

===== ========== =========================== ===========================
Layer Direction  VDD                         VSS
===== ========== =========================== ===========================
M9    Vertical   x = 9.16 to 209.16 um (21)  x = 4.16 to 204.16 um (21)
M8    Horizontal y = 9.16 to 159.16 um (16)  y = 4.16 to 164.16 um (17)
===== ========== =========================== ===========================

The M9 straps run from y = 2.15 to 165.79 um. If the chip's M9 grid
continues across the block's edges, keep it on the same x positions.

The static drop is limited to 3% of 0.63 V at 1.25 times the worst
workload, and that limit covers the whole supply path. The drops of the
levels add, so the block's own drop, measured with ideal supplies at the
bump squares, is its share of the budget, and the remainder is what the
chip's bumps, package and upper grid may take. Both shares are given under
`Measured figures`_.

Clocks
------

============ ============ ========== ================== ===============================
Clock        Port         Period     Modes              Relation
============ ============ ========== ================== ===============================
``clk``      ``clk``      1.0 ns     func (8000 grade)  Asynchronous to ``cfg_clk``
``clk``      ``clk``      0.9375 ns  func (8533 grade)  Asynchronous to ``cfg_clk``
``cfg_clk``  ``cfg_clk``  10 ns      func               Asynchronous to ``clk``
``test_clk`` ``test_clk`` 5.0 ns     shift, capture     Replaces both in test mode
============ ============ ========== ================== ===============================

Only the core clock's period differs between the grades. The port budgets
are absolute times and stay the same, and the crossings between ``clk`` and
``cfg_clk`` are bounded to one core period of the grade.

The block synchronizes its own crossings between ``clk`` and ``cfg_clk``,
so the chip needs no phase relation between them. Hold ``test_clk`` low in
functional mode, and ``clk`` and ``cfg_clk`` low in test mode.

Each clock has an insertion delay inside the block, listed under
`Measured figures`_ for both corners. The Liberty views carry it as each
clock pin's minimum and maximum clock tree path, so a clock tree builder
that reads Liberty can balance the block from them. The port budgets
count from the mean arrival at the block's flops, so the chip's
registers that talk to the stream ports should be balanced against the mean
insertion delay of ``clk``, and those of the register port against that of
``cfg_clk``.

Use the views of the mode that you time:

========= ============= =========== ====================================== =================================
Mode      ``test_mode`` ``scan_en`` Liberty                                SDC
========= ============= =========== ====================================== =================================
func      0             0           ``attr_decoder_func_ss.lib``,          ``attr_decoder_func.sdc``
(8000)                              ``attr_decoder_func_ff.lib``
func      0             0           ``attr_decoder_func_8533_ss.lib``,     ``attr_decoder_func_8533.sdc``
(8533)                              ``attr_decoder_func_8533_ff.lib``
shift     1             1           ``attr_decoder_shift_ss.lib``,         ``attr_decoder_shift.sdc``
                                    ``attr_decoder_shift_ff.lib``
capture   1             0           ``attr_decoder_capture_ss.lib``,       ``attr_decoder_capture.sdc``
                                    ``attr_decoder_capture_ff.lib``
========= ============= =========== ====================================== =================================

The shift and capture SDCs leave ``scan_en`` free rather than holding it
at the mode's value, so its 2 ns budget is timed on both edges to every
scan enable, group clock gate and SRAM enable, and their views carry its
setup and hold arcs. The two functional SDCs differ only in the core
clock's period and the crossing bounds. No arc of the timing models depends on the period, so the
two functional Liberty files are the same apart from their library names.
The test modes run on ``test_clk`` alone and have one view for both
grades.

The setup and hold arcs of the timing models carry the block's own 5%
derates, but the clock-to-output arcs carry none. Apply the specification's
5% derate on cells and nets to the models at chip level, where it acts on
the clock-to-output arcs, as the block's own constraints do. Each view was
written in a session with its one corner loaded, so the fast models carry
fast delays only.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port, each
on its own and through its own two-stage synchronizer. The interface
document's section "Resets" gives what each does and how long to hold it,
and its table "Outcome where requests meet" covers a reset during an
access or a slice. At power-up:

#. Hold ``test_mode`` and ``scan_en`` low, and both resets low.
#. Start ``clk`` and ``cfg_clk``, and keep each reset low for at least two
   cycles of its own clock once the clock is stable.
#. Release the resets in either order. A register access may start in the
   first ``cfg_clk`` cycle after the register port leaves reset, and it
   waits for the core if the core is still in reset.
#. Write the slice parameters, then ``CONTROL``.

Whatever state power-up left in the flops, every register then reads its
default and no register access has been performed. ``cfg_rst_n`` holds the
register port's request to the core low from the moment it falls, so the
core never takes a request that the port's flops powered up with, even
when the core leaves reset first.

Memory contents are neither cleared nor needed after a reset. A core reset
in the middle of a slice leaves unsent words in the geometry and entropy
decoders, which the next slice would take. Restart both decoders before
the next start write, and write every parameter again, since the reset
returned them to their defaults.

Test
----

While ``test_mode`` is high, the two root muxes select ``test_clk`` for
the core and the register port, and the block holds its handshake outputs
low. The registers form 16 chains in four groups, chain ``c`` of group
``g`` on ``scan_in[4g+c]`` and ``scan_out[4g+c]``. In shift, a two-bit
phase counter opens one group gate on each rising edge of ``test_clk``, so
group ``g`` shifts on edges ``4n+g``, counted from the first edge at which
``scan_en`` is sampled high, as the interface document's section "Test
mode" gives in full. A full load therefore takes four ``test_clk`` cycles
for each flop of the longest chain. In capture every group takes every
edge. The chains are derived again by placement for each set of base
layers, so the chain definition of release 3.0 differs from those of
earlier releases. Use the chain definition of the release that you test.

A pattern generator needs the following:

* The chain definition from ``attr_decoder_scan_chains.json`` (flops in
  shift order from ``scan_in`` to ``scan_out``, group and group clock), or
  its text form, which also gives each chain's shift phase and the
  polarity at every flop.
* The inversion at each flop. The kit's scan flops have only an inverted
  output, so a bit is inverted each time it passes a flop.
* The constraints of each mode, as in the table under Clocks_, with
  ``clk`` and ``cfg_clk`` held at 0 in both test modes.
* The clock gates. Each group gate's enable is ``!scan_en | phase[g]``, so
  all four are open in capture, and the register port's gate opens with
  group 0. The gates that synthesis inserted take ``scan_en`` as their test
  enable, so they are open in shift and follow their functional enable in
  capture.
* The two phase counter flops, which are not scanned and are cleared while
  ``scan_en`` is low.
* The resets. ``rst_n`` reaches only the first stage of its
  synchronizer, and ``cfg_rst_n`` that of its own and, through the gate
  that holds the request low, that of the core's request synchronizer. In
  test mode they are ordinary inputs, and each domain's reset comes from
  the scanned second stage.
* The memories, which are not scanned, have no test view and are not
  accessed while ``scan_en`` is high. Take their read data as unknown.

After test mode, take both resets low together and release them as at
power-up (see Resets_) before any transfer.

Port environment
----------------

The mode SDCs hold the specification's budgets below. Every minimum delay
is 0, and each delay counts from the mean clock arrival at the block's
flops. The driving cells and loads belong to the chip, so add
your own ``set_driving_cell`` and ``set_load`` for every port. The block's
own sign-off used a ``BUFx4`` driver and a 10 fF load in their place.

============================================ ============ ================ ==========
Ports                                        Clock        Delay (max)      Modes
============================================ ============ ================ ==========
``geom_valid``, ``geom_data``                ``clk``      400 ps input     func
``res_valid``, ``res_data``, ``out_ready``   ``clk``      500 ps input     func
``geom_ready``, ``res_ready``,               ``clk``      450 ps output    func
``out_valid``, ``out_data``
Register port pins except ``cfg_clk``,       ``cfg_clk``  4 ns             func
``cfg_rst_n``
``scan_in``, ``scan_out``                    ``clk``      500 ps input,    func
                                                          450 ps output
Every port except the clocks                 ``test_clk`` 2 ns             shift,
                                                                           capture
============================================ ============ ================ ==========

``rst_n`` is asynchronous and only bounded to one ``clk`` period into its
synchronizer. ``cfg_rst_n`` is asynchronous too, and is bounded to one
``clk`` period into the register port's reset synchronizer and, through
the request gate, into the core's request synchronizer. Every stream input except ``out_ready`` goes straight into a
register, and every stream output comes from one.

Revision register
-----------------

``REVISION`` (register port address 0x09) gives the base-layer revision
in bits 15:8 and the metal revision in bits 7:0. Software can read it at
any time, and a write to it changes nothing.

========= ============== ================ ================== =======================
Release   Base layers    Metal revision   ``REVISION`` reads Start-error interrupt
========= ============== ================ ================== =======================
1.0, 1.1  1              0                0x0000_0000 [#]_   No
1.2       1              0                0x0000_0100        No
1.3       1              1                0x0000_0101        Yes, made in metal
2.0       2              0                0x0000_0200        Yes
3.0       3              0                0x0000_0300        Yes
========= ============== ================ ================== =======================

.. [#] These releases have no ``REVISION`` register, and address 0x09
   reads as 0 like every unlisted address.

A fix made in the metal layers alone, on the spare cells that the base
layers carry, raises the metal revision and changes only bits 7:0. A new
set of base layers raises bits 15:8 and returns bits 7:0 to 0. Under a
metal-only fix the block's outline, pins and base layers stay those of its
base, and the fix's own views replace the old ones.

Compare ``REVISION`` as a whole word. The start-error interrupt
(``IRQ_STATUS[1]`` and ``IRQ_ENABLE[1]``, defined in the interface
document's section "Start errors") exists on every part whose
``REVISION`` reads 0x0000_0101 or more, and you enable it only there.

Reserved bits read as 0. Write them as 0, and ignore them in the value
that you read, because a later revision can give them a meaning.

Erratum of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

As issued with release 1.3, these notes told software to tell the
revisions apart by bits 7:0 of ``REVISION`` and to enable the start-error
interrupt only where they read 1. That rule is wrong from release 2.0 on. A release
2.0 part reads 0x0000_0200, whose bits 7:0 are 0, so a driver written to
the rule runs it as a part without the interrupt. It writes 0x1 to
``IRQ_ENABLE``, and when a start is ignored or rejected, ``IRQ_STATUS[1]``
reads 1 but ``cfg_irq`` stays low. A driver that sleeps until the
interrupt then waits for a slice that never starts. Any later metal fix,
whose bits 7:0 read 2 or more, breaks the rule in the same way. Replace
the test of bits 7:0 by the whole-word comparison above. Release 2.0 was
not given metal revision 1 on its new base layers to suit such drivers,
because bits 7:0 count the metal fixes made on one set of base layers.

Erratum of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 parts (``REVISION`` 0x0000_0200) have two faults in the
register port crossing that release 3.0 mends. First, when both resets
end, the core can perform one register access that no master made, left
in the register port's flops by power-up or scan, if the core leaves
reset within about four ``cfg_clk`` cycles after ``cfg_rst_n`` falls. On
such a part, keep ``rst_n`` low until ``cfg_rst_n`` has been low for four
``cfg_clk`` cycles, and write ``IRQ_ENABLE`` and every parameter before
the first start. Second, a read that the core performed just before a
core reset of a few cycles can return a mix of the value read before the
reset and the one read after it. Read the register again when its access
overlapped a core reset.

Older drivers
~~~~~~~~~~~~~

A driver written for release 1.2 or earlier that writes the reserved bits
of ``IRQ_ENABLE`` as 0 behaves the same on every later release, because
the start-error interrupt stays disabled. ``IRQ_STATUS[1]`` still reads 1
after an ignored or rejected start, so a driver that compares the whole
``IRQ_STATUS`` word must mask the bits that it does not use. A driver that
wrote all ones to ``IRQ_ENABLE`` gets the start-error interrupt from
release 1.3 on, at the first ignored or rejected start. Its handler clears
only ``IRQ_STATUS[0]``, which leaves ``cfg_irq`` high, so the handler is
entered again without end. Write 1 to ``IRQ_ENABLE[0]`` alone to keep the
behaviour of release 1.2, or handle the start error by clearing
``STATUS[9:8]``.

Known limits
------------

* The SRAM macros have only a typical timing view, which the constraints
  derate by 10%, and their power is the specification's estimate, scaled by
  the clock ratio in the 8533 grade. The SRAM paths' timing, the power and
  the static drop are therefore estimates.
* The narrowest margins are hold at FF, the same in every mode, and the
  8533 grade's func setup at SS. Their figures are below.
* The timing views give each port one lumped capacitance, the total of its
  net inside the block. Your driver sees the extracted RC network of that
  net in the block's own timing. Through the views of release 3.0 the scan
  inputs read setup worse and hold better than the block's own timing, by
  up to 5 ps, and by up to 7.6 ps on ``scan_in[2]`` and ``scan_in[9]``,
  whose nets are 16.3 and 15.2 fF. Keep that much more hold margin on the
  scan inputs at chip level. Every ``cfg_clk`` port moves by up to 3 ps through
  the driver on ``cfg_clk``, and the outputs on ``clk`` read hold up to
  2.5 ps better (``make views_readback``, bounds in
  ``flow/readback_known.txt``).
* ``rst_n`` and ``cfg_rst_n`` are bounded by max delays that ignore clock
  latency, and a Liberty setup arc cannot express that, so the views read
  ``rst_n`` about 335 ps (SS) and 185 ps (FF) better than the block's own
  timing, and ``cfg_rst_n`` about 235 and 130 ps. Bound both at chip level
  from their sources to the block pins instead, as given at the end of
  these notes.
* If you time the block flat with the kit's sequential Liberty, note that
  its clock gate cells put a ``when`` condition on the ``CLK`` to ``GCLK``
  arc. Under the modes' case analysis OpenROAD's timer then carried no
  rising edge past the gates and found no constrained path. Remove those
  conditions in a working copy of the Liberty.

Measured figures
----------------

The figures below come from run 11, the release run of release 3.0 (base
revision 3), whose record is in ``runs/run11_base_revision_3.rst``. Both grades sign off the same layout, so the
figures that do not depend on the clock period are the same in both. The
insertion delays are the ones that ``make reports`` takes from the sign-off
runs: each flop clock pin's arrival, midway between its early and late
value, with propagated clocks, the parasitics that sign-off extracted and
the 5% derates. The macros' clock pins are left out.

=========================================== ======================== ======================== ==================
Figure                                      LPDDR5X-8000 (1.0 ns)    LPDDR5X-8533 (0.9375 ns) Source
=========================================== ======================== ======================== ==================
Setup slack, func, SS                       +76.7 ps                 +14.2 ps                 Sign-off
Setup slack, shift and capture, SS          +1.47 ns (``scan_en``)   +1.47 ns                 Sign-off
Hold slack, func, FF                        +9.9 ps                  +9.9 ps                  Sign-off,
                                                                                              ``make hold_margin``
Hold slack, shift and capture, FF           +6.6 ps                  +6.6 ps                  Sign-off,
                                                                                              ``make hold_margin``
Clock skew, worst group, SS                 36.7 ps of the 80 ps     36.7 ps                  ``make targets``
                                            allowed
Static drop, dense slices in func           0.98% (6.14 mV)          1.04% (6.54 mV)          Sign-off, estimate
Static drop, random-data shift              0.10% (0.64 mV)          0.10% (0.64 mV)          Sign-off, estimate
Drop left for the chip, dense workload      8.98 mV (1.43%) at its   8.58 mV (1.36%) at its   Derived
                                            power, 11.2 mV (1.78%)   power, 10.7 mV (1.70%)
                                            at 1.25 times            at 1.25 times
Power, dense func                           38.9 mW                  41.5 mW                  Sign-off, estimate
Power, random-data shift                    3.62 mW                  3.62 mW                  Sign-off, estimate
Leakage added by the threshold mix, SS      0.194 mW                   0.194 mW                   ``make leakage``
Scan chain length                           542 to 548 flops         the same                 Chain check
Test clock cycles for a full load           2,192 (10.96 us at       the same                 Derived
                                            200 MHz)
``REVISION``                                0x0000_0300              the same                 Bench
=========================================== ======================== ======================== ==================

The drop left for the chip is the budget (2.4% of 0.63 V at the
workload's power, 3% at 1.25 times) less the block's own drop at the same
power. The shift power is averaged over the 300 shift cycles of the
random-data workload alone. Release 1.1 gave 9.9 and 10.3 mW, averaged
over a bench run that also decoded slices.

Clock insertion delay from the clock port to the flop clock pins, run 11,
the same in both grades:

============ =============== ============= =================== ============= ===================
Clock        Mode            Mean at SS    Range at SS         Mean at FF    Range at FF
============ =============== ============= =================== ============= ===================
``clk``      func            389.6 ps      378.7 to 418.2 ps   207.4 ps      193.2 to 227.3 ps
``cfg_clk``  func            272.5 ps      272.3 to 272.8 ps   150.4 ps      149.6 to 151.3 ps
``test_clk`` shift, capture  426.7 ps      415.7 to 455.3 ps   225.2 ps      211.0 to 245.1 ps
============ =============== ============= =================== ============= ===================

For ``rst_n``, the block's own timing at SS in the 8000 grade of run 07 gave 210 ps
from the board driver through the pin to the first synchronizer stage and
24 ps of setup there, so ``rst_n`` must reach the block pin within one core
period less about 235 ps of the ``clk`` edge, counted from the mean arrival
of ``clk`` at the block's flops as the port budgets are.

For ``cfg_rst_n``, the block's own timing at SS in run 11 leaves 403 ps
(8000 grade) and 340 ps (8533 grade) of its one-core-period bound with the
pin's delay at 0, counted from the mean arrival of ``cfg_clk`` at the
block's flops. Bring ``cfg_rst_n`` to the block pin within that time of
the ``cfg_clk`` edge.
