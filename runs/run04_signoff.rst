Run 04: whole sign-off from a clean build folder
================================================

``make signoff`` ran on a new machine from an empty ``build/`` at commit
``07b6028``, whose layout inputs are those of run 03 (RTL frozen at
``45177d9``). Synthesis, the layout and the ECO stage gave a database with
the same figures as run 03, to the last digit, so the flow repeats exactly
at eight threads. The sign-off command passed every check in the dense
``func`` variant, and the shift variant's power and IR passed too::

   SIGNOFF PASS attr_decoder-dense: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  ir           2 of 2 items passed, 350 s     (shift variant, power 10.1 mW)

The configuration fixes of commit ``c872815`` and ``07b6028`` cleared the
two failures of run 03: ``rtl`` now passes with the predictor's carry-save
registers under ``[[retimed]]``, and ``crossings`` passes with the
register-port flops that end chains at ``scan_out`` listed as scheme
``other``.

================================= =====================================
Figure (sign-off, extracted)      Value
================================= =====================================
Setup slack, SS, func             +21.4 ps
Setup slack, SS, shift / capture  +2.31 ns
Hold slack, FF                    +7.0 ps func, +6.6 ps shift and capture
Clock skew / port skew            54.7 ps / 12.6 ps
Router violations, DRC            0, 0
Synthesized / placed cells        40,429 / 49,257
Cell area, utilization            7,469 um2, 55.04%
Power, dense / shift workload     39.5 mW / 10.1 mW
Static IR drop, dense / shift     1.22% (7.66 mV) / 0.77% (4.85 mV), limit 2.4%
Mutants                           26 of 30, 18 of 20 in control logic
Coverage                          100% lines, 100% branches
================================= =====================================

The project's own scripts then ran. Skew passed in every domain and group
at SS, TT and FF (worst 56.8 ps in the core domain at SS, 52.7 ps in group
2), hold buffers were 4.95% of cell area and SLVT cells 7.30%. The final
utilization check failed, as in run 03::

   FAIL  utilization 55.04% within 1.5 of 53.0%

``make signoff`` stopped at that failure, so the remaining own checks were
run on the same database by ``make -k`` (see below), and the Makefile now
runs every own check before it reports a failure.

===================================  ==========================================
Own check (run 04 database)          Result
===================================  ==========================================
``make targets``                     skew, hold buffers, SLVT pass; final
                                     utilization fails (55.04%)
``make targets_test``                6 bad inputs fail as expected
``make scan_check_routed``           16 chains of 540 to 548 flops, pass
``make scan_sim_routed``             16 chains from 4 counter states, pass
``make bench-4state``                9 runs pass in four states
``make reset_xsim``,                 0 unknown control outputs in 602 samples,
``make reset_xsim_netlist``          RTL and synthesized netlist
===================================  ==========================================

The final utilization stays in ``signoff/pending``. Most of the growth
from the 53.4% of detailed placement comes after the clock tree: 4,681
hold buffers (370 um2) and the repairs at the tree and at global routing.
