Attribute decoder interface
===========================

The block has three streams on its north edge, a register port on its
south edge, and the clocks, resets and test ports. This document gives
what you see at each port, fully enough to verify the block from its
pins. The function that links the streams is in the specification.
It describes release 3.0 (base revision 3, metal revision 0).

Ports
-----

Streams, north edge, in the stream switch's pin order (west to east, each
stream's valid and ready first, then data from bit 0 upward):

=============== ==== ===== =====================================================
Port            Dir  Width Meaning
=============== ==== ===== =====================================================
``geom_valid``  in   1     Geometry word valid
``geom_ready``  out  1     Geometry word taken
``geom_data``   in   64    x [15:0], y [31:16], z [47:32], bits 63:48 ignored
``res_valid``   in   1     Residual word valid
``res_ready``   out  1     Residual word taken
``res_data``    in   48    Residual of component c at [14c+13:14c] (signed),
                           predictor index [43:42], bits 47:44 ignored
``out_valid``   out  1     Color word valid
``out_ready``   in   1     Color word taken
``out_data``    out  64    Component c at [10c+9:10c], point index [40:30],
                           level [44:41], last point of slice [63], others 0
=============== ==== ===== =====================================================

South edge:

=============== ==== ===== =====================================================
Port            Dir  Width Meaning
=============== ==== ===== =====================================================
``clk``         in   1     Core clock, 1.0 GHz
``rst_n``       in   1     Core reset, active low, asynchronous
``cfg_clk``     in   1     Register port clock, 100 MHz, asynchronous to ``clk``
``cfg_rst_n``   in   1     Register port reset, active low, asynchronous
``cfg_req``     in   1     Request, held until acknowledged
``cfg_write``   in   1     1 for a write, 0 for a read
``cfg_addr``    in   6     Register address
``cfg_wdata``   in   32    Write data
``cfg_ack``     out  1     Acknowledge, high for one ``cfg_clk`` cycle
``cfg_rdata``   out  32    Read data in the acknowledge cycle, else 0 [#]_
``cfg_irq``     out  1     Interrupt (slice done and start error), a level
                           on ``cfg_clk``
``test_clk``    in   1     Test clock, 200 MHz
``test_mode``   in   1     Test mode
``scan_en``     in   1     Scan shift enable
``scan_in``     in   16    Scan chain inputs, chain c of group g on bit 4g+c
``scan_out``    out  16    Scan chain outputs, same numbering
=============== ==== ===== =====================================================

.. [#] In test mode ``cfg_rdata`` is undefined, and ``cfg_ack`` is low.

Streams
-------

Each stream uses valid/ready on ``clk``. A word is transferred at a rising
edge of ``clk`` at which both valid and ready are high. The block keeps
``out_valid`` and ``out_data`` steady from the cycle ``out_valid`` rises
until the word is taken, except that ``out_valid`` falls on entering a
core reset or test mode. It never waits for ``out_ready`` before raising
``out_valid``, and never waits for ``geom_valid`` or ``res_valid`` before
raising a ready. The block accepts input words whose valid falls before
they are taken.

A slice moves through the streams as follows:

#. Exactly ``N`` geometry words are taken, in point index order, once the
   slice is active. ``geom_ready`` is low at all other times.
#. Exactly ``N`` residual words are taken, in decoding rank order, once the
   slice is active. ``res_ready`` is low at all other times. Residuals
   may be taken before the geometry is complete. ``geom_ready`` and
   ``res_ready`` rise within four ``clk`` cycles after the slice becomes
   active.
#. Exactly ``N`` color words are sent, in decoding rank order. The word of
   rank ``N-1`` has bit 63 set.

The slice ends when its last color word is taken. The next slice becomes
active only after that, so the streams of two slices never interleave.

In the prediction phase, with ``res_valid`` and ``out_ready`` held high,
one color word is sent every four ``clk`` cycles. With ``res_valid`` and
``out_ready`` held high, the first color word of a slice is offered at
the ``clk`` edge 65 cycles plus the ordering count (specification, Slice
flow) after the one at which the last geometry word is taken, 325 cycles
for one full level of 2,048 points. With ``out_ready`` held high, the
colors keep the pace of the residuals, down to one word every four
cycles.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Reads of unlisted addresses
return 0 and writes to them, and to read-only fields, are ignored. Every
access is acknowledged.

===== ============== ====== ======= =========================================
Addr  Name           Access Default Fields
===== ============== ====== ======= =========================================
0x00  ``CONTROL``    W      0       [0] start: arms the next slice,
                                    reads as 0
0x01  ``POINTS``     RW     2047    [10:0] point count minus one
0x02  ``LEVELS``     RW     15      [3:0] level count minus one
0x03  ``BASE``       RW     15      [3:0] base node size, as ``B`` in ``2^B``
0x04  ``THRESHOLD``  RW     1023    [9:0] spread threshold ``T``
0x05  ``STATUS``     R/W1C  0       [0] slice active, [1] start pending,
                                    [2] points written, [5:4] phase,
                                    [8] start ignored, [9] start rejected
0x06  ``IRQ_STATUS`` R/W1C  0       [0] slice done, [1] start error
                                    (read-only)
0x07  ``IRQ_ENABLE`` RW     0       [0] slice-done interrupt enable,
                                    [1] start-error interrupt enable
0x08  ``SLICES``     R      0       [15:0] slices completed, modulo 65,536
0x09  ``REVISION``   R      0x300   [7:0] metal revision, [15:8] base-layer
                                    revision
===== ============== ====== ======= =========================================

Bits that the table does not list are reserved. They read as 0, but a
later revision can give them a meaning, as release 1.3 gave one to
``IRQ_ENABLE[1]``. Write every reserved bit as 0, in ``IRQ_ENABLE`` as
in every other register, and ignore reserved bits in the value that you
read.

``POINTS``, ``LEVELS``, ``BASE`` and ``THRESHOLD`` are the shadow set. A
read returns the value last written. A write changes only the shadow set,
never the parameters of a slice that is already armed or running.

``STATUS`` phase is 0 when idle, 1 in ingest, 2 in ordering and 3 in
prediction. The phase reads 1 until the last geometry word is taken and 3
from the first color word on, and moves only forward through 1, 2 and 3.
The cycles of the changes are not specified. Bits 8 and 9 are sticky and are cleared by writing 1 to them.
Bit 2 is set by every write of ``POINTS`` and cleared when a start is
accepted.

``REVISION`` is a constant that tells software which revision of the block
it runs on. Bits 15:8 hold the base-layer revision, which changes only
with a new set of base layers and is 3. Bits 7:0 hold the metal revision,
which is raised by a change made in metal layers alone and is 0. The
register therefore reads 0x0000_0300. Bits 31:16 read as 0. Compare the
whole word, never bits 7:0 alone, when you decide what a part has. The
values of earlier releases are listed in the *Attribute decoder
integration notes*, section "Revision register". ``REVISION`` reads the
same value in every state of the block: after either reset, while a slice
runs and when it is idle. A write to it is acknowledged and changes no
register.

``cfg_irq`` is the level

::

   (IRQ_STATUS[0] & IRQ_ENABLE[0]) | (IRQ_STATUS[1] & IRQ_ENABLE[1])

registered on ``clk`` and then synchronized into ``cfg_clk``. A slice
end, or a performed write that changes the level, is sampled on
``cfg_irq`` two to three ``cfg_clk`` cycles plus up to two ``clk`` cycles
after it.

Starting a slice
~~~~~~~~~~~~~~~~

You start a slice by writing ``POINTS`` and any other parameter that
changes, then writing 1 to ``CONTROL[0]``. A start write has one of three
outcomes, checked in this order:

#. A start is already pending: the write is rejected, ``STATUS[9]`` is set
   and nothing else changes.
#. ``POINTS`` has not been written since the last accepted start or core
   reset: the write is ignored and ``STATUS[8]`` is set.
#. Otherwise the start is accepted. The shadow set is copied into the
   pending set, ``STATUS[1]`` is set and ``STATUS[2]`` is cleared.

A start is judged on the state at the beginning of the cycle in which the
core performs it. A pending set becomes the active set in the cycle after
no slice is active, which is at once when the block is idle, or after the
last color of the running slice is taken. A start performed in the cycle
in which a pending set becomes active is therefore rejected. ``STATUS[1]`` then clears and ``STATUS[0]``
is set until the slice ends. At the end, ``IRQ_STATUS[0]`` is set and
``SLICES`` counts up.

The rule on ``POINTS`` makes a start that is repeated after a reset of
either domain harmless. The repeat is ignored, or rejected if the first
start is still pending, and shows in ``STATUS[8]`` or ``STATUS[9]``. It
also raises the start-error interrupt if that is enabled (see `Start
errors`_).

A core reset returns every parameter to its default. After a core reset,
write every parameter again before the next start, because a reset that
falls between the writes for one slice cannot be seen from the register
port except by reading the parameters back.

Start errors
~~~~~~~~~~~~

The block tells software of an ignored or rejected start by an
interrupt. ``IRQ_STATUS[1]`` is ``STATUS[8] | STATUS[9]``, a level rather
than a sticky bit of its own. You clear it by writing 1 to both
``STATUS[8]`` and ``STATUS[9]``. A write to ``IRQ_STATUS[1]`` is ignored.
Because the bit is a level, setting ``IRQ_ENABLE[1]`` while ``STATUS[8]``
or ``STATUS[9]`` is still set raises ``cfg_irq`` at once. A core reset
clears ``IRQ_ENABLE[1]`` with the other registers.

A start error does not by itself mean that no slice started. After a
register port reset you repeat an access whose acknowledge you lost (see
`Outcome where requests meet`_). If the first start was accepted, the
repeat is ignored or rejected and, with ``IRQ_ENABLE[1]`` set, raises
the start-error interrupt while the slice is pending or running. A
pending or active slice alone does not show that your last start was the
one accepted, because an earlier slice can still be running. Count the
starts that were accepted instead. After a start error, and before your
next start write, read ``SLICES``, ``STATUS`` and ``SLICES`` again until
the two counts agree. Your last start was accepted exactly when
``SLICES`` plus ``STATUS[0]`` plus ``STATUS[1]`` equals the number of
accepted starts counting this one (``SLICES`` wraps at 65,536, so compare
modulo that). Whatever you find, clear ``STATUS[9:8]``, or the interrupt
stays high.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
and hold all four steady until you sample ``cfg_ack`` high at a rising edge
of ``cfg_clk``. In the next cycle you may lower ``cfg_req`` or present the
next request. ``cfg_ack`` is high for exactly one cycle for each access,
with the read data on ``cfg_rdata`` (0 for a write). You sample
``cfg_ack`` high at most six ``cfg_clk`` cycles after you raise
``cfg_req``, or after the core leaves reset if it is in reset, because the
request and the acknowledge each cross between the clock domains through
a two-stage synchronizer, and a request that follows an acknowledge waits
until the port sees the acknowledge fall.

The crossing is a four-phase handshake of two levels, a request level on
``cfg_clk`` and an acknowledge level on ``clk``. The register port raises
its request only while it sees the acknowledge low. The core performs the
access once when it sees the request high and its acknowledge low, then
raises its acknowledge, and lowers it when the request falls. The request
level is held low from the moment ``cfg_rst_n`` falls until the register
port's reset has cleared it, so the core never takes a request that
power-up or scan left behind. The acknowledge level has no reset. It falls
only when the core sees the request low, during a core reset as well, so
a core reset never withdraws an acknowledge that the port may already
have seen, and no access is performed twice. Recovery from a register port reset relies on ``clk`` being
much faster than ``cfg_clk``, as it is at 1.0 GHz against 100 MHz. With a
core clock slower than the port clock, the late acknowledge of an
abandoned request can complete the next one.

Resets
------

Each reset is asynchronous at the pin and is synchronized by two stages
into its own domain. A domain enters reset at the second rising edge of
its clock at which the reset pin is sampled low, and leaves it at the
second rising edge at which the pin is sampled high. Hold a reset low for
at least two cycles of its clock.

At power-up and after test mode, hold both resets low together, each for
at least two cycles of its own clock while both clocks run, and release
them in either order. Every register then reads its default, and no
register access is performed that you did not make.

Core reset (``rst_n``)
  Abandons the slice and any pending start, empties the streams' buffers,
  returns every register to its default and clears ``STATUS`` and the
  interrupt. Memory contents are not cleared and are not used again.
  While the core is in reset, ``geom_ready``, ``res_ready`` and
  ``out_valid`` are low, so no stream word is transferred, and no register
  access is performed. An access that the core performed before the reset
  is acknowledged as it would be without the reset, with the data that it
  read then, up to four ``cfg_clk`` cycles after ``rst_n`` falls, and a
  write among them is undone by the reset. Repeat any write acknowledged
  in that window. Any other access waits without acknowledge until the
  core leaves reset, and is then performed once.
  Words offered on the streams during the first two edges of a reset may
  still be taken.

Register port reset (``cfg_rst_n``)
  Withdraws the request from the core as soon as the pin falls, and clears
  only the request level and ``cfg_ack``. While it is in reset,
  ``cfg_ack`` is low. ``cfg_irq`` keeps following the core.

Outcome where requests meet
---------------------------

=============================================== ==============================
Case                                            Outcome
=============================================== ==============================
Parameter write during a slice                  Changes the shadow set only.
                                                The running slice and a
                                                pending one keep their values.
Start write while a slice is running, none      Accepted. The slice starts
pending                                         after the running one ends.
Start write while a start is pending            Rejected (``STATUS[9]``).
Start write without a new ``POINTS`` write      Ignored (``STATUS[8]``).
Ignored or rejected start with                  ``cfg_irq`` rises and stays
``IRQ_ENABLE[1]`` set                           high until ``STATUS[9:8]``
                                                are cleared. A pending or
                                                running slice carries on.
Write 1 to ``IRQ_STATUS[0]`` as a slice ends    The slice end wins and the bit
                                                stays set.
Write 1 to ``IRQ_STATUS[1]``                    Ignored. The bit follows
                                                ``STATUS[9:8]``.
Core reset during an access                     If the core performed the
                                                access before the reset, it
                                                is acknowledged with the
                                                data read then (a write is
                                                then undone by the reset).
                                                Otherwise it waits, without
                                                acknowledge, until the core
                                                leaves reset, and is then
                                                performed. No access is
                                                performed twice.
Register port reset during an access            The access may or may not be
                                                performed. Repeat it after
                                                the reset.
Request in the first cycle after a reset ends   Performed normally.
Core reset during a slice                       The slice is abandoned. Stream
                                                words beyond those taken stay
                                                with their senders.
Stream words left by an abandoned slice         Taken by the next slice.
                                                Restart the geometry and
                                                entropy decoders before the
                                                start write.
Start and pending-to-active in one cycle        Rejected (``STATUS[9]``).
Read of ``STATUS`` or ``SLICES`` as a slice     Either value. The order is
ends                                            free.
Residual or geometry offered with no active     Not taken.
slice, or beyond ``N``
Back pressure on the color stream               The prediction stops, and
                                                residuals are taken only as
                                                buffer space frees.
=============================================== ==============================

Test mode
---------

While ``test_mode`` is high every register is clocked from ``test_clk``,
and ``geom_ready``, ``res_ready``, ``out_valid``, ``cfg_ack`` and
``cfg_irq`` are held low, so no transfer happens on any port. The
memories are not accessed while ``scan_en`` is high.

In shift (``scan_en`` high) the four scan groups shift on rising edges of
``test_clk``, one group an edge. Counting from the first rising edge at
which ``scan_en`` is sampled high as edge 0, group ``g`` shifts on edges
``4n+g``. A chain samples its ``scan_in`` bit at its group's edges, and its
``scan_out`` bit changes after them. The scan flops have only an inverted
output, so a chain inverts every bit that passes a flop. In capture
(``scan_en`` low) all four groups take every edge.

After test mode, hold both resets low together as at power-up (see
`Resets`_) before any transfer, because the scanned state is arbitrary.
