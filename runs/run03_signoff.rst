Run 03: whole sign-off after the memory clock and register fixes
================================================================

The RTL of commit ``45177d9`` (memories clocked from their quadrant's
group gate, zero-based carry-save registers) went through the whole flow
again, and the sign-off command ran in full on it with ``--record``, in
the dense ``func`` power variant. 27 checks passed and two failed, both
on configuration that run 02 had not yet listed.

================================= =====================================
Figure (sign-off, extracted)      Value
================================= =====================================
Setup slack, SS, func             +21.4 ps
Setup slack, SS, shift / capture  +2.31 ns
Hold slack, FF                    +7.0 ps func, +6.6 ps shift and capture
Clock skew / port skew            54.7 ps / 12.6 ps
Clock slew at TT                  26.3 ps
Router violations, DRC            0, 0
Synthesized / placed cells        40,429 / 49,257
Cell area, utilization            7,469 um2, 55.0%
Power, dense workload             39.5 mW (27.4 mW macro estimates)
Static IR drop, dense func        1.22% (7.66 mV), limit 2.4%
Mutants                           26 of 30, 18 of 20 in control logic
Coverage                          100% lines, 100% branches
================================= =====================================

``equiv`` now passes: every macro input, clocks included, matches the
synthesized netlist.

``rtl`` still failed on 186 registers, all of them the predictor's
carry-save pairs ``sum_q`` and ``carry_q``. Synthesis re-encodes these
pairs, whose sum alone is read, so their next states no longer match the
RTL register by register. The equivalence run (``make equiv``) proves the
placed netlist equal to the RTL, so the pairs are listed under
``[[retimed]]``, and what they feed rests on the check's random runs.

``crossings`` found one path: chain 0 ends on a register-port flop
(``u_reg_port.rdata_q[11]``), whose ``scan_out`` is timed on ``clk`` in
functional mode. Scan outputs carry data only in shift, so the path is
listed as scheme ``other`` with that reason.

The setup slack fell from +40.3 to +21.4 ps and the skew rose from 33 to
55 ps, because group 2 and group 3 now also carry memory clocks. Both are
inside their limits.
