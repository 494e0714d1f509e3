Run 02: first routed layout and whole sign-off
==============================================

The flow went on from placement through clock trees, routing, filler
cells, a no-op ECO stage and the GDS merge, at commit ``0e46735``. The
sign-off command then ran in full on the routed DEF and GDS, in the dense
``func`` power variant. 23 checks passed and seven failed.

================================= =====================================
Figure (sign-off, extracted)      Value
================================= =====================================
Setup slack, SS, func             +40.3 ps
Setup slack, SS, shift / capture  +2.40 ns
Hold slack, FF, every mode        +3.0 ps
Clock skew / port skew            33.0 ps / 18.1 ps
Clock slew at TT                  26.4 ps
Router violations, DRC            0, 0
Placed cells, cell area           48,825, 7,434 um2
Utilization                       54.9%
Power, dense workload             39.5 mW (27.3 mW of it macro estimates)
Static IR drop, dense func        1.25% (7.87 mV), limit 2.4%
Coverage                          100% lines, 100% branches
================================= =====================================

The failures and their causes:

``structure``
  18 constant outputs (``out_data[62:45]``, zero by the interface) and 41
  unread inputs (reserved stream bits and register-port data bits that no
  register holds). Listed under ``[[allow]]`` with that reason.

``crossings``
  The handshake's synchronizers, the reset synchronizer and the held
  address, data and read data had no ``[[crossing]]`` entry. Entries added
  with their schemes (synchroniser, reset, qualified).

``sdc``
  ``scan_in`` and ``scan_out`` have delays in ``func`` but no budget there.
  An entry gives them the stream budgets, tighter than their 2 ns in test
  modes.

``rtl``
  198 registers "differ", all in the predictor's carry-save registers,
  declared with a least index of 3 (``[25:3]``). The netlist numbers bits
  from 0, so the check paired ``carry_q[0][3]`` with the wrong bit. The
  ranges are now zero-based, with no change of function.

``equiv``
  Five macro clock pins differ from the synthesized netlist
  (``u_pos_bank[3]`` and the four color banks). Scan grouping had moved
  them from group clock 0 to the gate of their quadrant, which the check
  compares through the gate's latch. The RTL now clocks each memory from
  the group gate of its quadrant (the wrappers have a separate memory
  clock), and scan grouping leaves memory clocks alone.

``rebuilt``
  The committed bump sources named the die of run 01 (213.30 um wide).
  Regenerated for 213.84 um.

``record``
  No row in ``runs/signoff.csv`` yet.

Not run here: the shift power variant's IR, and the project's own target
scripts, which follow the next layout.
